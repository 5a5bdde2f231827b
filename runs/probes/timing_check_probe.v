// Does the simulator evaluate timing checks? One flop with a 1.0 ns $setup and a 0.5 ns $hold
// on its data, whose data changes 0.1 ns before the clock. A simulator that evaluates the checks
// toggles the notifier from 0 to 1 (read at the end, so that a two-state simulator can report it
// too) and the flop captures x; one that does not leaves the notifier at 0 and captures 1. Used for the
// pending row skew_sdf_checks (tool: Icarus Verilog evaluates no timing check).
//   iverilog -gspecify -o probe.vvp runs/probes/timing_check_probe.v && vvp probe.vvp
//   and with Verilator: --binary --timing -Wno-fatal --top-module tb, then run obj_dir/Vtb
// With -DPROBE_SELF_TEST the bench sets the notifier itself, so the report must read "evaluated".
`timescale 1ns/1ps
module flop (input d, input clk, output reg q);
  reg notifier = 1'b0;
  always @(posedge clk or notifier)
    if (notifier !== 1'b0) q <= 1'bx;
    else q <= d;
  specify
    (posedge clk => (q +: d)) = (0.2, 0.2);
    $setup(d, posedge clk, 1.0, notifier);
    $hold(posedge clk, d, 0.5, notifier);
  endspecify
endmodule

module tb;
  reg d = 1'b0, clk = 1'b0;
  wire q;
  flop u_flop (.d(d), .clk(clk), .q(q));
  initial begin
    #10 d = 1'b1;
`ifdef PROBE_SELF_TEST
    u_flop.notifier = 1'b1;
`endif
    #0.1 clk = 1'b1;
    #5;
    if (u_flop.notifier !== 1'b0) $display("PROBE: timing check evaluated (notifier %b, q = %b)", u_flop.notifier, q);
    else $display("PROBE: no timing check evaluated (notifier 0, q = %b)", q);
    $finish;
  end
endmodule
