// Testbench of long drop runs and of the read data after a reset
// +test=drops: a program that loops on WAIT numbers a run of 4,400 lines
// dropped with EARLY, whose count has bit 12 set, as lines that opened.
// +test=rdata: reg_rdata reads 0 from the third clk_reg edge after a reset
// of the register or the core domain asserts until the next read is
// acknowledged.
`timescale 1ns / 1ps

module vision_array_long_tb;

  // Registers
  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_START = 8'h01;
  localparam logic [7:0] REG_LOAD = 8'h02;
  localparam logic [7:0] REG_WINDOW = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h05;
  localparam logic [7:0] REG_DROPS = 8'h06;
  localparam logic [7:0] REG_LINES = 8'h08;
  localparam logic [7:0] REG_ID = 8'h0F;
  localparam logic [31:0] ID_VALUE = 32'h5641_1300;

  // Program, assembled by model/assembler.py from
  //   LOOP 0, 2, 65535 / WAIT / NOPS 0 / HALT
  // a WAIT in a loop of 65,536 turns, so the line base follows the lines.
  localparam int PROGRAM_WORDS = 4;
  localparam logic [38:0] program_word [PROGRAM_WORDS] = '{39'h48_0080_ffff, 39'h44_0000_0000,
                                                           39'h54_0000_0000, 39'h40_0000_0000};

  // Lines of the drop test
  localparam int LINES_BEFORE = 10;
  localparam int EARLY_RUN = 4400;
  localparam int LINES_AFTER = 2;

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
  logic array_stall_in = 1'b1;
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

  // The chip's register stage of the stall loop, for a row of one block
  always @(posedge clk_core) array_stall_in <= array_stall_out;

  // Reporting
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // Stop a run that hangs
  initial begin
    #400000;
    $display("BENCH FAIL: watchdog after 400 us");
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

  task automatic reg_write_word(input logic [7:0] number, input logic [31:0] wdata);
    logic [31:0] unused;
    reg_access(1'b1, number, wdata, unused);
  endtask

  task automatic reg_read_word(input logic [7:0] number, output logic [31:0] rdata);
    reg_access(1'b0, number, '0, rdata);
  endtask

  // Wait for instr_ready after a core reset
  task automatic wait_instr_ready();
    int waited;
    waited = 0;
    while (instr_ready !== 1'b1 && waited < 200) begin
      @(posedge clk_core);
      waited++;
    end
    if (instr_ready !== 1'b1) fail("instr_ready did not rise after the reset");
  endtask

  // Reset every domain, asserted and released between clock edges
  task automatic reset_all();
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
    wait_instr_ready();
    repeat (2) @(posedge clk_reg);
  endtask

  // Send the program on the instruction link, one word for each credit
  // The sender starts with four credits once it sees instr_ready, and gets
  // one back for each cycle with instr_credit at 1.
  task automatic load_program();
    int credits;
    int sent;
    int waited;
    credits = 4;
    sent = 0;
    waited = 0;
    while (sent < PROGRAM_WORDS && waited < 1000) begin
      @(negedge clk_core);
      waited++;
      if (instr_credit === 1'b1) credits++;
      if (credits > 0) begin
        instr_data = program_word[sent];
        instr_valid = 1'b1;
        credits--;
        sent++;
      end else begin
        instr_valid = 1'b0;
      end
    end
    @(negedge clk_core);
    instr_valid = 1'b0;
    instr_data = '0;
    if (sent != PROGRAM_WORDS) fail($sformatf("program: %0d of %0d words sent", sent, PROGRAM_WORDS));
    repeat (20) @(negedge clk_core);
  endtask

  // Pixel beats, driven on the falling edge of clk_pix
  task automatic push_beats(input int beats, input int line);
    for (int beat = 0; beat < beats; beat++) begin
      @(negedge clk_pix);
      pixel_valid = 1'b1;
      pixel_first = beat == 0;
      pixel_data = {96'h0, line[15:0], beat[15:0]};
    end
    @(negedge clk_pix);
    pixel_valid = 1'b0;
    pixel_first = 1'b0;
  endtask

  // Wait until LINES reaches a count, reading it every few microseconds
  task automatic wait_lines(input int expected, input int reads, output logic [31:0] lines);
    for (int read = 0; read < reads; read++) begin
      reg_read_word(REG_LINES, lines);
      if (lines[15:0] == expected[15:0]) return;
      repeat (100) @(posedge clk_reg);
    end
  endtask

  // Drop test
  task automatic test_drops();
    logic [31:0] data;
    int expected;
    reset_all();
    reg_write_word(REG_WINDOW, 32'd1);
    reg_write_word(REG_START, 32'd0);
    reg_write_word(REG_LOAD, 32'd0);
    load_program();
    reg_write_word(REG_CTRL, 32'd1);

    // Whole lines, then lines cut short after three beats, then whole lines
    for (int line = 0; line < LINES_BEFORE; line++)
      push_beats(16, line);
    for (int line = 0; line < EARLY_RUN; line++)
      push_beats(3, LINES_BEFORE + line);
    for (int line = 0; line < LINES_AFTER; line++)
      push_beats(16, LINES_BEFORE + EARLY_RUN + line);

    // Every line that opened is numbered: the kept lines after the run are
    // the last two numbers
    expected = LINES_BEFORE + EARLY_RUN + LINES_AFTER;
    wait_lines(expected, 100, data);
    if (data[15:0] != expected[15:0])
      fail($sformatf("drops: LINES %0d after a run of %0d EARLY lines, expected %0d", data[15:0], EARLY_RUN,
                     expected));
    else
      $display("drops: LINES %0d after a run of %0d EARLY lines", data[15:0], EARLY_RUN);
    reg_read_word(REG_STATUS, data);
    if (data[31:16] != expected[15:0] - 16'd1)
      fail($sformatf("drops: line base %0d, expected %0d", data[31:16], expected - 1));
    reg_read_word(REG_DROPS, data);
    if (data[3:0] != 4'b0010)
      fail($sformatf("drops: DROPS %b, expected EARLY alone", data[3:0]));
  endtask

  // Read data after a reset of each domain
  task automatic expect_rdata_cleared(input string what);
    logic [31:0] data;
    reg_read_word(REG_ID, data);
    if (data !== ID_VALUE) fail($sformatf("rdata, %s: ID read %08h", what, data));
    if (reg_rdata !== ID_VALUE)
      fail($sformatf("rdata, %s: reg_rdata %08h after the read, expected it held", what, reg_rdata));
  endtask

  task automatic check_rdata_zero(input string what);
    if (reg_rdata !== 32'h0)
      fail($sformatf("rdata: reg_rdata %08h after a reset of the %s domain, expected 0", reg_rdata, what));
    else
      $display("rdata: reg_rdata 0 after a reset of the %s domain", what);
  endtask

  task automatic test_rdata();
    reset_all();

    expect_rdata_cleared("before the register reset");
    @(negedge clk_reg);
    rst_reg_n = 1'b0;
    repeat (3) @(negedge clk_reg);
    rst_reg_n = 1'b1;
    repeat (6) @(negedge clk_reg);
    check_rdata_zero("register");

    expect_rdata_cleared("before the core reset");
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (6) @(negedge clk_core);
    rst_core_n = 1'b1;
    wait_instr_ready();
    repeat (6) @(negedge clk_reg);
    check_rdata_zero("core");
  endtask

  // Sequence
  initial begin
    string test;
    test = "drops";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test));
    $display("long bench, test %s, seed %0d, core period %0.3f ns", test, seed, core_period_ns);
    case (test)
      "drops": test_drops();
      "rdata": test_rdata();
      default: fail({"unknown test ", test});
    endcase
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
