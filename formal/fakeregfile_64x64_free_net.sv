// ============================================================================
// fakeregfile_64x64_free_net.sv    Stream register file with free read data
// ============================================================================
// The read data is an undriven net, so the proof takes it as a free input
// in every cycle, and every use of it sees the same value. An undriven
// variable port would elaborate as constant x instead, and a property or
// constraint on the read data would then fold to x and lose its meaning.
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output wire  [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);
endmodule
