// ============================================================================
// fakeregfile_64x64_headers.sv    Stream register file keeping header fields only
// ============================================================================
// Only the bitmap (bits 31:0) and the counts (bits 51:40) are stored and
// read back. The other read data bits are an undriven net, so the proof
// takes them as free inputs in every cycle, which only adds behaviour.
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

  // counts in 43:32, bitmap in 31:0
  logic [43:0] mem [64];
  logic [43:0] fields_out;
  logic [43:0] fields_in;
  logic [43:0] fields_mask;

  assign fields_in   = {wdata_in[51:40], wdata_in[31:0]};
  assign fields_mask = {wmask_in[51:40], wmask_in[31:0]};

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      fields_out <= mem[raddr_in];
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~fields_mask) | (fields_in & fields_mask);
    end
  end

  assign rdata_out[51:40] = fields_out[43:32];
  assign rdata_out[31:0]  = fields_out[31:0];

endmodule
