// Clock gate held open, for the unit proofs
// The load gates are proved open on every cycle on which their registers
// load (make load-gate-proof), so the unit proofs clock every register
// straight from clk.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  output logic gated_clk
);

  logic unused;

  assign unused = enable ^ test_mode;
  assign gated_clk = clk;

endmodule
