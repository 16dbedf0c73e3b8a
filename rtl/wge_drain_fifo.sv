// ============================================================================
// wge_drain_fifo.sv    Drain words of one lane awaiting a full beat
// ============================================================================
module wge_drain_fifo #(
  parameter int DEPTH       = 14,
  // Highest fill that keeps ready high: DEPTH less the lane's eight words in
  // flight and the word that lands on the edge where ready falls.
  parameter int READY_LIMIT = DEPTH - 9
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     active,
  input  logic                     in_valid,
  input  logic [31:0]              in_data,
  output logic                     in_ready,
  input  logic                     pop,
  input  logic [$clog2(DEPTH)-1:0] read_pointer_next,
  input  logic [DEPTH-1:0]         read_select,
  output logic                     out_valid,
  output logic [31:0]              out_data
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS   = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][31:0]  words;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic [COUNT_BITS-1:0]   count_next;

  assign count_next = count + COUNT_BITS'(in_valid) - COUNT_BITS'(pop);

  // The read pointer is shared by every lane's queue, since all active lanes
  // pop together. An inactive lane's queue stays empty and follows it, so it
  // lines up when the lane mask changes.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      count         <= '0;
      in_ready      <= 1'b0;
    end else begin
      if (!active) begin
        write_pointer <= read_pointer_next;
      end else if (in_valid) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      count    <= count_next;
      in_ready <= count_next <= COUNT_BITS'(READY_LIMIT);
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      words[write_pointer] <= in_data;
    end
  end

  // a lane that sends more than eight words after ready falls overruns the queue
  always @(posedge clk) begin
    assert (rst || !(in_valid && !pop && (count == COUNT_BITS'(DEPTH))));
  end

  // head word, selected by the decoded read pointer; zero while inactive
  always_comb begin
    out_data = 32'd0;
    for (int i = 0; i < DEPTH; i++) begin
      out_data = out_data | (words[i] & {32{read_select[i] && active}});
    end
  end

  assign out_valid = count != '0;

endmodule
