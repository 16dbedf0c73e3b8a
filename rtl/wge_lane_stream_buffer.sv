// ============================================================================
// wge_lane_stream_buffer.sv    Circular word buffer with almost-full ready
// ============================================================================
module wge_lane_stream_buffer (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic [6:0]  free_pointer,
  input  logic        rd_en,
  input  logic [5:0]  rd_addr,
  output logic [63:0] rd_data,
  output logic [6:0]  write_pointer,
  output logic        ready_next,
  output logic        holding
);

  localparam int DEPTH        = 64;
  // Words a sender may still deliver after it sees ready low
  localparam int SENDER_SLACK = 8;
  // One word in the input register and one on the port when ready is sampled
  localparam int EDGE_WORDS   = 2;

  // The input register drives the write port directly
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 7'd0;
    end else if (in_valid) begin
      write_pointer <= write_pointer + 7'd1;
    end
  end

  wge_stream_ram u_ram (
    .clk     (clk),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data),
    .wr_en   (in_valid),
    .wr_addr (write_pointer[5:0]),
    .wr_data (in_data)
  );

  // occupancy, counting the word in the input register
  logic [6:0] stored;
  logic [6:0] used;

  assign stored     = write_pointer - free_pointer;
  assign used       = stored + {6'd0, in_valid};
  assign ready_next = used <= 7'(DEPTH - SENDER_SLACK - EDGE_WORDS);
  assign holding    = used != 7'd0;

endmodule
