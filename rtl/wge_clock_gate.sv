// ============================================================================
// wge_clock_gate.sv    Latch-based clock gate with test enable
// ============================================================================
module wge_clock_gate (
  input  logic clk_in,
  input  logic enable,
  input  logic test_enable,
  output logic clk_out
);

  logic enable_latched;

  // Synthesis replaces this module by one integrated clock-gate cell, so that
  // the generated clock on its output has a fixed pin to hang from.
  always_latch begin
    if (!clk_in) begin
      enable_latched = enable | test_enable;
    end
  end

  assign clk_out = clk_in & enable_latched;

endmodule
