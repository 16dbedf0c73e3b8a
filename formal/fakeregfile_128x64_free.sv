// ============================================================================
// fakeregfile_128x64_free.sv    Bank register file with unconstrained read data
// ============================================================================
// The read data is undriven, so the proof takes it as a free input in every
// cycle. A property proved with it holds for every bank content.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);
endmodule
