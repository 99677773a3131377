// Revision register testbench
`timescale 1ns / 1ps

module vision_array_id_tb;

  // Listed registers and their reset values
  localparam int LISTED = 10;
  localparam logic [7:0] listed_number [LISTED] = '{8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07,
                                                     8'h08, 8'h0F};
  localparam logic [31:0] listed_reset [LISTED] = '{32'h0000_0000, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000,
                                                    32'h0000_0001, 32'hFFFF_0002, 32'h0000_0000, 32'h0000_0000,
                                                    32'h0000_0000, 32'h5641_1300};
  localparam int ID_INDEX = 9;

  // Unlisted numbers, among them every number one bit away from ID's
  localparam int UNLISTED = 9;
  localparam logic [7:0] unlisted_number [UNLISTED] = '{8'h09, 8'h0B, 8'h0D, 8'h0E, 8'h1F, 8'h2F, 8'h4F,
                                                         8'h8F, 8'hFF};

  // Clocks and resets
  logic clk_core = 1'b0;
  logic clk_pix = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_pix_n = 1'b0;
  logic rst_reg_n = 1'b0;

  // Design ports
  logic [15:0] exchange_west_in = '0;
  logic [15:0] exchange_east_in = '0;
  wire [15:0] exchange_west_out;
  wire [15:0] exchange_east_out;
  logic [38:0] instr_data = '0;
  logic instr_valid = 1'b0;
  wire instr_credit;
  wire instr_ready;
  wire array_stall_out;
  logic array_stall_in = 1'b0;
  wire [127:0] egress_data;
  wire [15:0] egress_keep;
  wire egress_last;
  wire egress_valid;
  logic egress_ready = 1'b1;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic [127:0] pixel_data = '0;
  logic pixel_valid = 1'b0;
  logic pixel_first = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [37:0] scan_in = '0;
  wire [37:0] scan_out;

  vision_array dut (
    .clk_core(clk_core),
    .clk_pix(clk_pix),
    .clk_reg(clk_reg),
    .rst_core_n(rst_core_n),
    .rst_pix_n(rst_pix_n),
    .rst_reg_n(rst_reg_n),
    .exchange_west_in(exchange_west_in),
    .exchange_west_out(exchange_west_out),
    .exchange_east_in(exchange_east_in),
    .exchange_east_out(exchange_east_out),
    .instr_data(instr_data),
    .instr_valid(instr_valid),
    .instr_credit(instr_credit),
    .instr_ready(instr_ready),
    .array_stall_out(array_stall_out),
    .array_stall_in(array_stall_in),
    .egress_data(egress_data),
    .egress_keep(egress_keep),
    .egress_last(egress_last),
    .egress_valid(egress_valid),
    .egress_ready(egress_ready),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .pixel_data(pixel_data),
    .pixel_valid(pixel_valid),
    .pixel_first(pixel_first),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clock generators, the core period from the plusarg
  // The slow clocks start at a phase that the seed sets, so that no edges meet.
  real core_period_ns = 1.25;
  int seed = 1;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever begin
      #(core_period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    int phase_seed;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    #(0.413 + 0.137 * (phase_seed % 11));
    forever begin
      #2.5;
      clk_pix = ~clk_pix;
    end
  end

  initial begin
    int phase_seed;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    #(3.071 + 0.911 * (phase_seed % 7));
    forever begin
      #10.0;
      clk_reg = ~clk_reg;
    end
  end

  // Reporting
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // Stop a run that hangs
  initial begin
    #200000;
    $display("BENCH FAIL: watchdog after 200 us");
    $finish;
  end

  // One register access
  // The fields are driven and reg_ack is sampled on the falling edge of
  // clk_reg, half a cycle away from the port's own edge. After the
  // acknowledge the request is dropped for two cycles, so that the port sees
  // it low before the next one.
  task automatic reg_access(input bit write, input logic [7:0] number, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited;
    @(negedge clk_reg);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = number;
    reg_wdata = wdata;
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 400);
    rdata = reg_rdata;
    if (reg_ack !== 1'b1) fail($sformatf("no reg_ack for register %02h", number));
    reg_req = 1'b0;
    repeat (2) @(negedge clk_reg);
  endtask

  task automatic expect_register(input logic [7:0] number, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_access(1'b0, number, '0, data);
    if (data !== expected)
      fail($sformatf("%s: register %02h expected %08h, got %08h", what, number, expected, data));
    else
      $display("%s: register %02h reads %08h", what, number, data);
  endtask

  // Reset every domain, asserted and released between clock edges
  task automatic reset_all();
    int waited;
    rst_core_n = 1'b0;
    rst_pix_n = 1'b0;
    rst_reg_n = 1'b0;
    repeat (4) @(posedge clk_reg);
    #3.3;
    rst_reg_n = 1'b1;
    @(posedge clk_pix);
    #1.1;
    rst_pix_n = 1'b1;
    @(posedge clk_core);
    #(core_period_ns * 0.4);
    rst_core_n = 1'b1;
    waited = 0;
    while (instr_ready !== 1'b1 && waited < 200) begin
      @(posedge clk_core);
      waited++;
    end
    if (instr_ready !== 1'b1) fail("instr_ready did not rise after the reset");
    repeat (2) @(posedge clk_reg);
  endtask

  // Sequence
  initial begin
    logic [31:0] unused;
    void'($value$plusargs("seed=%d", seed));
    $display("ID bench, seed %0d, core period %0.3f ns", seed, core_period_ns);

    // Every listed register after reset
    reset_all();
    for (int index = 0; index < LISTED; index++)
      expect_register(listed_number[index], listed_reset[index], "after reset");

    // Unlisted numbers read 0
    for (int index = 0; index < UNLISTED; index++)
      expect_register(unlisted_number[index], 32'h0, "unlisted");

    // A write to ID changes neither ID nor any other register
    reg_access(1'b1, listed_number[ID_INDEX], 32'hFFFF_FFFF, unused);
    reg_access(1'b1, listed_number[ID_INDEX], 32'h0000_0000, unused);
    for (int index = 0; index < LISTED; index++)
      expect_register(listed_number[index], listed_reset[index], "after writes to ID");

    if (errors == 0) begin
      $display("ID bench: %0d reads passed", 2 * LISTED + UNLISTED);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
