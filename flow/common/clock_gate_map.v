// ============================================================================
// clock_gate_map.v    Maps the clock-gate wrapper to one ICG cell
// ============================================================================
(* techmap_celltype = "wge_clock_gate" *)
module wge_clock_gate_map (
  input  clk_in,
  input  enable,
  input  test_enable,
  output clk_out
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk_in),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (clk_out)
  );

endmodule
