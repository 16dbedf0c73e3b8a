// ============================================================================
// wge_sensor_pkg.sv    Converter settings that a testbench sets
// ============================================================================
package wge_sensor_pkg;

  // Conversion time from the falling edge of CLK to DONE, in ns. The
  // specification bounds it at 14 ns; a larger value models a late converter.
  real done_delay_ns = 10.0;

  // Codes the converter returns for the thermal (SEL = 0) and supply inputs
  logic [7:0] thermal_code = 8'h20;
  logic [7:0] supply_code  = 8'hF0;

  // Conversions started with EN high, for a testbench to count
  int unsigned conversions;

endpackage
