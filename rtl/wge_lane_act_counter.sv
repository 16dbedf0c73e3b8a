// ============================================================================
// wge_lane_act_counter.sv    Adds nonzero counts to activation headers
// ============================================================================
module wge_lane_act_counter (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  output logic [63:0] out_data
);

  // The counts go into bits that a header leaves zero, so that the loader
  // finds the next header's address without decoding the bitmap.
  localparam int COUNT_LSB = 40;
  localparam int WORDS_LSB = 48;

  // words of the current vector still to come
  logic [3:0] data_left;
  logic       is_header;

  assign is_header = data_left == 4'd0;

  // nonzeros per nibble, then a balanced sum
  logic [7:0][2:0] nibble_count;
  logic [5:0]      count;
  logic [3:0]      words;

  always_comb begin
    for (int nibble = 0; nibble < 8; nibble++) begin
      nibble_count[nibble] = ({2'd0, in_data[4 * nibble]} + {2'd0, in_data[4 * nibble + 1]})
                           + ({2'd0, in_data[4 * nibble + 2]} + {2'd0, in_data[4 * nibble + 3]});
    end
  end

  assign count = (({3'd0, nibble_count[0]} + {3'd0, nibble_count[1]})
                + ({3'd0, nibble_count[2]} + {3'd0, nibble_count[3]}))
               + (({3'd0, nibble_count[4]} + {3'd0, nibble_count[5]})
                + ({3'd0, nibble_count[6]} + {3'd0, nibble_count[7]}));
  assign words = 4'((count + 6'd3) >> 2);

  // End words carry no bitmap, so their counts are zero
  always_ff @(posedge clk) begin
    if (rst) begin
      data_left <= 4'd0;
    end else if (in_valid) begin
      data_left <= is_header ? words : data_left - 4'd1;
    end
  end

  always_comb begin
    out_data = in_data;
    if (is_header) begin
      out_data[COUNT_LSB +: 6] = count;
      out_data[WORDS_LSB +: 4] = words;
    end
  end

endmodule
