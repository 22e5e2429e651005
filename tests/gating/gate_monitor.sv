// Counts, for every gb_clock_gate of the design, the rising clock edges at which the gate
// is closed (enable low with test_enable low) and open, and prints both counts at the end
// of the run. Edges with an unknown enable are counted apart. Bound into the RTL beside the
// locked testbench, which it does not touch.
module gb_gate_monitor (
  input logic clk,
  input logic enable,
  input logic test_enable
);

  longint unsigned open_edges = 0;
  longint unsigned closed_edges = 0;
  longint unsigned unknown_edges = 0;

  always @(posedge clk) begin
    if ($isunknown({enable, test_enable}))
      unknown_edges++;
    else if (enable | test_enable)
      open_edges++;
    else
      closed_edges++;
  end

  final
    $display("GATE %m open %0d closed %0d unknown %0d", open_edges, closed_edges, unknown_edges);

endmodule

bind gb_clock_gate gb_gate_monitor u_gate_monitor (
  .clk         (clk),
  .enable      (enable),
  .test_enable (test_enable)
);
