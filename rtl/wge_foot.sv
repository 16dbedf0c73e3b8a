// ============================================================================
// wge_foot.sv    Port registers at the foot of one lane
// ============================================================================
module wge_foot (
  input  logic        clk,
  input  logic        rst,

  // stream words from the hub
  input  logic        act_send,
  input  logic [63:0] act_word,
  input  logic        grd_send,
  input  logic [63:0] grd_word,

  // lane ports
  output logic        lane_rst_n,
  output logic        act_valid,
  output logic [63:0] act_data,
  input  logic        act_ready,
  output logic        grd_valid,
  output logic [63:0] grd_data,
  input  logic        grd_ready,
  input  logic        lane_busy,

  // lane state back to the hub
  output logic        act_ready_seen,
  output logic        grd_ready_seen,
  output logic        lane_busy_seen
);

  // reset pipeline and lane outputs
  always_ff @(posedge clk) begin
    lane_rst_n     <= !rst;
    act_ready_seen <= act_ready;
    grd_ready_seen <= grd_ready;
    lane_busy_seen <= lane_busy;
  end

  // stream words
  always_ff @(posedge clk) begin
    if (rst) begin
      act_valid <= 1'b0;
      grd_valid <= 1'b0;
    end else begin
      act_valid <= act_send;
      grd_valid <= grd_send;
    end
  end

  always_ff @(posedge clk) begin
    if (act_send) begin
      act_data <= act_word;
    end
    if (grd_send) begin
      grd_data <= grd_word;
    end
  end

endmodule
