// Vision processor array

module vision_array (
    input  wire         clk_core,
    input  wire         clk_pix,
    input  wire         clk_reg,
    input  wire         rst_core_n,
    input  wire         rst_pix_n,
    input  wire         rst_reg_n,
    input  wire [15:0]  exchange_west_in,
    output wire [15:0]  exchange_west_out,
    input  wire [15:0]  exchange_east_in,
    output wire [15:0]  exchange_east_out,
    input  wire [38:0]  instr_data,
    input  wire         instr_valid,
    output wire         instr_credit,
    output wire         instr_ready,
    output wire         array_stall_out,
    input  wire         array_stall_in,
    output wire [127:0] egress_data,
    output wire [15:0]  egress_keep,
    output wire         egress_last,
    output wire         egress_valid,
    input  wire         egress_ready,
    input  wire         reg_req,
    input  wire         reg_write,
    input  wire [7:0]   reg_addr,
    input  wire [31:0]  reg_wdata,
    output wire         reg_ack,
    output wire [31:0]  reg_rdata,
    input  wire [127:0] pixel_data,
    input  wire         pixel_valid,
    input  wire         pixel_first,
    input  wire         scan_en,
    input  wire         test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [37:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [37:0]  scan_out
);

    // Scan chain outputs
    wire [31:0]  cluster_scan_out;

    // Pass the partitions' chains to the ports; the top's own six are stitched in layout
    assign scan_out = {6'd0, cluster_scan_out};

    // Reset synchronizers
    wire         core_reset_n;
    wire         pix_reset_n;
    wire         reg_reset_n;

    reset_sync #(
        .STAGES (3)
    ) u_core_reset (
        .clk         (clk_core),
        .rst_n_async (rst_core_n),
        .rst_n_sync  (core_reset_n)
    );

    reset_sync #(
        .STAGES (2)
    ) u_pix_reset (
        .clk         (clk_pix),
        .rst_n_async (rst_pix_n),
        .rst_n_sync  (pix_reset_n)
    );

    reset_sync #(
        .STAGES (2)
    ) u_reg_reset (
        .clk         (clk_reg),
        .rst_n_async (rst_reg_n),
        .rst_n_sync  (reg_reset_n)
    );

    wire         core_reset = !core_reset_n;

    // Register the partition resets, one flop each so that every copy can be placed at its partition
    reg  [3:0]   cluster_reset_n;

    always @(posedge clk_core) begin
        cluster_reset_n <= {4{core_reset_n}};
    end

    // Control and status registers
    wire         csr_req;
    wire         csr_write;
    wire [7:0]   csr_addr;
    wire [31:0]  csr_wdata;
    wire [31:0]  csr_rdata;
    wire         run;
    wire [10:0]  start_addr;
    wire [10:0]  load_addr;
    wire [31:0]  lut;
    wire [5:0]   window;

    reg_port u_reg_port (
        .clk_reg      (clk_reg),
        .reg_reset_n  (reg_reset_n),
        .clk_core     (clk_core),
        .core_reset_n (core_reset_n),
        .reg_req      (reg_req),
        .reg_write    (reg_write),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_ack      (reg_ack),
        .reg_rdata    (reg_rdata),
        .csr_req      (csr_req),
        .csr_write    (csr_write),
        .csr_addr     (csr_addr),
        .csr_wdata    (csr_wdata),
        .csr_rdata    (csr_rdata)
    );

    wire         halt_pulse;
    wire         load_step;
    wire         running;
    wire         halted;
    wire         waiting;
    wire [15:0]  line_base;
    wire [3:0]   drop_event;
    wire [7:0]   flag_any;
    wire [15:0]  lines_complete;

    csr u_csr (
        .clk            (clk_core),
        .reset_n        (core_reset_n),
        .csr_req        (csr_req),
        .csr_write      (csr_write),
        .csr_addr       (csr_addr),
        .csr_wdata      (csr_wdata),
        .csr_rdata      (csr_rdata),
        .run            (run),
        .start_addr     (start_addr),
        .load_addr      (load_addr),
        .lut            (lut),
        .window         (window),
        .halt_pulse     (halt_pulse),
        .load_step      (load_step),
        .running        (running),
        .halted         (halted),
        .waiting        (waiting),
        .line_base      (line_base),
        .drop_event     (drop_event),
        .flag_any       (flag_any),
        .lines_complete (lines_complete)
    );

    // Instruction link and store
    wire         fetch_en;
    wire [10:0]  fetch_addr;
    wire [38:0]  fetch_data;

    instr_link u_instr_link (
        .clk          (clk_core),
        .rst          (core_reset),
        .instr_data   (instr_data),
        .instr_valid  (instr_valid),
        .fetch_en     (fetch_en),
        .fetch_addr   (fetch_addr),
        .load_addr    (load_addr),
        .instr_credit (instr_credit),
        .instr_ready  (instr_ready),
        .fetch_data   (fetch_data),
        .load_step    (load_step)
    );

    // Sequencer and decoder
    wire [43:0]  op_word;
    wire         out_issue;
    wire [15:0]  out_line;
    wire         fifo_high;
    wire         set_free;

    sequencer u_sequencer (
        .clk             (clk_core),
        .rst             (core_reset),
        .run             (run),
        .start_addr      (start_addr),
        .lut             (lut),
        .lines_complete  (lines_complete),
        .fifo_high       (fifo_high),
        .set_free        (set_free),
        .array_stall_in  (array_stall_in),
        .fetch_data      (fetch_data),
        .fetch_en        (fetch_en),
        .fetch_addr      (fetch_addr),
        .op_word         (op_word),
        .out_issue       (out_issue),
        .out_line        (out_line),
        .halt_pulse      (halt_pulse),
        .running         (running),
        .halted          (halted),
        .waiting         (waiting),
        .line_base       (line_base),
        .array_stall_out (array_stall_out)
    );

    // Pixel ingress
    wire         read_enable;
    wire [127:0] read_data;
    wire [3:0]   read_lines;
    wire [15:0]  read_drops;
    wire         read_flush;

    ingress_fifo u_ingress_fifo (
        .clk_pix      (clk_pix),
        .pix_reset_n  (pix_reset_n),
        .clk_core     (clk_core),
        .core_reset_n (core_reset_n),
        .pixel_data   (pixel_data),
        .pixel_valid  (pixel_valid),
        .pixel_first  (pixel_first),
        .read_enable  (read_enable),
        .read_data    (read_data),
        .read_lines   (read_lines),
        .read_drops   (read_drops),
        .read_flush   (read_flush),
        .drop_event   (drop_event)
    );

    wire [7:0]   line_written;
    wire [127:0] beat_data;
    wire         beat_valid;
    wire [1:0]   beat_partition;
    wire         beat_macro;
    wire         beat_half;
    wire [5:0]   beat_index;
    wire [63:0]  lines_lost;

    line_writer u_line_writer (
        .clk            (clk_core),
        .reset_n        (core_reset_n),
        .read_enable    (read_enable),
        .read_data      (read_data),
        .read_lines     (read_lines),
        .read_drops     (read_drops),
        .read_flush     (read_flush),
        .line_written   (line_written),
        .line_base      (line_base),
        .window         (window),
        .beat_data      (beat_data),
        .beat_valid     (beat_valid),
        .beat_partition (beat_partition),
        .beat_macro     (beat_macro),
        .beat_half      (beat_half),
        .beat_index     (beat_index),
        .lines_complete (lines_complete),
        .lines_lost     (lines_lost),
        .fifo_high      (fifo_high)
    );

    // Broadcast stage
    wire [175:0] cluster_op_word;
    wire [511:0] line_data;
    wire [3:0]   line_valid;
    wire [3:0]   line_macro;
    wire [3:0]   line_half;
    wire [23:0]  line_index;

    broadcast u_broadcast (
        .clk             (clk_core),
        .rst             (core_reset),
        .op_word         (op_word),
        .beat_data       (beat_data),
        .beat_valid      (beat_valid),
        .beat_partition  (beat_partition),
        .beat_macro      (beat_macro),
        .beat_half       (beat_half),
        .beat_index      (beat_index),
        .cluster_op_word (cluster_op_word),
        .line_data       (line_data),
        .line_valid      (line_valid),
        .line_macro      (line_macro),
        .line_half       (line_half),
        .line_index      (line_index)
    );

    // Partitions, west to east
    wire [79:0]  exchange_eastward;
    wire [79:0]  exchange_westward;
    wire [3:0]   capture_valid;
    wire [511:0] capture_data;
    wire [63:0]  capture_flags;

    assign exchange_eastward[15:0] = exchange_west_in;
    assign exchange_westward[79:64] = exchange_east_in;
    assign exchange_west_out = exchange_westward[15:0];
    assign exchange_east_out = exchange_eastward[79:64];

    pe_cluster u_cluster0 (
        .clk_core          (clk_core),
        .reset_n           (cluster_reset_n[0]),
        .exchange_west_in  (exchange_eastward[15:0]),
        .exchange_east_in  (exchange_westward[31:16]),
        .exchange_west_out (exchange_westward[15:0]),
        .exchange_east_out (exchange_eastward[31:16]),
        .op_word           (cluster_op_word[43:0]),
        .line_data         (line_data[127:0]),
        .line_valid        (line_valid[0]),
        .line_macro        (line_macro[0]),
        .line_half         (line_half[0]),
        .line_index        (line_index[5:0]),
        .line_written      (line_written[1:0]),
        .capture_data      (capture_data[127:0]),
        .capture_flags     (capture_flags[15:0]),
        .capture_valid     (capture_valid[0]),
        .flag_any          (flag_any[1:0]),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           (scan_in[7:0]),
        .scan_out          (cluster_scan_out[7:0])
    );

    pe_cluster u_cluster1 (
        .clk_core          (clk_core),
        .reset_n           (cluster_reset_n[1]),
        .exchange_west_in  (exchange_eastward[31:16]),
        .exchange_east_in  (exchange_westward[47:32]),
        .exchange_west_out (exchange_westward[31:16]),
        .exchange_east_out (exchange_eastward[47:32]),
        .op_word           (cluster_op_word[87:44]),
        .line_data         (line_data[255:128]),
        .line_valid        (line_valid[1]),
        .line_macro        (line_macro[1]),
        .line_half         (line_half[1]),
        .line_index        (line_index[11:6]),
        .line_written      (line_written[3:2]),
        .capture_data      (capture_data[255:128]),
        .capture_flags     (capture_flags[31:16]),
        .capture_valid     (capture_valid[1]),
        .flag_any          (flag_any[3:2]),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           (scan_in[15:8]),
        .scan_out          (cluster_scan_out[15:8])
    );

    pe_cluster u_cluster2 (
        .clk_core          (clk_core),
        .reset_n           (cluster_reset_n[2]),
        .exchange_west_in  (exchange_eastward[47:32]),
        .exchange_east_in  (exchange_westward[63:48]),
        .exchange_west_out (exchange_westward[47:32]),
        .exchange_east_out (exchange_eastward[63:48]),
        .op_word           (cluster_op_word[131:88]),
        .line_data         (line_data[383:256]),
        .line_valid        (line_valid[2]),
        .line_macro        (line_macro[2]),
        .line_half         (line_half[2]),
        .line_index        (line_index[17:12]),
        .line_written      (line_written[5:4]),
        .capture_data      (capture_data[383:256]),
        .capture_flags     (capture_flags[47:32]),
        .capture_valid     (capture_valid[2]),
        .flag_any          (flag_any[5:4]),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           (scan_in[23:16]),
        .scan_out          (cluster_scan_out[23:16])
    );

    pe_cluster u_cluster3 (
        .clk_core          (clk_core),
        .reset_n           (cluster_reset_n[3]),
        .exchange_west_in  (exchange_eastward[63:48]),
        .exchange_east_in  (exchange_westward[79:64]),
        .exchange_west_out (exchange_westward[63:48]),
        .exchange_east_out (exchange_eastward[79:64]),
        .op_word           (cluster_op_word[175:132]),
        .line_data         (line_data[511:384]),
        .line_valid        (line_valid[3]),
        .line_macro        (line_macro[3]),
        .line_half         (line_half[3]),
        .line_index        (line_index[23:18]),
        .line_written      (line_written[7:6]),
        .capture_data      (capture_data[511:384]),
        .capture_flags     (capture_flags[63:48]),
        .capture_valid     (capture_valid[3]),
        .flag_any          (flag_any[7:6]),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           (scan_in[31:24]),
        .scan_out          (cluster_scan_out[31:24])
    );

    // Egress
    egress_packer u_egress_packer (
        .clk           (clk_core),
        .reset_n       (core_reset_n),
        .capture_valid (capture_valid),
        .capture_data  (capture_data),
        .capture_flags (capture_flags),
        .out_issue     (out_issue),
        .out_line      (out_line),
        .window        (window),
        .lines_lost    (lines_lost),
        .egress_data   (egress_data),
        .egress_keep   (egress_keep),
        .egress_last   (egress_last),
        .egress_valid  (egress_valid),
        .egress_ready  (egress_ready),
        .set_free      (set_free)
    );

endmodule
