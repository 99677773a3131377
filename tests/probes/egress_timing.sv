// Egress timing probe
// Bound into the top under the testbench, it prints when each capture set
// reaches the packer, when its header is offered and when its set returns,
// counted in core cycles from the set's operation in the decoder register,
// and the egress beats in the first 2,000 cycles after the first beat. It
// judges nothing: the testbench checks the beats against the reference model.
`timescale 1ns / 1ps

module egress_timing (
    input wire       clk_core,
    input wire       out_issue,
    input wire [3:0] capture_valid,
    input wire       egress_valid,
    input wire       egress_ready,
    input wire       egress_last,
    input wire       set_free
);

  localparam int WINDOW = 2000;
  localparam int SHOWN = 4;

  longint cycle = 0;
  longint issue_cycle[$];
  longint arrive_cycle[$];
  longint header_cycle[$];
  int captures = 0;
  int headers = 0;
  int returns = 0;
  bit in_set = 1'b0;
  longint first_beat = -1;
  int window_beats = 0;
  int window_sets = 0;

  always @(posedge clk_core) begin
    cycle++;
    if (out_issue) issue_cycle.push_back(cycle);
    if (capture_valid == 4'hF) begin
      arrive_cycle.push_back(cycle);
      if (captures < SHOWN)
        $display("egress probe: set %0d reaches the packer %0d cycles after its decoder register",
                 captures, cycle - issue_cycle[captures]);
      captures++;
    end
    if (egress_valid && !in_set) begin
      in_set = 1'b1;
      header_cycle.push_back(cycle);
      if (headers < SHOWN)
        $display("egress probe: set %0d header offered %0d cycles after it reaches the packer",
                 headers, cycle - arrive_cycle[headers]);
      headers++;
    end
    if (egress_valid && egress_ready) begin
      if (first_beat < 0) first_beat = cycle;
      if (cycle < first_beat + WINDOW) begin
        window_beats++;
        if (egress_last) window_sets++;
      end
      if (egress_last) in_set = 1'b0;
    end
    if (set_free) begin
      if (returns < SHOWN)
        $display("egress probe: set %0d returns %0d cycles after it reaches the packer",
                 returns, cycle - arrive_cycle[returns]);
      returns++;
    end
  end

  final begin
    if (first_beat >= 0 && cycle >= first_beat + WINDOW)
      $display("egress probe: %0d beats in %0d sets in the %0d cycles after the first beat",
               window_beats, window_sets, WINDOW);
    else
      $display("egress probe: the run ended before %0d cycles of egress", WINDOW);
  end

endmodule

bind vision_array egress_timing u_egress_timing (.*);
