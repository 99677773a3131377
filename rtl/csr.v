// Control and status registers

module csr (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        csr_req,
    input  wire        csr_write,
    input  wire [7:0]  csr_addr,
    input  wire [31:0] csr_wdata,
    output reg  [31:0] csr_rdata,
    output reg         run,
    output reg  [10:0] start_addr,
    output reg  [10:0] load_addr,
    output reg  [31:0] lut,
    output reg  [5:0]  window,
    input  wire        halt_pulse,
    input  wire        load_step,
    input  wire        running,
    input  wire        halted,
    input  wire        waiting,
    input  wire [15:0] line_base,
    input  wire [3:0]  drop_event,
    input  wire [7:0]  flag_any,
    input  wire [15:0] lines_complete
);

    localparam [7:0] ADDR_CTRL   = 8'h00;
    localparam [7:0] ADDR_START  = 8'h01;
    localparam [7:0] ADDR_LOAD   = 8'h02;
    localparam [7:0] ADDR_LUT    = 8'h03;
    localparam [7:0] ADDR_WINDOW = 8'h04;
    localparam [7:0] ADDR_STATUS = 8'h05;
    localparam [7:0] ADDR_DROPS  = 8'h06;
    localparam [7:0] ADDR_FLAGS  = 8'h07;
    localparam [7:0] ADDR_LINES  = 8'h08;
    localparam [7:0] ADDR_ID     = 8'h0F;

    // Block code, all-layer release 1.2 and metal revision 0
    localparam [15:0] BLOCK_CODE = 16'h5641;
    localparam [15:0] REVISION   = 16'h1300;

    // Decode the write
    wire       write = csr_req && csr_write;

    // Run request, cleared by a halt
    always @(posedge clk) begin
        if (!reset_n)
            run <= 1'b0;
        else if (halt_pulse)
            run <= 1'b0;
        else if (write && (csr_addr == ADDR_CTRL))
            run <= csr_wdata[0];
    end

    // Program addresses
    always @(posedge clk) begin
        if (!reset_n)
            start_addr <= 11'd0;
        else if (write && (csr_addr == ADDR_START))
            start_addr <= csr_wdata[10:0];
    end

    always @(posedge clk) begin
        if (!reset_n)
            load_addr <= 11'd0;
        else if (write && (csr_addr == ADDR_LOAD))
            load_addr <= csr_wdata[10:0];
        else if (load_step)
            load_addr <= load_addr + 11'd1;
    end

    // Lookup table and window
    always @(posedge clk) begin
        if (!reset_n)
            lut <= 32'd0;
        else if (write && (csr_addr == ADDR_LUT))
            lut <= csr_wdata;
    end

    always @(posedge clk) begin
        if (!reset_n)
            window <= 6'd1;
        else if (write && (csr_addr == ADDR_WINDOW))
            window <= csr_wdata[5:0];
    end

    // Sticky drop causes, where a new drop wins over a clear
    reg  [3:0] drops;
    wire [3:0] drops_clear = (write && (csr_addr == ADDR_DROPS)) ? csr_wdata[3:0] : 4'd0;

    always @(posedge clk) begin
        if (!reset_n)
            drops <= 4'd0;
        else
            drops <= (drops & ~drops_clear) | drop_event;
    end

    // Gather the flags of the four partitions
    reg  [1:0] flags;

    always @(posedge clk) begin
        if (!reset_n)
            flags <= 2'd0;
        else
            flags <= {flag_any[7] || flag_any[5] || flag_any[3] || flag_any[1], flag_any[6] || flag_any[4] || flag_any[2] || flag_any[0]};
    end

    // Revision bits, each from a tie cell of its own
    wire [15:0] revision;

    revision_tie #(.VALUE(REVISION[0]))  u_revision0  (.value(revision[0]));
    revision_tie #(.VALUE(REVISION[1]))  u_revision1  (.value(revision[1]));
    revision_tie #(.VALUE(REVISION[2]))  u_revision2  (.value(revision[2]));
    revision_tie #(.VALUE(REVISION[3]))  u_revision3  (.value(revision[3]));
    revision_tie #(.VALUE(REVISION[4]))  u_revision4  (.value(revision[4]));
    revision_tie #(.VALUE(REVISION[5]))  u_revision5  (.value(revision[5]));
    revision_tie #(.VALUE(REVISION[6]))  u_revision6  (.value(revision[6]));
    revision_tie #(.VALUE(REVISION[7]))  u_revision7  (.value(revision[7]));
    revision_tie #(.VALUE(REVISION[8]))  u_revision8  (.value(revision[8]));
    revision_tie #(.VALUE(REVISION[9]))  u_revision9  (.value(revision[9]));
    revision_tie #(.VALUE(REVISION[10])) u_revision10 (.value(revision[10]));
    revision_tie #(.VALUE(REVISION[11])) u_revision11 (.value(revision[11]));
    revision_tie #(.VALUE(REVISION[12])) u_revision12 (.value(revision[12]));
    revision_tie #(.VALUE(REVISION[13])) u_revision13 (.value(revision[13]));
    revision_tie #(.VALUE(REVISION[14])) u_revision14 (.value(revision[14]));
    revision_tie #(.VALUE(REVISION[15])) u_revision15 (.value(revision[15]));

    // Read the addressed register
    always @(*) begin
        case (csr_addr)
            ADDR_CTRL:   csr_rdata = {31'd0, run};
            ADDR_START:  csr_rdata = {21'd0, start_addr};
            ADDR_LOAD:   csr_rdata = {21'd0, load_addr};
            ADDR_LUT:    csr_rdata = lut;
            ADDR_WINDOW: csr_rdata = {26'd0, window};
            ADDR_STATUS: csr_rdata = {line_base, 13'd0, waiting, halted, running};
            ADDR_DROPS:  csr_rdata = {28'd0, drops};
            ADDR_FLAGS:  csr_rdata = {30'd0, flags};
            ADDR_LINES:  csr_rdata = {16'd0, lines_complete};
            ADDR_ID:     csr_rdata = {BLOCK_CODE, revision};
            default:     csr_rdata = 32'd0;
        endcase
    end

endmodule
