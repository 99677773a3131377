// Vision array testbench
`timescale 1ns / 1ps

module vision_array_tb;

  // Vector file sizes
  localparam int PROGRAM_MAX = 2048;
  localparam int CONFIG_MAX = 64;
  localparam int PIXEL_MAX = 8192;
  localparam int EGRESS_MAX = 8192;
  localparam int REGS_MAX = 64;
  localparam int TAG_MAX = 4096;
  localparam int NUMBER_MAX = 4096;

  // Register numbers
  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_START = 8'h01;
  localparam logic [7:0] REG_LOAD = 8'h02;
  localparam logic [7:0] REG_LUT = 8'h03;
  localparam logic [7:0] REG_WINDOW = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h05;
  localparam logic [7:0] REG_DROPS = 8'h06;
  localparam logic [7:0] REG_FLAGS = 8'h07;
  localparam logic [7:0] REG_LINES = 8'h08;

  // DROPS bits
  localparam logic [31:0] DROP_FULL = 32'h1;
  localparam logic [31:0] DROP_EARLY = 32'h2;
  localparam logic [31:0] DROP_LONG = 32'h4;
  localparam logic [31:0] DROP_ORPHAN = 32'h8;

  // Opcodes, control codes and A sources
  localparam int OP_MOV = 1;
  localparam int OP_MUL = 7;
  localparam int OP_MAC = 8;
  localparam int OP_RDACC = 11;
  localparam int OP_CMP = 12;
  localparam int OP_OUT = 14;
  localparam int CONTROL_HALT = 0;
  localparam int CONTROL_WAIT = 1;
  localparam int CONTROL_LOOP = 2;
  localparam int CONTROL_REPEAT = 3;
  localparam int CONTROL_SETLS = 4;
  localparam int CONTROL_NOPS = 5;
  localparam int SOURCE_R0 = 0;
  localparam int SOURCE_R3 = 3;
  localparam int SOURCE_X = 4;
  localparam int SOURCE_LS = 9;
  localparam int SOURCE_IMM = 10;
  localparam int SOURCE_W = 11;
  localparam int SOURCE_WR = 12;
  localparam int register_sources [7] = '{0, 1, 2, 3, 4, 11, 12};

  // Egress checking modes
  localparam int EGRESS_COUNT = 0;
  localparam int EGRESS_COMPARE = 1;
  localparam int EGRESS_TAGS = 2;
  localparam int EGRESS_NONE = 3;

  // Egress ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BURSTS = 2;
  localparam int READY_LOW = 3;

  // Pixel feeding of a case
  localparam int PIXELS_PREFILL = 0;
  localparam int PIXELS_STREAM = 1;

  // Fate of an opened line as the testbench knows it
  localparam int LINE_UNKNOWN = 0;
  localparam int LINE_KEPT = 1;
  localparam int LINE_DROPPED = 2;
  localparam int LINE_MAYBE = 3;

  // Pixel cycles after a reset release in which a pixel_first may or may not be taken
  localparam int RESET_SETTLE = 6;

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
  logic egress_ready = 1'b0;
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

  // Loop bounds kept in variables so that the simulator does not unroll them.
  // The sequence sets them at run time, because Verilator turns a variable that
  // only its declaration sets into a constant.
  int pe_count = 0;
  int beat_bytes = 0;
  int line_beats = 0;
  int line_count = 0;
  int burst_count = 0;
  int burst_words = 0;
  int value_bits = 0;

  // Run state
  string test_name = "ops";
  string tests [$];
  int seed = 1;
  int errors = 0;
  bit checks_on = 1'b0;
  longint cycle = 0;

  // Clock generators, the core period from the plusarg
  real core_period_ns = 1.25;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever begin
      #(core_period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  // Offset the slow clocks by a seed-dependent phase so that no edges meet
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
  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors >= 200) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void note(input string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  // Random numbers
  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] next;
    next = value;
    next = next ^ (next << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  logic [31:0] main_random = 32'h1234_5678;

  function automatic int random_range(input int low, input int high);
    main_random = xorshift(main_random);
    return low + int'({1'b0, main_random[30:0]} % (high - low + 1));
  endfunction

  // Array stall loop with injected requests of the other blocks
  int stall_percent = 0;
  logic stall_inject = 1'b0;
  logic [31:0] stall_random = 32'h2468_ace1;
  int stall_hold = 0;

  always @(posedge clk_core) begin
    stall_random = xorshift(stall_random);
    if (stall_percent == 0) begin
      stall_inject <= 1'b0;
      stall_hold = 0;
    end else if (stall_hold > 0) begin
      stall_hold--;
    end else if (stall_inject) begin
      stall_inject <= 1'b0;
      stall_hold = int'(stall_random[5:0]) * (100 - stall_percent) / 50;
    end else begin
      stall_inject <= 1'b1;
      if (stall_random[12:10] == 3'd0) stall_hold = int'(stall_random[22:16]) + 20;
      else stall_hold = int'(stall_random[9:8]);
    end
    array_stall_in <= array_stall_out | stall_inject;
  end

  // Egress ready patterns
  int ready_mode = READY_ALWAYS;
  logic [31:0] ready_random = 32'h1357_9bdf;
  int ready_hold = 0;
  bit ready_low_phase = 1'b0;

  always @(posedge clk_core) begin
    ready_random = xorshift(ready_random);
    case (ready_mode)
      READY_ALWAYS: egress_ready <= 1'b1;
      READY_RANDOM: egress_ready <= ready_random[1:0] != 2'b00;
      READY_BURSTS: begin
        if (ready_hold > 0) begin
          ready_hold--;
        end else if (ready_low_phase) begin
          ready_low_phase = 1'b0;
          ready_hold = 16 + int'(ready_random[23:16]);
        end else begin
          ready_low_phase = 1'b1;
          ready_hold = 40 + int'(ready_random[9:0]);
        end
        egress_ready <= !ready_low_phase && ready_random[31];
      end
      default: egress_ready <= 1'b0;
    endcase
  end

  // Instruction link sender and credit check
  logic [38:0] link_queue[$];
  bit link_go = 1'b0;
  int link_delay = 0;
  int link_credits = 0;
  int link_outstanding = 0;
  int link_ready_cycles = 0;
  bit link_ready_seen = 1'b0;
  int link_words_sent = 0;

  always @(posedge clk_core) begin
    if (checks_on && instr_credit === 1'b1) begin
      if (instr_ready !== 1'b1) fail("instr_credit while instr_ready is 0");
      else if (!link_ready_seen || link_outstanding == 0)
        fail("instr_credit without an outstanding link word");
      else begin
        link_outstanding--;
        link_credits++;
      end
    end
    if (instr_ready !== 1'b1) begin
      link_ready_seen = 1'b0;
      link_credits = 0;
      link_outstanding = 0;
      link_ready_cycles = 0;
      instr_valid <= 1'b0;
    end else begin
      if (!link_ready_seen) begin
        link_ready_seen = 1'b1;
        link_credits = 4;
        link_outstanding = 0;
      end
      if (link_go && link_ready_cycles >= link_delay && link_credits > 0 && link_queue.size() > 0) begin
        instr_data <= link_queue.pop_front();
        instr_valid <= 1'b1;
        link_credits--;
        link_outstanding++;
        link_words_sent++;
      end else begin
        instr_valid <= 1'b0;
      end
      if (link_ready_cycles < 1000000) link_ready_cycles++;
    end
  end

  // Pixel source; an entry holds the tag of its line, valid, first and the data
  logic [161:0] pixel_queue[$];
  int pixel_pushed = 0;
  int pixel_popped = 0;
  int pixel_tag_driven = -1;
  bit core_reset_event = 1'b0;
  bit pixel_reset_event = 1'b0;

  always @(negedge rst_core_n) core_reset_event = 1'b1;
  always @(negedge rst_pix_n) pixel_reset_event = 1'b1;

  always @(posedge clk_pix) begin
    logic [161:0] entry;
    watch_pixel_port();
    if (pixel_queue.size() > 0) begin
      entry = pixel_queue.pop_front();
      pixel_valid <= entry[129];
      pixel_first <= entry[128];
      pixel_data <= entry[127:0];
      pixel_tag_driven = int'(entry[161:130]);
      pixel_popped++;
    end else begin
      pixel_valid <= 1'b0;
      pixel_first <= 1'b0;
      pixel_tag_driven = -1;
    end
  end

  // Expected egress and tag checking state
  logic [148:0] expected_egress [EGRESS_MAX];
  int expected_beats = 0;
  int egress_mode = EGRESS_COUNT;
  int egress_count = 0;
  int egress_set_beat = 0;
  int egress_sets = 0;
  longint header_cycles[$];
  longint last_beat_cycle = 0;

  int tag_outs = 4;
  int tag_sets = 0;
  int tag_beat = 0;
  int tag_base = 0;
  int tag_last = -1;
  int tag_current = 0;
  int tag_next = 1;
  bit tag_may [TAG_MAX];
  bit tag_must [TAG_MAX];
  bit tag_seen [TAG_MAX];
  bit tag_lost_seen [TAG_MAX];
  int tag_number [TAG_MAX];
  bit tag_set_lost = 1'b0;
  int tag_lost_sets = 0;
  int tag_numbered_sets = 0;
  int tag_window_low = 1;
  int tag_window_high = 1;

  // Opened-line numbering, kept from the first pixel_first after each core reset. After a pixel reset the
  // lines that the FIFO held are lost uncounted, so the numbering is marked unknown, the lines opened from
  // then on are held in a pending list, and the first set that shows one of them fixes their numbers.
  int number_tag [NUMBER_MAX];
  int number_state [NUMBER_MAX];
  int number_next = 0;
  bit number_known = 1'b1;
  int pending_tag [$];
  int pending_state [$];
  bit open_pending = 1'b0;
  int open_index = -1;
  int open_beats = 0;
  int pixel_quiet = 0;

  function automatic int tag_state(input int tag);
    if (tag < 0 || tag >= TAG_MAX) return LINE_MAYBE;
    if (!tag_may[tag]) return LINE_DROPPED;
    if (tag_must[tag]) return LINE_KEPT;
    return LINE_MAYBE;
  endfunction

  function automatic void restart_numbering();
    number_next = 0;
    number_known = 1'b1;
    pending_tag.delete();
    pending_state.delete();
    open_index = -1;
  endfunction

  function automatic void lose_numbering();
    number_known = 1'b0;
    pending_tag.delete();
    pending_state.delete();
    open_index = -1;
  endfunction

  function automatic void open_line(input int tag);
    if (number_known) begin
      if (number_next >= NUMBER_MAX) begin
        fail("testbench: out of line numbers");
        return;
      end
      number_tag[number_next] = tag;
      number_state[number_next] = tag_state(tag);
      if (tag >= 0 && tag < TAG_MAX) tag_number[tag] = number_next;
      open_pending = 1'b0;
      open_index = number_next;
      number_next++;
    end else begin
      pending_tag.push_back(tag);
      pending_state.push_back(tag_state(tag));
      open_pending = 1'b1;
      open_index = pending_tag.size() - 1;
    end
  endfunction

  // Follow the lines that the write side opens, as it samples the port
  function automatic void watch_pixel_port();
    if (!rst_core_n || core_reset_event) begin
      core_reset_event = 1'b0;
      pixel_reset_event = 1'b0;
      restart_numbering();
      pixel_quiet = 0;
    end else if (!rst_pix_n || pixel_reset_event) begin
      pixel_reset_event = 1'b0;
      lose_numbering();
      pixel_quiet = 0;
    end else begin
      if (pixel_quiet < 1000) pixel_quiet++;
      if (pixel_valid === 1'b1 && pixel_first === 1'b1) begin
        if (open_index >= 0 && open_beats < line_beats) begin
          if (open_pending) pending_state[open_index] = LINE_DROPPED;
          else number_state[open_index] = LINE_DROPPED;
        end
        if (pixel_quiet <= RESET_SETTLE && number_known) lose_numbering();
        open_line(pixel_tag_driven);
        open_beats = 1;
      end else if (pixel_valid === 1'b1 && open_index >= 0) begin
        open_beats++;
      end
    end
  endfunction

  // Give numbers to the pending lines from the first one seen, opened line k0 shown at line base
  function automatic void resync_numbering(input int base, input int k0);
    int first;
    int number;
    first = base - k0;
    for (int i = k0; i < pending_tag.size(); i++) begin
      number = first + i;
      if (number >= NUMBER_MAX) break;
      number_tag[number] = pending_tag[i];
      number_state[number] = pending_state[i];
      if (pending_tag[i] >= 0 && pending_tag[i] < TAG_MAX) tag_number[pending_tag[i]] = number;
    end
    number_next = first + pending_tag.size();
    if (open_pending && open_index >= k0) open_index = first + open_index;
    else if (open_pending) open_index = -1;
    open_pending = 1'b0;
    pending_tag.delete();
    pending_state.delete();
    number_known = 1'b1;
    note($sformatf("line numbering after the pixel reset: opened line %0d since then is line %0d", k0, base));
  endfunction

  // Check the LOST bit of a set against the fates of the lines in its window. With the window changing,
  // LOST 1 is checked against the larger window and LOST 0 against the smaller one.
  function automatic void check_lost_bit(input int base, input bit lost);
    int low;
    int dropped;
    bit all_kept;
    if (!number_known) return;
    if (base >= number_next) begin
      fail($sformatf("set with line base %0d, but only %0d lines opened since the core reset", base, number_next));
      return;
    end
    dropped = -1;
    low = base - tag_window_low + 1;
    for (int n = low < 0 ? 0 : low; n <= base; n++) if (number_state[n] == LINE_DROPPED) dropped = n;
    all_kept = 1'b1;
    low = base - tag_window_high + 1;
    for (int n = low < 0 ? 0 : low; n <= base; n++) if (number_state[n] != LINE_KEPT) all_kept = 1'b0;
    if (lost && all_kept)
      fail($sformatf("set with line base %0d has LOST 1, but lines %0d to %0d were all kept", base,
                     low < 0 ? 0 : low, base));
    if (!lost && dropped >= 0)
      fail($sformatf("set with line base %0d has LOST 0, but line %0d of its window (tag %0d) was dropped", base,
                     dropped, number_tag[dropped]));
    if (tag_window_low != tag_window_high) return;

    // Learn the fates that only timing decided
    if (!lost) begin
      for (int n = low < 0 ? 0 : low; n <= base; n++) if (number_state[n] == LINE_MAYBE) number_state[n] = LINE_KEPT;
    end else if (tag_window_low == 1 && number_state[base] == LINE_MAYBE) begin
      number_state[base] = LINE_DROPPED;
    end
  endfunction

  // Full tag of a line from its tag byte, the first candidate after the last tag seen
  function automatic int tag_from_byte(input logic [7:0] tag_byte_seen);
    return tag_last + 1 + int'(8'(tag_byte_seen - 8'(tag_last + 1)));
  endfunction

  // Tag of the line shown by a set with LOST 0, which must be the opened line numbered by its line base
  function automatic int set_line_tag(input int base, input logic [7:0] tag_byte_seen);
    int tag;
    int shown;
    if (!number_known) begin
      foreach (pending_tag[i]) begin
        if (8'(pending_tag[i]) == tag_byte_seen && pending_tag[i] > tag_last) begin
          tag = pending_tag[i];
          resync_numbering(base, i);
          return tag;
        end
      end
      if (base < number_next && 8'(number_tag[base]) == tag_byte_seen) return number_tag[base];
      fail($sformatf("set with line base %0d shows tag byte %02h, which is neither line %0d nor a line opened since the pixel reset",
                     base, tag_byte_seen, base));
      return tag_from_byte(tag_byte_seen);
    end
    if (base >= number_next) return tag_from_byte(tag_byte_seen);
    tag = number_tag[base];
    if (8'(tag) == tag_byte_seen) return tag;
    shown = -1;
    for (int n = base - 80; n < base + 80; n++) begin
      if (n >= 0 && n < number_next && 8'(number_tag[n]) == tag_byte_seen && shown < 0) shown = n;
    end
    fail($sformatf("set with line base %0d and LOST 0 shows opened line %0d (tag byte %02h), expected line %0d (tag %0d)%s",
                   base, shown, tag_byte_seen, base, tag,
                   shown >= 0 ? $sformatf(": the rows are shifted by %0d lines", shown - base) : ""));
    return tag_from_byte(tag_byte_seen);
  endfunction

  // Line base reached past the line of a tag, which counts when its sets had LOST 1
  function automatic bit line_passed(input int tag);
    int number;
    if (tag < 0 || tag >= TAG_MAX || egress_mode != EGRESS_TAGS) return 1'b0;
    number = tag_number[tag];
    return number >= 0 && tag_base + tag_sets / tag_outs > number;
  endfunction

  // Expected LINES: every opened line up to the last one that was not dropped, skipped lines included
  function automatic int expected_line_count();
    int number;
    number = number_next - 1;
    while (number >= 0 && number_state[number] == LINE_DROPPED) number--;
    return number + 1;
  endfunction

  // Byte of column c in the line tagged t; column 0 holds the tag
  function automatic logic [7:0] tag_byte(input int tag, input int column);
    return 8'((tag + column * 37 + (column >> 4) * 11) & 255);
  endfunction

  function automatic logic [127:0] tag_beat_data(input int tag, input int beat);
    logic [127:0] data;
    for (int i = 0; i < beat_bytes; i++) data[8 * i +: 8] = tag_byte(tag, 16 * beat + i);
    return data;
  endfunction

  function automatic string beat_text(input logic last, input logic [15:0] keep, input logic [127:0] data);
    return $sformatf("last %0d keep %04h data %032h", last, keep, data);
  endfunction

  function automatic void compare_beat(input logic last, input logic [15:0] keep, input logic [127:0] data);
    logic [148:0] expected;
    if (egress_count >= expected_beats) begin
      fail($sformatf("egress beat %0d (set %0d) beyond the %0d expected: %s", egress_count, egress_sets,
                     expected_beats, beat_text(last, keep, data)));
      return;
    end
    expected = expected_egress[egress_count];

    // Bit 145 marks a data beat whose bytes are undefined, from a set with LOST 1
    if (expected[145] ? {last, keep} !== expected[144:128] : {last, keep, data} !== expected[144:0])
      fail($sformatf("egress beat %0d (set %0d, beat %0d of set): expected %s, got %s", egress_count, egress_sets,
                     egress_set_beat, beat_text(expected[144], expected[143:128], expected[127:0]),
                     beat_text(last, keep, data)));
  endfunction

  function automatic void check_tag_beat(input logic last, input logic [15:0] keep, input logic [127:0] data);
    int slot;
    int beat;
    int base;
    logic [127:0] expected;
    slot = tag_sets % tag_outs;
    base = tag_base + tag_sets / tag_outs;
    if (tag_beat == 0) begin
      if (last !== 1'b0 || keep !== 16'hffff || data[127:81] !== '0 || data[80] === 1'bx ||
          data[79:0] !== {16'(base), 64'hffff_ffff_ffff_ffff})
        fail($sformatf("tag set %0d header: expected base %04h and all flags, got %s", tag_sets, 16'(base),
                       beat_text(last, keep, data)));
      tag_set_lost = data[80] === 1'b1;
      if (tag_set_lost) tag_lost_sets++;
      else if (number_known && base < number_next) tag_numbered_sets++;
      check_lost_bit(base, tag_set_lost);
      if (tag_set_lost && number_known && base < number_next && number_tag[base] >= 0 && number_tag[base] < TAG_MAX)
        tag_lost_seen[number_tag[base]] = 1'b1;
      tag_beat = 1;
      return;
    end
    beat = tag_beat - 1;

    // Data of a set with LOST 1 may come from an older line
    if (tag_set_lost) begin
      if (last !== (beat == 3) || keep !== 16'hffff)
        fail($sformatf("set with LOST 1 at base %0d, data beat %0d: %s", base, beat, beat_text(last, keep, data)));
    end else begin
      if (slot == 0 && beat == 0) begin
        tag_current = set_line_tag(base, data[7:0]);
        if (tag_current <= tag_last)
          fail($sformatf("line tag %0d after tag %0d: lines out of order or repeated", tag_current, tag_last));
        else if (tag_current >= tag_next)
          fail($sformatf("line tag %0d was never sent", tag_current));
        else if (!tag_may[tag_current])
          fail($sformatf("line tag %0d came out but the line was dropped at ingress", tag_current));
        if (tag_current > 0 && tag_current < TAG_MAX) tag_seen[tag_current] = 1'b1;
        if (tag_current > tag_last) tag_last = tag_current;
      end
      expected = '0;
      for (int j = 0; j < beat_bytes; j++) expected[8 * j +: 8] = tag_byte(tag_current, 4 * (16 * beat + j) + slot);
      if (last !== (beat == 3) || keep !== 16'hffff || data !== expected)
        fail($sformatf("tag %0d slot %0d data beat %0d: expected data %032h, got %s", tag_current, slot, beat,
                       expected, beat_text(last, keep, data)));
    end
    if (beat == 3) begin
      tag_beat = 0;
      tag_sets++;
    end else begin
      tag_beat++;
    end
  endfunction

  // Core-domain monitor: egress protocol and data, X, link and reset levels
  bit egress_hold = 1'b0;
  logic [144:0] egress_held = '0;
  int core_settle = 0;
  int core_reset_edges = 0;
  bit run_written = 1'b0;
  bit start_armed = 1'b0;
  longint start_cycle = 0;
  longint last_stall_rise = 0;
  logic stall_out_before = 1'b1;
  bit monitor_set_lost = 1'b0;

  always @(posedge clk_core) begin
    cycle++;
    if (!rst_core_n) begin
      core_settle = 0;
      core_reset_edges++;
      egress_hold = 1'b0;
      if (core_reset_edges == 3) begin
        if (instr_ready !== 1'b0) fail("instr_ready is not 0 during the core reset");
        if (array_stall_out !== 1'b1) fail("array_stall_out is not 1 during the core reset");
      end
    end else begin
      core_reset_edges = 0;
      if (core_settle < 1000) core_settle++;
      if (checks_on && core_settle > 4) begin
        if ($isunknown({instr_ready, instr_credit, array_stall_out, egress_valid}))
          fail("X on instr_ready, instr_credit, array_stall_out or egress_valid");
        if ($isunknown({exchange_west_out, exchange_east_out})) fail("X on an exchange output");
        if (egress_valid === 1'b1 && (egress_set_beat != 0 && monitor_set_lost ? $isunknown({egress_last, egress_keep}) :
                                      $isunknown({egress_last, egress_keep, egress_data})))
          fail("X on an egress beat");
        if (!run_written && array_stall_out !== 1'b1 && stall_out_before === 1'b1)
          fail("array_stall_out fell before RUN was written");
      end

      // Valid held and beat stable until taken
      if (egress_hold) begin
        if (egress_valid !== 1'b1) fail("egress_valid fell before the beat was taken");
        else if ({egress_last, egress_keep, egress_data} !== egress_held)
          fail($sformatf("egress beat changed while not taken: was %s, now %s", beat_text(egress_held[144],
                         egress_held[143:128], egress_held[127:0]), beat_text(egress_last, egress_keep, egress_data)));
      end
      egress_hold = egress_valid === 1'b1 && egress_ready !== 1'b1;
      egress_held = {egress_last, egress_keep, egress_data};

      if (egress_valid === 1'b1 && egress_ready === 1'b1) begin
        last_beat_cycle = cycle;
        case (egress_mode)
          EGRESS_COMPARE: compare_beat(egress_last, egress_keep, egress_data);
          EGRESS_TAGS: check_tag_beat(egress_last, egress_keep, egress_data);
          EGRESS_NONE: if (egress_set_beat == 0) fail($sformatf("egress set while no output is due, header %s",
                                                            beat_text(egress_last, egress_keep, egress_data)));
          default: ;
        endcase
        if (egress_set_beat == 0) begin
          header_cycles.push_back(cycle);
          monitor_set_lost = egress_data[80] === 1'b1;
        end
        egress_count++;
        if (egress_last === 1'b1) begin
          egress_set_beat = 0;
          egress_sets++;
        end else begin
          egress_set_beat++;
        end
      end

      if (start_armed && array_stall_in == 1'b0) begin
        start_armed = 1'b0;
        start_cycle = cycle;
      end
      if (array_stall_out === 1'b1 && stall_out_before !== 1'b1) last_stall_rise = cycle;
    end
    stall_out_before = array_stall_out;
  end

  // Register requester: raise the request, hold it until reg_ack, then drop it for a cycle.
  // It is reset with the register domain, which drops an access in flight. With reg_decoy set, it
  // changes the fields from the third cycle of the request on, after the port has taken it.
  localparam int REQUEST_IDLE = 0;
  localparam int REQUEST_WAIT = 1;
  localparam int REQUEST_GAP = 2;
  bit reg_busy = 1'b0;
  bit reg_job_write = 1'b0;
  logic [7:0] reg_job_address = '0;
  logic [31:0] reg_job_wdata = '0;
  logic [31:0] reg_job_rdata = '0;
  bit reg_job_acked = 1'b0;
  int request_state = REQUEST_IDLE;
  int request_waited = 0;
  int reg_settle = 0;
  int reg_acks = 0;
  int toggle_accesses = 0;
  logic [31:0] toggle_read = '0;
  bit reg_decoy = 1'b0;
  logic [7:0] reg_decoy_address = '0;

  always @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      reg_settle = 0;
      reg_req <= 1'b0;
      if (request_state != REQUEST_IDLE) reg_busy = 1'b0;
      request_state = REQUEST_IDLE;
    end else begin
      if (reg_settle < 1000) reg_settle++;
      if (checks_on && reg_settle > 3) begin
        if ($isunknown(reg_ack)) fail("reg_ack is X");
        if (reg_ack === 1'b1 && !reg_job_write && $isunknown(reg_rdata)) fail("reg_rdata is X with reg_ack");
      end
      if (reg_ack === 1'b1) begin
        reg_acks++;
        toggle_accesses++;
        if (request_state != REQUEST_WAIT) fail("reg_ack without a pending request");
      end
      case (request_state)
        REQUEST_IDLE: begin
          if (reg_busy) begin
            reg_req <= 1'b1;
            reg_write <= reg_job_write;
            reg_addr <= reg_job_address;
            reg_wdata <= reg_job_wdata;
            reg_job_acked = 1'b0;
            reg_job_rdata = '0;
            request_waited = 0;
            request_state = REQUEST_WAIT;
          end
        end
        REQUEST_WAIT: begin
          request_waited++;
          if (reg_ack === 1'b1) begin
            reg_job_rdata = reg_rdata;
            reg_job_acked = 1'b1;
            reg_req <= 1'b0;
            request_state = REQUEST_GAP;
          end else if (request_waited > 400) begin
            fail($sformatf("no reg_ack for the %s of register %02h", reg_job_write ? "write" : "read",
                           reg_job_address));
            reg_req <= 1'b0;
            request_state = REQUEST_GAP;
          end else if (reg_decoy && request_waited >= 3) begin
            reg_write <= !reg_job_write;
            reg_addr <= reg_decoy_address;
            reg_wdata <= reg_job_wdata ^ {16'(request_waited), 16'hc0de};
          end
        end
        default: begin
          request_state = REQUEST_IDLE;
          reg_busy = 1'b0;
        end
      endcase
    end
  end

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit acked);
    if (reg_busy) fail("two register accesses at once in the testbench");
    reg_job_write = write;
    reg_job_address = address;
    reg_job_wdata = wdata;
    reg_busy = 1'b1;
    wait (!reg_busy);
    rdata = reg_job_rdata;
    acked = reg_job_acked;
  endtask

  task automatic reg_write_word(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit acked;
    reg_access(1'b1, address, data, unused, acked);
  endtask

  task automatic reg_read_word(input logic [7:0] address, output logic [31:0] data);
    bit acked;
    reg_access(1'b0, address, '0, data, acked);
  endtask

  task automatic reg_expect_body(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read_word(address, data);
    if (data !== expected)
      fail($sformatf("%s: register %02h expected %08h, got %08h", what, address, expected, data));
  endtask

  // Wait for a number of core cycles
  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  // Resets, asserted and released between clock edges
  task automatic wait_instr_ready();
    int waited;
    waited = 0;
    while (instr_ready !== 1'b1) begin
      @(posedge clk_core);
      waited++;
      if (waited > 200) begin
        fail("instr_ready did not rise after the core reset");
        return;
      end
    end
  endtask

  task automatic reset_all();
    note("reset all domains");
    checks_on = 1'b0;
    #(core_period_ns * 0.3);
    rst_core_n = 1'b0;
    rst_pix_n = 1'b0;
    rst_reg_n = 1'b0;
    clear_link();
    repeat (4) @(posedge clk_reg);
    #3.3;
    rst_reg_n = 1'b1;
    @(posedge clk_pix);
    #1.1;
    rst_pix_n = 1'b1;
    @(posedge clk_core);
    #(core_period_ns * 0.4);
    rst_core_n = 1'b1;
    run_written = 1'b0;
    wait_instr_ready();
    repeat (2) @(posedge clk_reg);
    checks_on = 1'b1;
  endtask

  task automatic reset_core(input int cycles);
    @(posedge clk_core);
    #(core_period_ns * 0.3);
    rst_core_n = 1'b0;
    clear_link();
    tag_window_low = 1;
    tag_window_high = 1;
    if (egress_mode == EGRESS_TAGS) begin
      tag_sets = 0;
      tag_beat = 0;
      tag_base = 0;
    end
    repeat (cycles) @(posedge clk_core);
    #(core_period_ns * 0.4);
    run_written = 1'b0;
    egress_set_beat = 0;
    rst_core_n = 1'b1;
  endtask

  task automatic reset_pixel(input int cycles);
    @(posedge clk_pix);
    #1.3;
    rst_pix_n = 1'b0;
    repeat (cycles) @(posedge clk_pix);
    #1.7;
    rst_pix_n = 1'b1;
  endtask

  // Write WINDOW while no set is in flight, and check LOST against it
  task automatic set_window(input int lines);
    reg_write_word(REG_WINDOW, 32'(lines));
    tag_window_low = lines == 0 ? 1 : lines;
    tag_window_high = tag_window_low;
  endtask

  // Link loading
  task automatic clear_link();
    link_go = 1'b0;
    link_queue.delete();
  endtask

  task automatic wait_link_done_body(input int words, input int address);
    int waited;
    logic [31:0] load;
    waited = 0;
    while (link_queue.size() > 0 || link_outstanding > 0 || instr_valid) begin
      @(posedge clk_core);
      waited++;
      if (waited > 20 * words + 2000) begin
        fail($sformatf("link load stuck: %0d words queued, %0d without credit", link_queue.size(),
                       link_outstanding));
        return;
      end
    end
    link_go = 1'b0;
    reg_read_word(REG_LOAD, load);
    if (load[10:0] !== 11'(address + words))
      fail($sformatf("LOAD after loading %0d words at %0d: expected %0d, got %0d", words, address,
                     11'(address + words), load));
  endtask

  // Instruction encoding
  function automatic logic [38:0] operation(input int opcode, input int cond, input int dest, input int source,
                                            input int bimm, input int sat, input int bsel, input int lsinc,
                                            input int immediate);
    logic [38:0] word;
    word = '0;
    word[37:34] = 4'(opcode);
    word[33:31] = 3'(cond);
    word[30:28] = 3'(dest);
    word[27:24] = 4'(source);
    word[21] = 1'(bimm);
    word[13:12] = 2'(sat);
    word[11] = 1'(bsel);
    word[10] = 1'(lsinc);
    word[7:0] = 8'(immediate);
    return word;
  endfunction

  // Operation with register B, shift and saturation fields, unconditional and unsigned
  function automatic logic [38:0] shift_operation(input int opcode, input int dest, input int source, input int breg,
                                                  input int shamt, input int shr, input int sat, input int bsel,
                                                  input int immediate);
    logic [38:0] word;
    word = operation(opcode, 0, dest, source, 0, sat, bsel, 0, immediate);
    word[23:22] = 2'(breg);
    word[18:15] = 4'(shamt);
    word[14] = 1'(shr);
    return word;
  endfunction

  function automatic logic [38:0] control(input int code, input logic [33:0] fields);
    return {1'b1, 4'(code), fields};
  endfunction

  function automatic logic [38:0] loop_word(input int loop, input int end_address, input int count);
    return control(CONTROL_LOOP, {1'(loop), 11'(end_address), 6'b0, 16'(count)});
  endfunction

  function automatic logic [38:0] count_word(input int code, input int count);
    return control(code, {26'b0, 8'(count)});
  endfunction

  function automatic logic [38:0] setls_word(input int offset, input int slot);
    return control(CONTROL_SETLS, {26'b0, 6'(offset), 2'(slot)});
  endfunction

  // Expected capture set of a generated program
  function automatic void expect_set(input logic [63:0] flags, input logic [15:0] base, input logic [511:0] bytes);
    logic [127:0] data;
    logic [15:0] keep;
    int fill;
    int remaining;
    remaining = 0;
    for (int p = 0; p < pe_count; p++) remaining += int'(flags[p]);
    expected_egress[expected_beats++] = {4'b0000, remaining == 0, 16'hffff, 48'h0, base, flags};
    data = '0;
    keep = '0;
    fill = 0;
    for (int p = 0; p < pe_count; p++) begin
      if (flags[p]) begin
        data[8 * fill +: 8] = bytes[8 * p +: 8];
        keep[fill] = 1'b1;
        fill++;
        remaining--;
        if (fill == 16 || remaining == 0) begin
          expected_egress[expected_beats++] = {4'b0000, remaining == 0, keep, data};
          data = '0;
          keep = '0;
          fill = 0;
        end
      end
    end
  endfunction

  // Shifter and saturation unit of the specification, on the 24-bit signed value
  function automatic logic [23:0] shift_value(input logic [23:0] value, input int shamt, input bit shr);
    if (shr) return 24'($signed(value) >>> shamt);
    return value << shamt;
  endfunction

  function automatic logic [7:0] saturate(input logic [23:0] value, input int sat, input bit bsel);
    int number;
    logic [15:0] clamped;
    number = int'($signed(value));
    case (sat)
      0: return value[7:0];
      1: return number < 0 ? 8'h00 : number > 255 ? 8'hff : value[7:0];
      2: return number < -128 ? 8'h80 : number > 127 ? 8'h7f : value[7:0];
      default: begin
        clamped = number < -32768 ? 16'h8000 : number > 32767 ? 16'h7fff : value[15:0];
        return bsel ? clamped[15:8] : clamped[7:0];
      end
    endcase
  endfunction

  // Count the low zero bits and the redundant sign bits of a value
  function automatic int low_zeros(input logic [23:0] value);
    int count;
    count = 0;
    while (count < 24 && !value[count]) count++;
    return count;
  endfunction

  function automatic int sign_copies(input logic [23:0] value);
    int count;
    count = 0;
    while (count < 23 && value[22 - count] == value[23]) count++;
    return count;
  endfunction

  // Case files
  logic [40:0] case_program [PROGRAM_MAX];
  logic [40:0] case_config [CONFIG_MAX];
  logic [132:0] case_pixels [PIXEL_MAX];
  logic [16:0] case_edges [2];
  logic [40:0] case_regs [REGS_MAX];
  int program_words = 0;
  int config_count = 0;
  int pixel_lines = 0;
  int regs_count = 0;
  int case_window = 1;
  int case_lines_pushed = 0;
  int case_info_n1 = 0;
  int case_info_n2 = 0;
  int case_info_issue_cycles = 0;
  string case_name = "";

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic read_info(input string path);
    int handle;
    int value;
    string text;
    string key;
    case_info_n1 = 0;
    case_info_n2 = 0;
    case_info_issue_cycles = 0;
    handle = $fopen(path, "r");
    if (handle == 0) return;
    while ($fgets(text, handle) > 0) begin
      if ($sscanf(text, "%s %d", key, value) != 2) continue;
      if (key == "n1") case_info_n1 = value;
      if (key == "n2") case_info_n2 = value;
      if (key == "issue_cycles") case_info_issue_cycles = value;
    end
    $fclose(handle);
  endtask

  task automatic load_case_body(input string name);
    string folder;
    string names [6];
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    names = '{"program.hex", "config.hex", "pixels.hex", "edges.hex", "egress.hex", "regs.hex"};
    foreach (names[i]) begin
      if (!file_exists({folder, names[i]})) begin
        fail({"missing vector file ", folder, names[i]});
        $display("BENCH FAIL: case %s is incomplete", name);
        $finish;
      end
    end
    for (int i = 0; i < PROGRAM_MAX; i++) case_program[i] = {1'b1, 40'h0};
    for (int i = 0; i < CONFIG_MAX; i++) case_config[i] = {1'b1, 40'h0};
    for (int i = 0; i < PIXEL_MAX; i++) case_pixels[i] = {1'b1, 132'h0};
    for (int i = 0; i < REGS_MAX; i++) case_regs[i] = {1'b1, 40'h0};
    for (int i = 0; i < EGRESS_MAX; i++) expected_egress[i] = {1'b1, 148'h0};
    case_edges[0] = {1'b1, 16'h0};
    case_edges[1] = {1'b1, 16'h0};
    $readmemh({folder, "program.hex"}, case_program);
    $readmemh({folder, "config.hex"}, case_config);
    $readmemh({folder, "pixels.hex"}, case_pixels);
    $readmemh({folder, "edges.hex"}, case_edges);
    $readmemh({folder, "egress.hex"}, expected_egress);
    $readmemh({folder, "regs.hex"}, case_regs);
    read_info({folder, "info.txt"});

    // Count the entries up to the first unfilled one
    program_words = 0;
    while (program_words < PROGRAM_MAX && !case_program[program_words][40]) program_words++;
    config_count = 0;
    while (config_count < CONFIG_MAX && !case_config[config_count][40]) config_count++;
    regs_count = 0;
    while (regs_count < REGS_MAX && !case_regs[regs_count][40]) regs_count++;
    expected_beats = 0;
    while (expected_beats < EGRESS_MAX && !expected_egress[expected_beats][148]) expected_beats++;
    pixel_lines = 0;
    while (16 * pixel_lines < PIXEL_MAX && !case_pixels[16 * pixel_lines][132]) pixel_lines++;
    for (int i = 0; i < 16 * pixel_lines; i++) begin
      if (case_pixels[i][132] || case_pixels[i][131:130] != 2'b00 || case_pixels[i][128] != (i % 16 == 0) ||
          (case_pixels[i][129] && i % 16 == 0))
        fail($sformatf("%spixels.hex entry %0d is not beat %0d of a 16-beat line", folder, i, i % 16));
    end
    if (case_edges[0][16] || case_edges[1][16]) fail({folder, "edges.hex needs two entries"});
    if (program_words == 0) fail({folder, "program.hex is empty"});
    case_window = 1;
    for (int i = 0; i < config_count; i++) begin
      if (case_config[i][39:32] == REG_WINDOW) case_window = case_config[i][5:0] == 0 ? 1 : int'(case_config[i][5:0]);
    end
    note($sformatf("case %s: %0d words, %0d config writes, %0d lines, %0d egress beats, %0d register reads",
                   name, program_words, config_count, pixel_lines, expected_beats, regs_count));
  endtask

  // Pixel lines
  function automatic void push_beat(input bit first, input logic [127:0] data, input int tag);
    pixel_queue.push_back({32'(tag), 1'b1, first, data});
    pixel_pushed++;
  endfunction

  function automatic void push_idle(input int count);
    repeat (count) begin
      pixel_queue.push_back({32'hffff_ffff, 2'b00, 128'h0});
      pixel_pushed++;
    end
  endfunction

  task automatic wait_pixels_sent();
    int waited;
    waited = 0;
    while (pixel_queue.size() > 0) begin
      @(posedge clk_pix);
      waited++;
      if (waited > 100000) begin
        fail("pixel source stuck");
        return;
      end
    end
    repeat (2) @(posedge clk_pix);
  endtask

  // Wait until the pixel source has sent a given entry
  task automatic wait_pixel_entry(input int entry);
    while (pixel_popped <= entry) @(posedge clk_pix);
  endtask

  int pixel_gap_max = 0;
  bit pixel_beat_gaps = 1'b0;

  // Entries with bit 129 are not sent, so the next pixel_first drops the line with EARLY
  task automatic push_case_line(input int line);
    for (int beat = 0; beat < line_beats; beat++) begin
      if (case_pixels[16 * line + beat][129]) continue;
      push_beat(case_pixels[16 * line + beat][128], case_pixels[16 * line + beat][127:0], -1);
      if (pixel_beat_gaps && beat < 15 && random_range(0, 3) == 0) push_idle(random_range(1, 3));
    end
    if (pixel_gap_max > 0) push_idle(random_range(0, pixel_gap_max));
  endtask

  // Send the case lines that the window admits at this line base
  task automatic feed_case_lines(input int base, input bit stream);
    while (case_lines_pushed < pixel_lines && case_lines_pushed <= base + 64 - case_window) begin
      if (stream && pixel_queue.size() > 24) break;
      push_case_line(case_lines_pushed);
      case_lines_pushed++;
      if (stream) break;
    end
  endtask

  // Tagged lines for runs whose admitted lines depend on timing
  function automatic int new_tag(input bit may, input bit must);
    int tag;
    tag = tag_next;
    tag_next++;
    if (tag >= TAG_MAX) begin
      fail("out of line tags");
      return TAG_MAX - 1;
    end
    tag_may[tag] = may;
    tag_must[tag] = must;
    tag_number[tag] = -1;
    return tag;
  endfunction

  // Push a tagged line of a given length; with_first 0 sends beats without pixel_first
  function automatic void push_tag_line(input int tag, input int beats, input bit with_first);
    for (int beat = 0; beat < beats; beat++) push_beat(with_first && beat == 0, tag_beat_data(tag, beat), tag);
  endfunction

  function automatic int push_clean_line(input bit must, input int gap);
    int tag;
    tag = new_tag(1'b1, must);
    push_tag_line(tag, line_beats, 1'b1);
    push_idle(gap);
    return tag;
  endfunction

  task automatic wait_tag_body(input int tag, input int max_cycles, input string what);
    int waited;
    waited = 0;
    while (tag_last < tag && !line_passed(tag)) begin
      @(posedge clk_core);
      waited++;
      if (waited > max_cycles) begin
        fail($sformatf("%s: line tag %0d not output after %0d cycles (last tag %0d)", what, tag, max_cycles,
                       tag_last));
        return;
      end
    end
    if (!tag_seen[tag] && !tag_lost_seen[tag]) fail($sformatf("%s: line tag %0d was skipped", what, tag));
  endtask

  task automatic reset_tags();
    for (int i = 0; i < TAG_MAX; i++) begin
      tag_may[i] = 1'b0;
      tag_must[i] = 1'b0;
      tag_seen[i] = 1'b0;
      tag_lost_seen[i] = 1'b0;
      tag_number[i] = -1;
    end
    tag_sets = 0;
    tag_beat = 0;
    tag_base = 0;
    tag_last = 0;
    tag_next = 1;
    tag_lost_sets = 0;
    tag_numbered_sets = 0;
  endtask

  task automatic check_tags_done(input string what);
    for (int i = 0; i < tag_next; i++) begin
      if (tag_must[i] && !tag_seen[i] && !tag_lost_seen[i]) fail($sformatf("%s: line tag %0d never came out", what, i));
    end
    note($sformatf("%s: %0d sets with LOST 1, %0d sets with LOST 0 checked against the line numbers", what,
                   tag_lost_sets, tag_numbered_sets));
  endtask

  // Read DROPS, then clear what it holds
  task automatic check_drops_body(input logic [31:0] expected, input string what);
    logic [31:0] drops;
    reg_read_word(REG_DROPS, drops);
    if (drops !== expected) fail($sformatf("%s: DROPS expected %01h, got %08h", what, expected, drops));
    else note($sformatf("%s: DROPS %01h", what, drops));
    reg_write_word(REG_DROPS, drops);
    reg_read_word(REG_DROPS, drops);
    if (drops !== 32'h0) fail($sformatf("%s: DROPS %08h after clearing", what, drops));
  endtask

  // Program of the tagged runs: per line, WAIT, optional NOPs and one OUT of each slot of the new line
  task automatic load_tag_program(input int iterations, input int nops);
    link_queue.push_back(loop_word(0, nops > 0 ? 7 : 6, iterations - 1));
    link_queue.push_back(control(CONTROL_WAIT, '0));
    link_queue.push_back(setls_word(0, 0));
    if (nops > 0) link_queue.push_back(count_word(CONTROL_NOPS, nops - 1));
    repeat (4) link_queue.push_back(operation(OP_OUT, 0, 0, SOURCE_LS, 0, 0, 0, 1, 0));
    link_queue.push_back(control(CONTROL_HALT, '0));
    reg_write_word(REG_LOAD, 32'd0);
    link_go = 1'b1;
    wait_link_done(nops > 0 ? 9 : 8, 0);
  endtask

  task automatic start_tag_program(input int iterations);
    load_tag_program(iterations, 0);
    reg_write_word(REG_START, 32'd0);
    tag_sets = 0;
    tag_beat = 0;
    tag_base = 0;
    tag_outs = 4;
    egress_mode = EGRESS_TAGS;
    run_written = 1'b1;
    reg_write_word(REG_CTRL, 32'd1);
  endtask

  // Keep clean lines coming until the program halts
  task automatic drain_tag_program_body(input int max_cycles, input string what);
    logic [31:0] status;
    logic [31:0] control_value;
    longint limit;
    limit = cycle + longint'(max_cycles);
    forever begin
      reg_read_word(REG_STATUS, status);
      if (status[1]) begin
        reg_read_word(REG_CTRL, control_value);
        if (!control_value[0]) break;
      end
      if (pixel_queue.size() < 8) void'(push_clean_line(1'b0, 4));
      if (cycle > limit) begin
        fail($sformatf("%s: program did not halt", what));
        return;
      end
    end
    wait_pixels_sent();
    core_cycles(300);
    if (tag_beat != 0) fail($sformatf("%s: egress stopped inside a set", what));
    note($sformatf("%s: halted after %0d sets, last tag %0d", what, tag_sets, tag_last));
  endtask

  // Load, configure and run one vector case, then check egress and registers
  task automatic configure_case();
    exchange_west_in = case_edges[0][15:0];
    exchange_east_in = case_edges[1][15:0];
    for (int i = 0; i < config_count; i++) reg_write_word(case_config[i][39:32], case_config[i][31:0]);
  endtask

  task automatic load_and_configure();
    reg_write_word(REG_LOAD, 32'd0);
    for (int i = 0; i < program_words; i++) link_queue.push_back(case_program[i][38:0]);
    link_go = 1'b1;
    wait_link_done(program_words, 0);
    configure_case();
  endtask

  task automatic prefill_case_lines();
    logic [31:0] lines;
    int waited;
    case_lines_pushed = 0;
    feed_case_lines(-1, 1'b0);
    wait_pixels_sent();
    waited = 0;
    forever begin
      reg_read_word(REG_LINES, lines);
      if (int'(lines[15:0]) == case_lines_pushed) break;
      waited++;
      if (waited > 200) begin
        fail($sformatf("only %0d of %0d lines complete before RUN", lines[15:0], case_lines_pushed));
        break;
      end
    end
  endtask

  task automatic start_case_body(input int pixel_mode);
    egress_count = 0;
    egress_sets = 0;
    egress_set_beat = 0;
    header_cycles.delete();
    egress_mode = EGRESS_COMPARE;
    case_lines_pushed = 0;
    if (pixel_mode == PIXELS_PREFILL) prefill_case_lines();
    start_armed = 1'b1;
    run_written = 1'b1;
    reg_write_word(REG_CTRL, 32'd1);
    note($sformatf("case %s: RUN", case_name));
  endtask

  // Poll STATUS, feed lines as the line base allows, until HALT clears RUN
  task automatic poll_case_body(input int max_cycles, input bit stream);
    logic [31:0] status;
    logic [31:0] control_value;
    longint limit;
    int base;
    limit = cycle + longint'(max_cycles);
    forever begin
      reg_read_word(REG_STATUS, status);
      base = int'($signed(status[31:16]));
      feed_case_lines(base, stream);
      if (status[1]) begin
        reg_read_word(REG_CTRL, control_value);
        if (!control_value[0]) break;
      end
      if (cycle > limit) begin
        fail($sformatf("case %s: no HALT within %0d cycles (STATUS %08h, %0d of %0d egress beats)", case_name,
                       max_cycles, status, egress_count, expected_beats));
        return;
      end
    end
  endtask

  task automatic finish_case_body(input bit check_registers);
    int waited;
    logic [31:0] data;
    if (case_lines_pushed < pixel_lines)
      fail($sformatf("case %s: %0d of %0d lines never fitted the window", case_name, pixel_lines - case_lines_pushed,
                     pixel_lines));
    wait_pixels_sent();
    waited = 0;
    while (egress_count < expected_beats && waited < 20000) begin
      @(posedge clk_core);
      waited++;
    end
    core_cycles(200);
    if (egress_count != expected_beats)
      fail($sformatf("case %s: %0d egress beats, expected %0d", case_name, egress_count, expected_beats));
    if (check_registers) begin
      for (int i = 0; i < regs_count; i++) begin
        reg_read_word(case_regs[i][39:32], data);
        if (data !== case_regs[i][31:0])
          fail($sformatf("case %s: register %02h expected %08h, got %08h", case_name, case_regs[i][39:32],
                         case_regs[i][31:0], data));
      end
    end
    note($sformatf("case %s: %0d beats in %0d sets checked", case_name, egress_count, egress_sets));
    egress_mode = EGRESS_COUNT;
  endtask

  task automatic run_case(input string name, input int pixel_mode);
    load_case(name);
    reset_core(6);
    wait_instr_ready();
    load_and_configure();
    start_case(pixel_mode);
    poll_case(400000, pixel_mode == PIXELS_STREAM);
    finish_case(1'b1);
  endtask

  // Generated program with back-to-back OUT sets and compaction: flags from line 7, then bursts over
  // lines 0 to 7, because stepping the pointer past slot 3 moves to the next ring position
  task automatic run_compaction();
    int tags [8];
    logic [63:0] flag0;
    logic [63:0] flag1;
    logic [511:0] bytes;
    int words;
    note("compaction program: back-to-back OUT with flags");
    reset_core(6);
    wait_instr_ready();
    exchange_west_in = '0;
    exchange_east_in = '0;
    reset_tags();
    reg_write_word(REG_LOAD, 32'd0);
    repeat (8) link_queue.push_back(control(CONTROL_WAIT, '0));
    link_queue.push_back(setls_word(0, 0));
    link_queue.push_back(operation(OP_CMP, 0, 0, SOURCE_LS, 1, 1, 0, 0, 128));
    link_queue.push_back(operation(OP_CMP, 0, 1, SOURCE_LS, 1, 2, 0, 0, 64));
    link_queue.push_back(count_word(CONTROL_NOPS, 2));
    link_queue.push_back(setls_word(7, 0));
    link_queue.push_back(count_word(CONTROL_REPEAT, 31));
    link_queue.push_back(operation(OP_OUT, 4, 0, SOURCE_LS, 0, 0, 0, 1, 0));
    link_queue.push_back(setls_word(7, 0));
    link_queue.push_back(count_word(CONTROL_REPEAT, 31));
    link_queue.push_back(operation(OP_OUT, 7, 0, SOURCE_LS, 0, 0, 0, 1, 0));
    link_queue.push_back(setls_word(7, 0));
    link_queue.push_back(count_word(CONTROL_REPEAT, 31));
    link_queue.push_back(operation(OP_OUT, 0, 0, SOURCE_LS, 0, 0, 0, 1, 0));
    link_queue.push_back(operation(OP_CMP, 0, 0, SOURCE_IMM, 1, 3, 1, 0, 0));
    link_queue.push_back(count_word(CONTROL_NOPS, 2));
    link_queue.push_back(count_word(CONTROL_REPEAT, 7));
    link_queue.push_back(operation(OP_OUT, 4, 0, SOURCE_IMM, 0, 0, 0, 0, 119));
    link_queue.push_back(setls_word(0, 1));
    link_queue.push_back(operation(OP_MOV, 0, 4, SOURCE_LS, 0, 0, 0, 0, 0));
    link_queue.push_back(count_word(CONTROL_NOPS, 3));
    link_queue.push_back(control(CONTROL_HALT, '0));
    words = link_queue.size();
    link_go = 1'b1;
    wait_link_done(words, 0);
    reg_write_word(REG_START, 32'd0);

    // Expected sets
    for (int line = 0; line < line_count; line++) tags[line] = 16 + 9 * line;
    for (int p = 0; p < pe_count; p++) begin
      flag0[p] = tag_byte(tags[7], 4 * p) < 8'd128;
      flag1[p] = tag_byte(tags[7], 4 * p) > 8'd64;
    end
    for (int i = 0; i < EGRESS_MAX; i++) expected_egress[i] = {1'b1, 148'h0};
    expected_beats = 0;
    for (int burst = 0; burst < burst_count; burst++) begin
      for (int word = 0; word < burst_words; word++) begin
        for (int p = 0; p < pe_count; p++) bytes[8 * p +: 8] = tag_byte(tags[word / 4], 4 * p + word % 4);
        expect_set(burst == 0 ? flag0 : burst == 1 ? ~flag1 : '1, 16'd7, bytes);
      end
    end
    for (int p = 0; p < pe_count; p++) bytes[8 * p +: 8] = 8'h77;
    repeat (8) expect_set('0, 16'd7, bytes);

    // Lines, then RUN
    case_name = "compaction";
    for (int line = 0; line < line_count; line++) begin
      push_tag_line(tags[line], line_beats, 1'b1);
      push_idle(2);
    end
    wait_pixels_sent();
    pixel_lines = 0;
    case_lines_pushed = 0;
    start_case(PIXELS_STREAM);
    poll_case(200000, 1'b0);
    finish_case(1'b0);
    reg_expect(REG_STATUS, 32'h0007_0002, "compaction program, STATUS after HALT");

    // Check the edge exchange registers, loaded from slot 1 of line 7
    if (exchange_west_out !== {tag_byte(tags[7], 5), tag_byte(tags[7], 1)} ||
        exchange_east_out !== {tag_byte(tags[7], 249), tag_byte(tags[7], 253)})
      fail($sformatf("exchange outputs after MOV X: west %04h east %04h, expected %02h%02h and %02h%02h",
                     exchange_west_out, exchange_east_out, tag_byte(tags[7], 5), tag_byte(tags[7], 1),
                     tag_byte(tags[7], 249), tag_byte(tags[7], 253)));
  endtask

  // Generated program that brings every bit of the shifted value to every saturation bound. Each group
  // builds ACC from three bytes, reads it through the shifter in each saturation mode and outputs the five
  // bytes. After its HALT, a restart at a second program checks the line base of an OUT that issues in the
  // cycle in which a WAIT ends.
  task automatic test_saturation();
    logic [23:0] values [$];
    logic [23:0] value;
    logic [23:0] accumulator;
    logic [7:0] result;
    int modes [5];
    int selects [5];
    int dests [5];
    int sources [5];
    int shamt;
    int shr;
    int words;
    int first_beats;
    int waited;
    note("saturation program: every bit of the shifted value against every bound");
    reset_core(6);
    wait_instr_ready();
    exchange_west_in = '0;
    exchange_east_in = '0;
    reset_tags();
    modes = '{0, 1, 2, 3, 3};
    selects = '{0, 0, 0, 0, 1};
    dests = '{0, 3, 4, 5, 6};
    sources = '{SOURCE_R0, SOURCE_R3, SOURCE_X, SOURCE_WR, SOURCE_W};

    // Collect one bit set, one bit clear, the bounds of each mode and a few random values
    for (int index = 0; index < value_bits; index++) begin
      values.push_back(24'h1 << index);
      values.push_back(~(24'h1 << index));
    end
    values.push_back(24'h000000);
    values.push_back(24'h00007f);
    values.push_back(24'h0000ff);
    values.push_back(24'h007fff);
    values.push_back(24'hffff80);
    values.push_back(24'hff8000);
    values.push_back(24'hffff00);
    values.push_back(24'hff7fff);
    repeat (6) values.push_back(24'(random_range(0, 24'hffffff)));

    // Build the program and the expected sets, with B = 1 in R1 and B = 2 in R2
    for (int i = 0; i < EGRESS_MAX; i++) expected_egress[i] = {1'b1, 148'h0};
    expected_beats = 0;
    reg_write_word(REG_LOAD, 32'd0);
    link_queue.push_back(shift_operation(OP_MOV, 1, SOURCE_IMM, 0, 0, 0, 0, 0, 1));
    link_queue.push_back(shift_operation(OP_MOV, 2, SOURCE_IMM, 0, 0, 0, 0, 0, 2));
    link_queue.push_back(count_word(CONTROL_NOPS, 2));
    foreach (values[v]) begin
      value = values[v];

      // Reach the value through a left or an arithmetic right shift where no bit is lost
      accumulator = value;
      shamt = 0;
      shr = 0;
      if (random_range(0, 2) != 0) begin
        if (low_zeros(value) > 0) begin
          shamt = random_range(1, low_zeros(value) < 15 ? low_zeros(value) : 15);
          accumulator = 24'($signed(value) >>> shamt);
        end else if (sign_copies(value) > 0) begin
          shr = 1;
          shamt = random_range(1, sign_copies(value) < 15 ? sign_copies(value) : 15);
          accumulator = value << shamt;
        end
      end
      if (shift_value(accumulator, shamt, shr) !== value)
        fail($sformatf("testbench: %06h shifted by %0d (right %0d) is not %06h", accumulator, shamt, shr, value));

      // ACC = high byte * 2 << 15 + middle byte << 8 + low byte
      link_queue.push_back(shift_operation(OP_MUL, 0, SOURCE_IMM, 2, 15, 0, 0, 0, accumulator[23:16]));
      link_queue.push_back(shift_operation(OP_MAC, 0, SOURCE_IMM, 1, 8, 0, 0, 0, accumulator[15:8]));
      link_queue.push_back(shift_operation(OP_MAC, 0, SOURCE_IMM, 1, 0, 0, 0, 0, accumulator[7:0]));
      foreach (modes[r])
        link_queue.push_back(shift_operation(OP_RDACC, dests[r], 0, 0, shamt, shr, modes[r], selects[r], 0));
      foreach (modes[r]) begin
        link_queue.push_back(operation(OP_OUT, 0, 0, sources[r], 0, 0, 0, 0, 0));
        result = saturate(value, modes[r], selects[r]);
        expect_set('1, 16'hffff, {64{result}});
      end
    end

    // HALT, with a WAIT behind it in the fetch queue
    link_queue.push_back(control(CONTROL_HALT, '0));
    link_queue.push_back(control(CONTROL_WAIT, '0));
    words = link_queue.size();
    link_go = 1'b1;
    wait_link_done(words, 0);
    first_beats = expected_beats;

    // Second program, loaded while halted: an operation first, then an OUT right behind a WAIT
    reg_write_word(REG_LOAD, 32'd1024);
    link_queue.push_back(operation(OP_OUT, 0, 0, SOURCE_IMM, 0, 0, 0, 0, 8'h11));
    link_queue.push_back(control(CONTROL_WAIT, '0));
    link_queue.push_back(operation(OP_OUT, 0, 0, SOURCE_IMM, 0, 0, 0, 0, 8'h22));
    link_queue.push_back(control(CONTROL_HALT, '0));
    link_go = 1'b1;
    wait_link_done(4, 1024);
    expect_set('1, 16'hffff, {64{8'h11}});
    expect_set('1, 16'h0000, {64{8'h22}});
    reg_write_word(REG_START, 32'd0);
    note($sformatf("saturation program: %0d values, %0d words, %0d sets", values.size(), words,
                   expected_beats / 5));

    // Run to the HALT, restart at once while line 0 is missing, then send line 0
    case_name = "saturation";
    pixel_lines = 0;
    case_lines_pushed = 0;
    start_case(PIXELS_STREAM);
    poll_case(400000, 1'b0);
    reg_write_word(REG_START, 32'd1024);
    reg_write_word(REG_CTRL, 32'd1);
    waited = 0;
    while (egress_count < first_beats + 5 && waited < 20000) begin
      @(posedge clk_core);
      waited++;
    end
    reg_expect(REG_STATUS, 32'hffff_0005, "restart, STATUS at the WAIT for line 0");
    push_tag_line(new_tag(1'b1, 1'b0), line_beats, 1'b1);
    poll_case(100000, 1'b0);
    finish_case(1'b0);
    reg_expect(REG_STATUS, 32'h0000_0002, "restart, STATUS after the second HALT");
  endtask

  // Register fields that change after the port took the request. The core clock is slowed, so that the
  // access reaches the registers several register-port cycles after the take.
  task automatic test_register_fields();
    logic [31:0] data;
    logic [31:0] start_value;
    bit acked;
    real nominal;
    note("register port: fields changed after the request was taken");
    nominal = core_period_ns;
    core_period_ns = 40.0;
    core_cycles(4);
    reg_write_word(REG_LUT, 32'h1234_5678);
    reg_read_word(REG_START, start_value);

    // Write LUT, then offer a read of START
    reg_decoy_address = REG_START;
    reg_decoy = 1'b1;
    reg_access(1'b1, REG_LUT, 32'h8765_4321, data, acked);
    reg_decoy = 1'b0;
    if (!acked) fail("no reg_ack for the LUT write with changing fields");
    reg_expect(REG_LUT, 32'h8765_4321, "LUT written with fields changed after the take");
    reg_expect(REG_START, start_value, "START after the LUT write with changing fields");

    // Read WINDOW, then offer a write of LUT
    reg_decoy_address = REG_LUT;
    reg_decoy = 1'b1;
    reg_access(1'b0, REG_WINDOW, '0, data, acked);
    reg_decoy = 1'b0;
    if (!acked || data !== 32'h1)
      fail($sformatf("read of WINDOW with changing fields: ack %0d, data %08h", acked, data));
    reg_expect(REG_LUT, 32'h8765_4321, "LUT after the WINDOW read with changing fields");

    // Unlisted numbers ignore writes
    reg_write_word(8'h09, 32'hffff_ffff);
    reg_write_word(8'hff, 32'hffff_ffff);
    reg_expect(8'h09, 32'h0, "unlisted register 09");
    reg_expect(8'hff, 32'h0, "unlisted register ff");
    reg_expect(REG_LUT, 32'h8765_4321, "LUT after writes of unlisted registers");
    reg_expect(REG_WINDOW, 32'h1, "WINDOW after writes of unlisted registers");
    reg_expect(REG_CTRL, 32'h0, "CTRL after writes of unlisted registers");
    core_period_ns = nominal;
    core_cycles(4);
  endtask

  // Heavy steps run in one process each, so that their code exists once
  localparam int JOB_NONE = 0;
  localparam int JOB_LOAD_CASE = 1;
  localparam int JOB_LINK = 2;
  localparam int JOB_START_CASE = 3;
  localparam int JOB_POLL_CASE = 4;
  localparam int JOB_FINISH_CASE = 5;
  localparam int JOB_DROPS = 6;
  localparam int JOB_DRAIN = 7;
  localparam int JOB_WAIT_TAG = 8;
  localparam int JOB_REG_EXPECT = 9;
  int job = JOB_NONE;
  int job_a = 0;
  int job_b = 0;
  logic [31:0] job_value = '0;
  string job_text = "";

  initial begin : job_runner
    forever begin
      wait (job != JOB_NONE);
      case (job)
        JOB_LOAD_CASE: load_case_body(job_text);
        JOB_LINK: wait_link_done_body(job_a, job_b);
        JOB_START_CASE: start_case_body(job_a);
        JOB_POLL_CASE: poll_case_body(job_a, job_b != 0);
        JOB_FINISH_CASE: finish_case_body(job_a != 0);
        JOB_DROPS: check_drops_body(job_value, job_text);
        JOB_DRAIN: drain_tag_program_body(job_a, job_text);
        JOB_WAIT_TAG: wait_tag_body(job_a, job_b, job_text);
        JOB_REG_EXPECT: reg_expect_body(8'(job_b), job_value, job_text);
        default: ;
      endcase
      job = JOB_NONE;
    end
  end

  task automatic run_job(input int kind);
    if (job != JOB_NONE) fail("two jobs at once in the testbench");
    job = kind;
    wait (job == JOB_NONE);
  endtask

  task automatic load_case(input string name);
    job_text = name;
    run_job(JOB_LOAD_CASE);
  endtask

  task automatic wait_link_done(input int words, input int address);
    job_a = words;
    job_b = address;
    run_job(JOB_LINK);
  endtask

  task automatic start_case(input int pixel_mode);
    job_a = pixel_mode;
    run_job(JOB_START_CASE);
  endtask

  task automatic poll_case(input int max_cycles, input bit stream);
    job_a = max_cycles;
    job_b = int'(stream);
    run_job(JOB_POLL_CASE);
  endtask

  task automatic finish_case(input bit check_registers);
    job_a = int'(check_registers);
    run_job(JOB_FINISH_CASE);
  endtask

  task automatic check_drops(input logic [31:0] expected, input string what);
    job_value = expected;
    job_text = what;
    run_job(JOB_DROPS);
  endtask

  task automatic drain_tag_program(input int max_cycles, input string what);
    job_a = max_cycles;
    job_text = what;
    run_job(JOB_DRAIN);
  endtask

  task automatic wait_tag(input int tag, input int max_cycles, input string what);
    job_a = tag;
    job_b = max_cycles;
    job_text = what;
    run_job(JOB_WAIT_TAG);
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    job_b = int'(address);
    job_value = expected;
    job_text = what;
    run_job(JOB_REG_EXPECT);
  endtask

  // Runs
  task automatic test_vectors(input string name, input int pixel_mode, input int ready, input int gap);
    ready_mode = ready;
    pixel_gap_max = gap;
    run_case(name, pixel_mode);
  endtask

  // Settings of the runs that play one vector case
  function automatic bit vector_run(input string test, output string name, output int pixel_mode, output int ready,
                                    output int gap);
    name = test;
    pixel_mode = PIXELS_PREFILL;
    ready = READY_ALWAYS;
    gap = 0;
    case (test)
      "ops", "morph", "workload": ;
      "kernel": begin
        pixel_mode = PIXELS_STREAM;
        ready = READY_RANDOM;
        gap = 30;
      end
      "linestore": begin
        name = "linestore_heavy";
        pixel_mode = PIXELS_STREAM;
      end
      default: return 1'b0;
    endcase
    return 1'b1;
  endfunction

  // Workload figures from the run of the workload case
  task automatic report_workload();
    longint cycles;
    longint first_burst;
    longint second_burst;
    real rate;
    cycles = (last_stall_rise > last_beat_cycle ? last_stall_rise : last_beat_cycle) - start_cycle;
    note($sformatf("workload: %0d cycles from start to halt, %0d issue cycles without stalls", cycles,
                   case_info_issue_cycles));
    if (header_cycles.size() < 3 || case_info_n2 <= case_info_n1) begin
      fail("workload: needs three marker sets and n1 < n2 in info.txt");
      return;
    end
    first_burst = header_cycles[1] - header_cycles[0];
    second_burst = header_cycles[2] - header_cycles[1];
    note($sformatf("workload: burst of %0d MACs in %0d cycles, burst of %0d MACs in %0d cycles", case_info_n1,
                   first_burst, case_info_n2, second_burst));
    if (second_burst <= first_burst) begin
      fail("workload: the longer burst did not take longer");
      return;
    end
    rate = 64.0 * real'(case_info_n2 - case_info_n1) / real'(second_burst - first_burst);
    $display("FIGURE macs_per_cycle %0d", $rtoi(rate + 0.5));
    $display("FIGURE pes_per_cluster 16");
    $display("FIGURE cycles %0d", cycles);
  endtask

  // Random stall requests of the other blocks; results must not change
  task automatic test_stalls();
    string cases [$];
    cases = '{"kernel", "morph", "ops", "egress_many", "linestore_heavy", "workload", "dropped_lines"};
    stall_percent = 30;
    ready_mode = READY_RANDOM;
    pixel_gap_max = 40;
    pixel_beat_gaps = 1'b1;
    foreach (cases[i]) begin
      note({"stalls: case ", cases[i]});
      run_case(cases[i], i % 2 == 0 ? PIXELS_STREAM : PIXELS_PREFILL);
    end
    note("stalls: compaction program");
    run_compaction();
  endtask

  // Send lines back to back while the program cannot take them. The first must_first lines fit the line
  // store, and the last dropped lines find the FIFO full.
  task automatic overflow_ingress(input string what, input int lines, input int must_first, input int dropped);
    int tags [$];
    logic [31:0] drops;
    for (int i = 0; i < lines; i++) begin
      tags.push_back(new_tag(i < lines - dropped, i < must_first));
      push_tag_line(tags[i], line_beats, 1'b1);
    end
    wait_pixels_sent();
    core_cycles(100);
    reg_read_word(REG_DROPS, drops);
    if (drops !== DROP_FULL) fail($sformatf("%s: DROPS expected 1 (FULL), got %08h", what, drops));
    else note($sformatf("%s: FULL set after %0d lines", what, lines));
    reg_write_word(REG_DROPS, drops);
  endtask

  task automatic expect_progress(input string what, input int tag, input int max_cycles);
    int waited;
    int stalled;
    logic [31:0] status;
    logic [31:0] lines;
    waited = 0;
    stalled = 0;
    while (tag_last < tag && !line_passed(tag) && waited < max_cycles) begin
      @(posedge clk_core);
      waited++;
      if (array_stall_out === 1'b1) stalled++;
    end
    if (tag_last < tag && !line_passed(tag)) begin
      reg_read_word(REG_STATUS, status);
      reg_read_word(REG_LINES, lines);
      fail({$sformatf("%s: no line consumed past tag %0d within %0d cycles after the overflow (last tag %0d), ",
                      what, tag, max_cycles, tag_last),
            $sformatf("array_stall_out 1 in %0d of them, STATUS %08h, LINES %0d. ", stalled, status, lines[15:0]),
            "The stall request for a FIFO of 4 lines or more holds the program while the window keeps ",
            "the line writer from emptying the FIFO"});
      note($sformatf("%s: recovering with a pixel reset", what));
      reset_pixel(3);
      push_idle(8);
    end
  endtask

  // Egress backpressure: vectors, back-to-back compaction, then overflow by a blocked egress
  task automatic test_backpressure();
    int tag;
    string cases [$];
    int readies [$];
    string patterns [$];
    cases = '{"egress_many", "ops"};
    readies = '{READY_BURSTS, READY_RANDOM};
    patterns = '{"long and random ready bursts", "random ready"};
    foreach (cases[i]) begin
      note($sformatf("backpressure: %s vectors with %s", cases[i], patterns[i]));
      test_vectors(cases[i], PIXELS_PREFILL, readies[i], 0);
    end
    ready_mode = READY_BURSTS;
    run_compaction();

    note("backpressure: egress held low until the ingress FIFO overflows");
    ready_mode = READY_RANDOM;
    reset_core(6);
    wait_instr_ready();
    reset_tags();
    start_tag_program(110);
    repeat (3) tag = push_clean_line(1'b1, 8);
    wait_tag(tag, 20000, "backpressure");
    ready_mode = READY_LOW;
    core_cycles(50);
    overflow_ingress("backpressure", 80, 60, 8);
    ready_mode = READY_RANDOM;
    expect_progress("backpressure", tag + 40, 30000);
    repeat (2) tag = push_clean_line(1'b1, 8);
    drain_tag_program(200000, "backpressure");
    check_tags_done("backpressure");
    reg_expect(REG_DROPS, 32'h0, "backpressure, DROPS at the end");
  endtask

  // Ingress errors: each cause alone, later lines aligned, then core reset and overflow
  task automatic test_ingress_errors();
    int tag;
    int dropped;
    int entry;
    ready_mode = READY_RANDOM;
    reset_tags();
    start_tag_program(1000);
    repeat (2) tag = push_clean_line(1'b1, 6);
    wait_tag(tag, 20000, "clean lines");
    reg_expect(REG_DROPS, 32'h0, "clean lines");

    note("ingress: pixel_first before the 16th beat");
    dropped = new_tag(1'b0, 1'b0);
    push_tag_line(dropped, 7, 1'b1);
    tag = push_clean_line(1'b1, 6);
    wait_tag(tag, 20000, "early pixel_first");
    check_drops(DROP_EARLY, "early pixel_first");

    note("ingress: 17-beat line");
    tag = new_tag(1'b1, 1'b1);
    push_tag_line(tag, line_beats + 1, 1'b1);
    push_idle(5);
    tag = push_clean_line(1'b1, 6);
    wait_tag(tag, 20000, "17-beat line");
    check_drops(DROP_LONG, "17-beat line");

    note("ingress: beats without pixel_first after a pixel reset");
    wait_pixels_sent();
    reset_pixel(2);
    check_drops(32'h0, "idle pixel reset");
    dropped = new_tag(1'b0, 1'b0);
    push_tag_line(dropped, 3, 1'b0);
    push_idle(3);
    tag = push_clean_line(1'b1, 6);
    wait_tag(tag, 20000, "orphan beats");
    check_drops(DROP_ORPHAN, "orphan beats");

    note("ingress: pixel reset mid-line");
    push_idle(30);
    dropped = new_tag(1'b0, 1'b0);
    entry = pixel_pushed;
    push_tag_line(dropped, line_beats, 1'b1);
    push_idle(8);
    tag = push_clean_line(1'b1, 6);
    tag = push_clean_line(1'b1, 6);
    wait_pixel_entry(entry + 6);
    reset_pixel(3);
    wait_tag(tag, 20000, "pixel reset mid-line");
    check_drops(DROP_ORPHAN, "pixel reset mid-line");

    note("ingress: core reset mid-line");
    push_idle(30);
    dropped = new_tag(1'b0, 1'b0);
    entry = pixel_pushed;
    push_tag_line(dropped, line_beats, 1'b1);
    push_idle(8);
    wait_pixel_entry(entry + 5);
    reset_core(8);
    wait_pixels_sent();
    wait_instr_ready();
    core_cycles(50);
    reg_expect(REG_STATUS, 32'hffff_0002, "core reset mid-line, STATUS");
    reg_expect(REG_LINES, 32'h0, "core reset mid-line, LINES");
    check_drops(DROP_ORPHAN, "core reset mid-line");
    start_tag_program(1000);
    repeat (2) tag = push_clean_line(1'b1, 6);
    wait_tag(tag, 20000, "after the core reset");

    note("ingress: FIFO overflow while the program is paused");
    reg_write_word(REG_CTRL, 32'd0);
    core_cycles(100);
    set_window(60);
    overflow_ingress("paused program", 14, 4, 2);
    run_written = 1'b1;
    reg_write_word(REG_CTRL, 32'd1);
    expect_progress("paused program", tag + 12, 20000);
    tag_window_low = 1;
    reg_write_word(REG_WINDOW, 32'd1);
    repeat (2) tag = push_clean_line(1'b1, 6);
    wait_tag(tag, 20000, "after the overflow");
    tag_window_high = 1;
    check_drops(32'h0, "after the overflow");
    check_tags_done("ingress errors");
  endtask

  // Resets of each domain alone in mid-traffic
  task automatic test_resets();
    string name;
    logic [31:0] data;
    logic [31:0] lut;
    bit acked;
    int entry;
    int tag;
    int acks_before;
    name = "kernel";
    void'($value$plusargs("case=%s", name));
    ready_mode = READY_BURSTS;
    load_case(name);
    reset_core(6);
    wait_instr_ready();
    load_and_configure();
    start_case(PIXELS_PREFILL);

    // Core reset with egress traffic, a held register write, link words queued and a line in progress
    note("resets: core reset in mid-traffic");
    while (egress_count < 3) @(posedge clk_core);
    wait_pixels_sent();
    reg_write_word(REG_LOAD, 32'd1024);
    entry = pixel_pushed;
    push_tag_line(200, line_beats, 1'b1);
    wait_pixel_entry(entry + 5);
    acks_before = reg_acks;
    fork
      reg_access(1'b1, REG_LUT, 32'h5a5a_5a5a, data, acked);
    join_none
    wait (reg_req);
    repeat (6) link_queue.push_back('0);
    link_go = 1'b1;
    core_cycles(3);
    note($sformatf("resets: core reset after %0d of %0d egress beats, %0d link words without credit", egress_count,
                   expected_beats, link_outstanding));
    egress_mode = EGRESS_COUNT;
    reset_core(10);
    egress_mode = EGRESS_NONE;
    wait (!reg_busy);
    if (!acked) fail("held LUT write across the core reset got no reg_ack");
    if (reg_acks != acks_before + 1) fail($sformatf("%0d reg_ack pulses for one held request", reg_acks - acks_before));
    wait_pixels_sent();
    reg_read_word(REG_LUT, lut);
    if (lut !== 32'h5a5a_5a5a && lut !== 32'h0) fail($sformatf("LUT after the held write: %08h", lut));
    else note($sformatf("resets: LUT %08h after the write held across the core reset", lut));
    reg_expect(REG_CTRL, 32'h0, "after the core reset, CTRL");
    reg_expect(REG_START, 32'h0, "after the core reset, START");
    reg_expect(REG_LOAD, 32'h0, "after the core reset, LOAD");
    reg_expect(REG_WINDOW, 32'h1, "after the core reset, WINDOW");
    reg_expect(REG_STATUS, 32'hffff_0002, "after the core reset, STATUS");
    reg_expect(REG_LINES, 32'h0, "after the core reset, LINES");
    reg_expect(REG_FLAGS, 32'h0, "after the core reset, FLAGS");
    reg_read_word(REG_DROPS, data);
    if ((data & ~DROP_ORPHAN) != 0) fail($sformatf("after the core reset, DROPS %08h", data));
    reg_write_word(REG_DROPS, data);
    reg_write_word(REG_LUT, 32'h0123_4567);
    core_cycles(400);
    reg_expect(REG_LUT, 32'h0123_4567, "no replay of the held write");

    // Quiet core reset with the program queued on the link, released 7 cycles after instr_ready,
    // and a register access in the first register cycle after the reset
    note("resets: register access and link load right after a core reset");
    @(posedge clk_core);
    #(core_period_ns * 0.3);
    rst_core_n = 1'b0;
    clear_link();
    while (instr_ready !== 1'b0) @(posedge clk_core);
    for (int i = 0; i < program_words; i++) link_queue.push_back(case_program[i][38:0]);
    link_delay = 7;
    link_go = 1'b1;
    core_cycles(4);
    #(core_period_ns * 0.4);
    run_written = 1'b0;
    rst_core_n = 1'b1;
    reg_access(1'b0, REG_WINDOW, '0, data, acked);
    if (!acked || data !== 32'h1) fail($sformatf("read of WINDOW right after the core reset: ack %0d, data %08h", acked, data));
    wait_link_done(program_words, 0);
    link_delay = 0;
    configure_case();
    start_case(PIXELS_PREFILL);

    // Register-port reset with a write in flight, then a write in the first cycle after it
    note("resets: register-port reset in mid-traffic");
    while (egress_count < 2) @(posedge clk_core);
    fork
      reg_access(1'b1, REG_START, 32'h0000_0123, data, acked);
    join_none
    wait (reg_req);
    @(posedge clk_reg);
    #5.0;
    rst_reg_n = 1'b0;
    wait (!reg_busy);
    if (acked) fail("the write in flight at the register-port reset was acknowledged");
    repeat (3) @(posedge clk_reg);
    #4.0;
    rst_reg_n = 1'b1;
    reg_access(1'b1, REG_START, 32'h0000_0055, data, acked);
    if (!acked) fail("write of START right after the register-port reset got no reg_ack");
    reg_expect(REG_START, 32'h0000_0055, "START after the register-port reset");
    poll_case(400000, 1'b1);
    reg_expect(REG_START, 32'h0000_0055, "START at the end, no replay of the dropped write");
    for (int i = 0; i < config_count; i++) begin
      if (case_config[i][39:32] == REG_START) reg_write_word(REG_START, case_config[i][31:0]);
    end
    finish_case(1'b1);

    // Pixel reset alone: the line in progress is lost, later lines land aligned
    note("resets: pixel reset in mid-traffic");
    ready_mode = READY_RANDOM;
    reset_core(6);
    wait_instr_ready();
    reset_tags();
    start_tag_program(12);
    repeat (2) tag = push_clean_line(1'b1, 6);
    wait_tag(tag, 20000, "before the pixel reset");
    tag = new_tag(1'b0, 1'b0);
    entry = pixel_pushed;
    push_tag_line(tag, line_beats, 1'b1);
    wait_pixel_entry(entry + 5);
    fork
      reg_access(1'b0, REG_WINDOW, '0, data, acked);
    join_none
    reset_pixel(3);
    wait (!reg_busy);
    if (!acked || data !== 32'h1) fail($sformatf("read across the pixel reset: ack %0d, data %08h", acked, data));
    wait_pixels_sent();
    repeat (3) tag = push_clean_line(1'b1, 6);
    wait_tag(tag, 20000, "after the pixel reset");
    check_drops(DROP_ORPHAN, "pixel reset mid-line");

    // Pixel reset just after a line commits, and a line in the first cycle after the reset
    note("resets: pixel reset after a line commits");
    push_idle(40);
    wait_pixels_sent();
    tag = new_tag(1'b1, 1'b0);
    push_tag_line(tag, line_beats, 1'b1);
    wait_pixels_sent();
    @(posedge clk_pix);
    #1.3;
    rst_pix_n = 1'b0;
    repeat (3) @(posedge clk_pix);
    #1.7;
    rst_pix_n = 1'b1;
    tag = push_clean_line(1'b0, 6);
    repeat (3) tag = push_clean_line(1'b1, 6);
    wait_tag(tag, 20000, "after the second pixel reset");
    reg_read_word(REG_DROPS, data);
    if ((data & ~DROP_ORPHAN) != 0) fail($sformatf("after the second pixel reset, DROPS %08h", data));
    reg_write_word(REG_DROPS, data);
    drain_tag_program(400000, "resets");
    check_tags_done("resets");
  endtask

  // Back-to-back lines while stream_lines is set
  bit stream_lines = 1'b0;

  always @(posedge clk_pix) begin
    if (stream_lines && pixel_queue.size() < 20) void'(push_clean_line(1'b0, 0));
  end

  // Lines cut short by the next pixel_first, so each drops with EARLY
  function automatic void push_early_lines(input int count, input int max_beats);
    repeat (count) push_tag_line(new_tag(1'b0, 1'b0), random_range(1, max_beats), 1'b1);
  endfunction

  // Read DROPS while lines stream, so new drops may set it again at once after the clear
  task automatic expect_full_drops(input string what);
    logic [31:0] drops;
    reg_read_word(REG_DROPS, drops);
    if (drops !== DROP_FULL) fail($sformatf("%s: DROPS expected 1 (FULL), got %08h", what, drops));
    else note($sformatf("%s: DROPS 1", what));
    reg_write_word(REG_DROPS, drops);
  endtask

  task automatic pause_program();
    reg_write_word(REG_CTRL, 32'd0);
    core_cycles(100);
  endtask

  task automatic resume_program();
    run_written = 1'b1;
    reg_write_word(REG_CTRL, 32'd1);
  endtask

  // Wait until the program has output the sets of a number of further line bases
  task automatic expect_sets(input string what, input int bases, input int max_cycles);
    int target;
    int waited;
    int stalled;
    logic [31:0] status;
    logic [31:0] lines;
    target = tag_sets + bases * tag_outs;
    waited = 0;
    stalled = 0;
    while (tag_sets < target && waited < max_cycles) begin
      @(posedge clk_core);
      waited++;
      if (array_stall_out === 1'b1) stalled++;
    end
    reg_read_word(REG_STATUS, status);
    reg_read_word(REG_LINES, lines);
    if (tag_sets < target)
      fail($sformatf("%s: %0d of %0d line bases output within %0d cycles, array_stall_out 1 in %0d of them, STATUS %08h, LINES %0d",
                     what, bases - (target - tag_sets) / tag_outs, bases, max_cycles, stalled, status, lines[15:0]));
    else
      note($sformatf("%s: %0d line bases in %0d cycles, array_stall_out 1 in %0d of them, STATUS %08h, LINES %0d", what,
                     bases, waited, stalled, status, lines[15:0]));
  endtask

  // LINES counts every line opened up to the last kept one, and the program waits past the last of them
  task automatic check_numbering(input string what);
    logic [31:0] lines;
    logic [31:0] status;
    int expected;
    wait_pixels_sent();
    core_cycles(200);
    expected = expected_line_count();
    reg_read_word(REG_LINES, lines);
    reg_read_word(REG_STATUS, status);
    if (lines[15:0] !== 16'(expected))
      fail($sformatf("%s: LINES %0d, expected %0d, the lines opened up to the last kept one, skipped lines included", what,
                     lines[15:0], expected));
    else if (status[31:16] !== 16'(expected - 1))
      fail($sformatf("%s: STATUS %08h, expected line base %0d", what, status, expected - 1));
    else
      note($sformatf("%s: LINES %0d, %0d lines opened", what, expected, number_next));
  endtask

  // A program slower than back-to-back lines at WINDOW 8, then a pause and a halt with lines streaming
  task automatic test_overrun();
    logic [31:0] status;
    int waited;
    ready_mode = READY_RANDOM;
    reset_core(6);
    wait_instr_ready();
    reset_tags();
    set_window(8);
    load_tag_program(130, 70);
    reg_write_word(REG_START, 32'd0);
    tag_sets = 0;
    tag_beat = 0;
    tag_base = 0;
    tag_outs = 4;
    egress_mode = EGRESS_TAGS;
    resume_program();

    note("overrun: program paused at its first line wait for 5 us of back-to-back lines");
    pause_program();
    stream_lines = 1'b1;
    core_cycles(4000);
    reg_expect(REG_LINES, 32'd56, "overrun, paused: the window holds the line writer at line 56");
    expect_full_drops("overrun, paused");
    resume_program();
    expect_sets("overrun, after the pause", 30, 4000);

    note("overrun: 77 cycles a line against lines every 64 cycles");
    expect_sets("overrun, program slower than the lines", 40, 5000);
    expect_full_drops("overrun, program slower than the lines");

    note("overrun: halt with lines streaming");
    waited = 0;
    forever begin
      reg_read_word(REG_STATUS, status);
      if (status[1]) break;
      waited++;
      if (waited > 200) begin
        fail($sformatf("overrun: program did not halt, STATUS %08h", status));
        break;
      end
    end
    core_cycles(4000);
    expect_full_drops("overrun, halted");
    reg_write_word(REG_START, 32'd0);
    resume_program();
    expect_sets("overrun, after the restart", 30, 4000);
    stream_lines = 1'b0;
    drain_tag_program(100000, "overrun");
    reg_read_word(REG_DROPS, status);
    reg_write_word(REG_DROPS, status);
    check_tags_done("overrun");
  endtask

  // Dropped lines keep their numbers: EARLY and FULL drops in runs of 1, several and over 64
  task automatic test_dropped();
    int tag;
    note("dropped: vector case with EARLY lines, prefilled and streamed");
    ready_mode = READY_RANDOM;
    run_case("dropped_lines", PIXELS_PREFILL);
    pixel_gap_max = 20;
    run_case("dropped_lines", PIXELS_STREAM);
    pixel_gap_max = 0;
    reset_core(6);
    wait_instr_ready();
    reset_tags();
    start_tag_program(3000);
    repeat (2) tag = push_clean_line(1'b1, 6);
    wait_tag(tag, 20000, "dropped, clean lines");
    check_numbering("dropped, clean lines");

    note("dropped: one EARLY line, WINDOW 1");
    push_early_lines(1, 15);
    tag = push_clean_line(1'b1, 6);
    wait_tag(tag, 20000, "one EARLY line");
    check_drops(DROP_EARLY, "one EARLY line");
    check_numbering("one EARLY line");

    note("dropped: five EARLY lines in a row");
    push_early_lines(5, 15);
    repeat (2) tag = push_clean_line(1'b1, 6);
    wait_tag(tag, 20000, "five EARLY lines");
    check_drops(DROP_EARLY, "five EARLY lines");
    check_numbering("five EARLY lines");

    note("dropped: 70 EARLY lines in a row");
    push_early_lines(70, 3);
    repeat (2) tag = push_clean_line(1'b1, 6);
    wait_tag(tag, 40000, "70 EARLY lines");
    check_drops(DROP_EARLY, "70 EARLY lines");
    check_numbering("70 EARLY lines");

    note("dropped: 256 EARLY lines in a row");
    push_early_lines(256, 3);
    repeat (2) tag = push_clean_line(1'b1, 6);
    wait_tag(tag, 80000, "256 EARLY lines");
    check_drops(DROP_EARLY, "256 EARLY lines");
    check_numbering("256 EARLY lines");

    note("dropped: 300 EARLY lines in a row");
    push_early_lines(300, 3);
    repeat (2) tag = push_clean_line(1'b1, 6);
    wait_tag(tag, 80000, "300 EARLY lines");
    check_drops(DROP_EARLY, "300 EARLY lines");
    check_numbering("300 EARLY lines");

    note("dropped: EARLY lines at WINDOW 8");
    pause_program();
    set_window(8);
    resume_program();
    repeat (3) tag = push_clean_line(1'b1, 6);
    push_early_lines(1, 15);
    repeat (9) tag = push_clean_line(1'b1, 6);
    push_early_lines(2, 15);
    repeat (3) tag = push_clean_line(1'b1, 6);
    push_early_lines(1, 15);
    repeat (10) tag = push_clean_line(1'b1, 6);
    wait_tag(tag, 40000, "EARLY lines at WINDOW 8");
    check_drops(DROP_EARLY, "EARLY lines at WINDOW 8");
    check_numbering("EARLY lines at WINDOW 8");

    note("dropped: one FULL line while paused at WINDOW 60");
    pause_program();
    set_window(60);
    overflow_ingress("one FULL line", 13, 12, 1);
    set_window(1);
    resume_program();
    repeat (2) tag = push_clean_line(1'b1, 6);
    wait_tag(tag, 20000, "one FULL line");
    check_numbering("one FULL line");

    note("dropped: four FULL lines while paused at WINDOW 60");
    pause_program();
    set_window(60);
    overflow_ingress("four FULL lines", 16, 12, 4);
    set_window(1);
    resume_program();
    repeat (2) tag = push_clean_line(1'b1, 6);
    wait_tag(tag, 20000, "four FULL lines");
    check_numbering("four FULL lines");

    note("dropped: 70 FULL lines while paused at WINDOW 1");
    pause_program();
    overflow_ingress("70 FULL lines", 141, 71, 70);
    resume_program();
    repeat (2) tag = push_clean_line(1'b1, 6);
    wait_tag(tag, 40000, "70 FULL lines");
    check_numbering("70 FULL lines");
    check_drops(32'h0, "dropped, at the end");
    check_tags_done("dropped");
  endtask

  // Short resets while the request toggle is 1 after a write of RUN must not make that write again
  task automatic arm_run_write(input string what);
    int sets_before;
    int waited;
    if (toggle_accesses % 2 == 1) reg_read_word(REG_WINDOW, toggle_read);
    sets_before = egress_sets;
    egress_mode = EGRESS_COUNT;
    resume_program();
    waited = 0;
    while (egress_sets < sets_before + 1 && waited < 2000) begin
      @(posedge clk_core);
      waited++;
    end
    if (egress_sets == sets_before) fail($sformatf("%s: the program did not run after RUN was written", what));
    if (toggle_accesses % 2 != 1) fail($sformatf("testbench: %0d accesses since the reset", toggle_accesses));
  endtask

  task automatic expect_no_replay(input string what, input logic [31:0] start);
    int acks_before;
    logic [31:0] data;
    logic [31:0] lut;
    core_cycles(800);
    acks_before = reg_acks;
    reg_read_word(REG_CTRL, data);
    if (reg_acks != acks_before + 1)
      fail($sformatf("%s: %0d reg_ack pulses for the first access after the reset", what, reg_acks - acks_before));
    if (data !== 32'h0) fail($sformatf("%s: CTRL %08h, the write of RUN was made again", what, data));
    reg_read_word(REG_STATUS, data);
    if (data !== 32'hffff_0002) fail($sformatf("%s: STATUS %08h, expected ffff0002", what, data));
    reg_read_word(REG_START, data);
    if (data !== start) fail($sformatf("%s: START %08h, expected %08h", what, data, start));
    lut = 32'(random_range(0, 32'h7fff_ffff));
    reg_write_word(REG_LUT, lut);
    reg_read_word(REG_LUT, data);
    if (data !== lut) fail($sformatf("%s: LUT %08h after a write of %08h", what, data, lut));
    if (reg_acks != acks_before + 5) fail($sformatf("%s: %0d reg_ack pulses for 5 accesses", what, reg_acks - acks_before));
    if (array_stall_out !== 1'b1) fail($sformatf("%s: array_stall_out fell", what));
    note($sformatf("%s: no replay, one reg_ack per access", what));
  endtask

  task automatic test_short_resets();
    real offsets [6];
    offsets = '{0.2, 0.9, 2.6, 6.1, 11.3, 17.7};
    ready_mode = READY_ALWAYS;
    reset_core(6);
    wait_instr_ready();

    // An endless loop of sets at 0, and at 64 one set and HALT
    reg_write_word(REG_LOAD, 32'd0);
    link_queue.push_back(loop_word(0, 2, 65535));
    link_queue.push_back(operation(OP_OUT, 0, 0, SOURCE_IMM, 0, 0, 0, 0, 8'h5a));
    link_queue.push_back(count_word(CONTROL_NOPS, 99));
    link_queue.push_back(control(CONTROL_HALT, '0));
    link_go = 1'b1;
    wait_link_done(4, 0);
    reg_write_word(REG_LOAD, 32'd64);
    link_queue.push_back(operation(OP_OUT, 0, 0, SOURCE_IMM, 0, 0, 0, 0, 8'ha5));
    link_queue.push_back(control(CONTROL_HALT, '0));
    link_go = 1'b1;
    wait_link_done(2, 64);

    foreach (offsets[i]) begin
      note($sformatf("short resets: rst_core_n low for 8 core cycles, %0.1f ns after a clk_reg edge", offsets[i]));
      reset_core(6);
      wait_instr_ready();
      toggle_accesses = 0;
      reg_write_word(REG_START, 32'd0);
      arm_run_write("short core reset");
      core_cycles(200);
      @(posedge clk_reg);
      #(offsets[i]);
      rst_core_n = 1'b0;
      clear_link();
      #(core_period_ns * 8.0);
      run_written = 1'b0;
      egress_set_beat = 0;
      rst_core_n = 1'b1;
      egress_mode = EGRESS_NONE;
      toggle_accesses = 0;
      wait_instr_ready();
      expect_no_replay($sformatf("short core reset at %0.1f ns", offsets[i]), 32'h0);

      note($sformatf("short resets: rst_reg_n low for 12 ns, %0.1f ns after a clk_reg edge", offsets[i]));
      reg_write_word(REG_START, 32'd64);
      arm_run_write("short register-port reset");
      core_cycles(100);
      run_written = 1'b0;
      if (array_stall_out !== 1'b1) fail("short resets: the program at 64 did not halt");
      egress_mode = EGRESS_NONE;
      @(posedge clk_reg);
      #(offsets[i]);
      rst_reg_n = 1'b0;
      #12.0;
      rst_reg_n = 1'b1;
      toggle_accesses = 0;
      expect_no_replay($sformatf("short register-port reset at %0.1f ns", offsets[i]), 32'd64);
    end
  endtask

  // Every PE register and ACC read 0 after a core reset, whatever the program before it left there
  task automatic test_register_reset();
    int words;
    logic [31:0] status;
    note("register reset: registers and ACC written, a core reset, then every register output");
    ready_mode = READY_ALWAYS;
    reset_core(6);
    wait_instr_ready();
    exchange_west_in = '0;
    exchange_east_in = '0;
    reset_tags();

    // R0 to R3, X, WR and W to 5a to 60, and ACC to 33 x 5b, then HALT
    reg_write_word(REG_LOAD, 32'd0);
    for (int d = 0; d < 7; d++) link_queue.push_back(shift_operation(OP_MOV, d, SOURCE_IMM, 0, 0, 0, 0, 0, 8'h5a + d));
    link_queue.push_back(shift_operation(OP_MUL, 0, SOURCE_IMM, 1, 0, 0, 0, 0, 8'h33));
    link_queue.push_back(count_word(CONTROL_NOPS, 2));
    link_queue.push_back(control(CONTROL_HALT, '0));
    words = link_queue.size();
    link_go = 1'b1;
    wait_link_done(words, 0);
    reg_write_word(REG_START, 32'd0);
    egress_mode = EGRESS_NONE;
    resume_program();
    core_cycles(200);
    reg_read_word(REG_STATUS, status);
    if (!status[1]) fail($sformatf("register reset: the first program did not halt, STATUS %08h", status));

    // A core reset, then output every register and ACC's low byte
    reset_core(6);
    wait_instr_ready();
    for (int i = 0; i < EGRESS_MAX; i++) expected_egress[i] = {1'b1, 148'h0};
    expected_beats = 0;
    reg_write_word(REG_LOAD, 32'd64);
    foreach (register_sources[r]) begin
      link_queue.push_back(operation(OP_OUT, 0, 0, register_sources[r], 0, 0, 0, 0, 0));
      expect_set('1, 16'hffff, {64{8'h00}});
    end
    link_queue.push_back(shift_operation(OP_RDACC, 0, 0, 0, 0, 0, 0, 0, 0));
    link_queue.push_back(operation(OP_OUT, 0, 0, SOURCE_R0, 0, 0, 0, 0, 0));
    expect_set('1, 16'hffff, {64{8'h00}});
    link_queue.push_back(control(CONTROL_HALT, '0));
    words = link_queue.size();
    link_go = 1'b1;
    wait_link_done(words, 64);
    reg_write_word(REG_START, 32'd64);
    case_name = "register reset";
    pixel_lines = 0;
    case_lines_pushed = 0;
    start_case(PIXELS_STREAM);
    poll_case(100000, 1'b0);
    finish_case(1'b0);
  endtask

  // A restart takes as long whatever word a halted program left behind its HALT
  // The fetch queue is empty at a start while its head register still holds
  // the word fetched after the HALT. A WAIT left there must not be taken for a
  // line wait, which would hold the start back while no line is complete.
  task automatic restart_latency(input logic [31:0] start, input string what, output longint latency);
    longint begin_cycle;
    int sets_before;
    int waited;
    logic [31:0] status;
    reg_write_word(REG_START, start);
    egress_mode = EGRESS_COUNT;
    sets_before = egress_sets;
    @(posedge clk_reg);
    begin_cycle = cycle;
    resume_program();
    waited = 0;
    while (egress_sets < sets_before + 1 && waited < 2000) begin
      @(posedge clk_core);
      waited++;
    end
    latency = -1;
    if (egress_sets == sets_before) fail($sformatf("%s: no set within 2000 cycles of RUN", what));
    else latency = header_cycles[header_cycles.size() - 1] - begin_cycle;
    core_cycles(100);
    reg_read_word(REG_STATUS, status);
    if (!status[1]) fail($sformatf("%s: the program did not halt, STATUS %08h", what, status));
    note($sformatf("%s: first header %0d core cycles after the clk_reg edge of the RUN write", what, latency));
  endtask

  task automatic test_restart();
    longint after_operation;
    longint after_wait;
    ready_mode = READY_ALWAYS;
    reset_core(6);
    wait_instr_ready();
    header_cycles.delete();

    // At 0 one set and HALT with two WAITs behind it, at 64 one set and HALT with operations behind it
    reg_write_word(REG_LOAD, 32'd0);
    link_queue.push_back(operation(OP_OUT, 0, 0, SOURCE_IMM, 0, 0, 0, 0, 8'h11));
    link_queue.push_back(control(CONTROL_HALT, '0));
    link_queue.push_back(control(CONTROL_WAIT, '0));
    link_queue.push_back(control(CONTROL_WAIT, '0));
    link_go = 1'b1;
    wait_link_done(4, 0);
    reg_write_word(REG_LOAD, 32'd64);
    link_queue.push_back(operation(OP_OUT, 0, 0, SOURCE_IMM, 0, 0, 0, 0, 8'h22));
    link_queue.push_back(control(CONTROL_HALT, '0));
    link_queue.push_back(operation(OP_OUT, 0, 0, SOURCE_IMM, 0, 0, 0, 0, 8'h33));
    link_queue.push_back(operation(OP_OUT, 0, 0, SOURCE_IMM, 0, 0, 0, 0, 8'h33));
    link_go = 1'b1;
    wait_link_done(4, 64);

    // No line is complete, so a line wait would hold the program
    restart_latency(32'd64, "restart, first run at 64", after_operation);
    restart_latency(32'd64, "restart at 64 after a HALT with operations behind it", after_operation);
    restart_latency(32'd0, "restart, run at 0", after_wait);
    restart_latency(32'd64, "restart at 64 after a HALT with WAITs behind it", after_wait);
    if (after_wait != after_operation)
      fail($sformatf("restart: %0d cycles to the first set after a HALT with WAITs behind it, %0d after one with operations",
                     after_wait, after_operation));
  endtask

  // Sequence
  initial begin
    int watchdog_us;
    string case_folder;
    int pixel_mode;
    int ready;
    int gap;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    main_random = xorshift(32'h9e37_79b9 ^ 32'(seed));
    stall_random = xorshift(32'h7f4a_7c15 ^ 32'(seed * 3));
    ready_random = xorshift(32'h85eb_ca6b ^ 32'(seed * 5));
    pe_count = 64;
    beat_bytes = 16;
    line_beats = 16;
    line_count = 8;
    burst_count = 3;
    burst_words = 32;
    value_bits = 24;
    watchdog_us = 400;
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    note($sformatf("test %s, seed %0d, core period %0.3f ns", test_name, seed, core_period_ns));
    fork
      begin
        #(watchdog_us * 1000.0);
        $display("ERROR: watchdog after %0d us in test %s", watchdog_us, test_name);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    reset_all();

    // +test may list several tests, split by commas, which run in turn from a
    // reset of all domains; the bench runs no more than 12 times in all.
    tests = {};
    begin
      string part;
      part = "";
      foreach (test_name[i]) begin
        if (test_name[i] == ",") begin
          tests.push_back(part);
          part = "";
        end else part = {part, string'(test_name[i])};
      end
      tests.push_back(part);
    end
    foreach (tests[t]) begin
      string test;
      test = tests[t];
      if (t > 0) begin
        note($sformatf("test %s, seed %0d", test, seed));
        reset_all();
      end

      // Run each test in a process of its own. Verilator makes one C++ function of
      // each process, and g++ took minutes over one that held every test.
      if (vector_run(test, case_folder, pixel_mode, ready, gap)) begin
        fork test_vectors(case_folder, pixel_mode, ready, gap); join
        if (test == "workload") report_workload();
      end else begin
        case (test)
          "stalls": fork test_stalls(); join
          "backpressure": fork test_backpressure(); join
          "ingress_errors": fork test_ingress_errors(); join
          "resets": fork test_resets(); join
          "overrun": fork test_overrun(); join
          "dropped": fork test_dropped(); join
          "short_resets": fork test_short_resets(); join
          "restart": fork test_restart(); join
          "register_reset": fork test_register_reset(); join
          default: fail({"unknown test ", test});
        endcase
      end

      // Generated saturation program, and register fields that change after the take
      if (test == "ops" || test == "stalls") fork test_saturation(); join
      if (test == "ops") fork test_register_fields(); join
    end

    core_cycles(20);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
