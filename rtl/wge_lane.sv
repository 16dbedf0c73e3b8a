// ============================================================================
// wge_lane.sv    Accumulation lane holding one 32x32 FP32 tile
// ============================================================================
module wge_lane #(
  parameter int PRODUCTS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        act_valid,
  output logic        act_ready,
  input  logic [63:0] act_data,
  input  logic        grd_valid,
  output logic        grd_ready,
  input  logic [63:0] grd_data,
  output logic        ldr_valid,
  input  logic        ldr_ready,
  output logic [31:0] ldr_data,
  input  logic [5:0]  cfg_rows,
  input  logic [5:0]  cfg_cols,
  output logic        lane_busy,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // Scan chains are stitched by the flow
  assign scan_out = 4'd0;

  // ==========================================================================
  // Input registers
  // ==========================================================================
  logic        rst_n_q;
  logic        rst;
  logic        act_valid_q;
  logic [63:0] act_data_q;
  logic        grd_valid_q;
  logic [63:0] grd_data_q;
  logic        ldr_ready_q;
  logic [5:0]  cfg_rows_q;
  logic [5:0]  cfg_cols_q;

  always_ff @(posedge clk) begin
    rst_n_q    <= rst_n;
    cfg_rows_q <= cfg_rows;
    cfg_cols_q <= cfg_cols;
  end

  assign rst = !rst_n_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      act_valid_q <= 1'b0;
      grd_valid_q <= 1'b0;
      ldr_ready_q <= 1'b0;
    end else begin
      act_valid_q <= act_valid;
      grd_valid_q <= grd_valid;
      ldr_ready_q <= ldr_ready;
    end
  end

  // The data registers load every cycle. With the port's valid as their
  // load enable, synthesis gates their clock with it, and the port would
  // then end in a clock gate's enable instead of a register.
  always_ff @(posedge clk) begin
    act_data_q <= act_data;
    grd_data_q <= grd_data;
  end

  // ==========================================================================
  // Stream buffers
  // ==========================================================================
  logic [63:0] act_counted;

  wge_lane_act_counter u_act_counter (
    .clk      (clk),
    .rst      (rst),
    .in_valid (act_valid_q),
    .in_data  (act_data_q),
    .out_data (act_counted)
  );

  logic [6:0]  act_write_pointer;
  logic [6:0]  act_free_pointer;
  logic        act_rd_en;
  logic [5:0]  act_rd_addr;
  logic [63:0] act_rd_data;
  logic        act_ready_next;
  logic        act_holding;

  wge_lane_stream_buffer u_act_buffer (
    .clk           (clk),
    .rst           (rst),
    .in_valid      (act_valid_q),
    .in_data       (act_counted),
    .free_pointer  (act_free_pointer),
    .rd_en         (act_rd_en),
    .rd_addr       (act_rd_addr),
    .rd_data       (act_rd_data),
    .write_pointer (act_write_pointer),
    .ready_next    (act_ready_next),
    .holding       (act_holding)
  );

  logic [6:0]  grd_write_pointer;
  logic [6:0]  grd_read_pointer;
  logic        grd_rd_en;
  logic [5:0]  grd_rd_addr;
  logic [63:0] grd_rd_data;
  logic        grd_ready_next;
  logic        grd_holding;

  wge_lane_stream_buffer u_grd_buffer (
    .clk           (clk),
    .rst           (rst),
    .in_valid      (grd_valid_q),
    .in_data       (grd_data_q),
    .free_pointer  (grd_read_pointer),
    .rd_en         (grd_rd_en),
    .rd_addr       (grd_rd_addr),
    .rd_data       (grd_rd_data),
    .write_pointer (grd_write_pointer),
    .ready_next    (grd_ready_next),
    .holding       (grd_holding)
  );

  // ==========================================================================
  // Activation tokens
  // ==========================================================================
  logic                 window_rd_en;
  logic [5:0]           window_rd_addr;
  logic                 take;
  logic                 retire;
  logic                 next_ready;
  logic                 next_end;
  logic [5:0]           next_count;
  logic [3:0]           next_words;
  logic [5:0]           next_base;
  logic [1:0][3:0][4:0] next_positions;
  logic [1:0][3:0][4:0] current_positions;
  logic [1:0][63:0]     current_data;
  logic [2:0]           refill_index;
  logic [3:0][4:0]      refill_positions;

  wge_lane_act_loader u_act_loader (
    .clk               (clk),
    .rst               (rst),
    .write_pointer     (act_write_pointer),
    .free_pointer      (act_free_pointer),
    .ram_rd_en         (act_rd_en),
    .ram_rd_addr       (act_rd_addr),
    .ram_rd_data       (act_rd_data),
    .window_rd_en      (window_rd_en),
    .window_rd_addr    (window_rd_addr),
    .take              (take),
    .retire            (retire),
    .next_ready        (next_ready),
    .next_end          (next_end),
    .next_count        (next_count),
    .next_words        (next_words),
    .next_base         (next_base),
    .next_positions    (next_positions),
    .current_positions (current_positions),
    .current_data      (current_data),
    .refill_index      (refill_index),
    .refill_positions  (refill_positions)
  );

  // ==========================================================================
  // Gradient rows
  // ==========================================================================
  logic        row_valid;
  logic        row_empty;
  logic        row_end;
  logic [4:0]  row_index;
  logic [15:0] row_value;
  logic        row_last;
  logic        row_pop;
  logic        grd_parser_busy;

  wge_lane_grd_parser u_grd_parser (
    .clk           (clk),
    .rst           (rst),
    .write_pointer (grd_write_pointer),
    .read_pointer  (grd_read_pointer),
    .ram_rd_en     (grd_rd_en),
    .ram_rd_addr   (grd_rd_addr),
    .ram_rd_data   (grd_rd_data),
    .row_valid     (row_valid),
    .row_empty     (row_empty),
    .row_end       (row_end),
    .row_index     (row_index),
    .row_value     (row_value),
    .row_last      (row_last),
    .row_pop       (row_pop),
    .busy          (grd_parser_busy)
  );

  // ==========================================================================
  // Matcher (F), issue registers and operand select (M1)
  // ==========================================================================
  logic                          clearing;
  logic [2:0][PRODUCTS-1:0]      flight_valid;
  logic [2:0][4:0]               flight_row;
  logic [2:0][PRODUCTS-1:0][4:0] flight_col;
  logic                          pipeline_empty;
  logic                          drain_start;
  logic                          drain_done;
  logic                          matcher_busy;
  logic [PRODUCTS-1:0]           issue_valid;
  logic [4:0]                    issue_row;
  logic [PRODUCTS-1:0][4:0]      issue_col;
  logic [15:0]                   issue_gradient;
  logic [PRODUCTS-1:0][15:0]     issue_activation;

  wge_lane_matcher #(
    .PRODUCTS (PRODUCTS)
  ) u_matcher (
    .clk               (clk),
    .rst               (rst),
    .clearing          (clearing),
    .next_ready        (next_ready),
    .next_end          (next_end),
    .next_count        (next_count),
    .next_words        (next_words),
    .next_base         (next_base),
    .next_positions    (next_positions),
    .current_positions (current_positions),
    .current_data      (current_data),
    .refill_index      (refill_index),
    .refill_positions  (refill_positions),
    .take              (take),
    .retire            (retire),
    .window_rd_en      (window_rd_en),
    .window_rd_addr    (window_rd_addr),
    .act_rd_data       (act_rd_data),
    .row_valid         (row_valid),
    .row_empty         (row_empty),
    .row_end           (row_end),
    .row_index         (row_index),
    .row_value         (row_value),
    .row_last          (row_last),
    .row_pop           (row_pop),
    .flight_valid      (flight_valid),
    .flight_row        (flight_row),
    .flight_col        (flight_col),
    .pipeline_empty    (pipeline_empty),
    .drain_start       (drain_start),
    .drain_done        (drain_done),
    .busy              (matcher_busy),
    .issue_valid       (issue_valid),
    .issue_row         (issue_row),
    .issue_col         (issue_col),
    .issue_gradient    (issue_gradient),
    .issue_activation  (issue_activation)
  );

  // ==========================================================================
  // Product slots: multiply (M1, M2), accumulate (A1..A3)
  // ==========================================================================
  logic [PRODUCTS-1:0]       m2_valid;
  logic [PRODUCTS-1:0]       a1_valid;
  logic [PRODUCTS-1:0]       a2_valid;
  logic [PRODUCTS-1:0][31:0] product;
  logic [PRODUCTS-1:0][31:0] a1_accumulator;
  logic [PRODUCTS-1:0][31:0] a3_sum;

  for (genvar m = 0; m < PRODUCTS; m++) begin : g_slot
    wge_lane_multiplier u_multiplier (
      .clk        (clk),
      .m1_valid   (issue_valid[m]),
      .m2_valid   (m2_valid[m]),
      .activation (issue_activation[m]),
      .gradient   (issue_gradient),
      .product    (product[m])
    );

    wge_lane_adder u_adder (
      .clk         (clk),
      .a1_valid    (a1_valid[m]),
      .a2_valid    (a2_valid[m]),
      .accumulator (a1_accumulator[m]),
      .product     (product[m]),
      .sum         (a3_sum[m])
    );
  end

  // ==========================================================================
  // Crossbar and banks (M1 routing, M2 read, A3 merge, W write)
  // ==========================================================================
  logic        drain_rd;
  logic [1:0]  drain_bank;
  logic [6:0]  drain_word;
  logic        drain_half;
  logic        clear_wr;
  logic [6:0]  clear_word;
  logic [31:0] drain_data;

  wge_lane_crossbar #(
    .PRODUCTS (PRODUCTS)
  ) u_crossbar (
    .clk            (clk),
    .rst            (rst),
    .m1_valid       (issue_valid),
    .m1_row         (issue_row),
    .m1_col         (issue_col),
    .flight_valid   (flight_valid),
    .flight_row     (flight_row),
    .flight_col     (flight_col),
    .m2_valid       (m2_valid),
    .a1_valid       (a1_valid),
    .a2_valid       (a2_valid),
    .a1_accumulator (a1_accumulator),
    .a3_sum         (a3_sum),
    .drain_rd       (drain_rd),
    .drain_bank     (drain_bank),
    .drain_word     (drain_word),
    .drain_half     (drain_half),
    .clear_wr       (clear_wr),
    .clear_word     (clear_word),
    .drain_data     (drain_data),
    .pipeline_empty (pipeline_empty)
  );

  // ==========================================================================
  // Clear and drain
  // ==========================================================================
  logic        ldr_valid_next;
  logic [31:0] ldr_data_next;
  logic        drain_busy;

  wge_lane_drain u_drain (
    .clk            (clk),
    .rst            (rst),
    .cfg_rows       (cfg_rows_q),
    .cfg_cols       (cfg_cols_q),
    .ldr_ready      (ldr_ready_q),
    .start          (drain_start),
    .done           (drain_done),
    .clearing       (clearing),
    .drain_rd       (drain_rd),
    .drain_bank     (drain_bank),
    .drain_word     (drain_word),
    .drain_half     (drain_half),
    .clear_wr       (clear_wr),
    .clear_word     (clear_word),
    .drain_data     (drain_data),
    .ldr_valid_next (ldr_valid_next),
    .ldr_data_next  (ldr_data_next),
    .busy           (drain_busy)
  );

  // ==========================================================================
  // Output registers
  // ==========================================================================
  logic busy_next;

  assign busy_next = act_holding || grd_holding || grd_parser_busy || matcher_busy
                  || !pipeline_empty || drain_busy || ldr_valid;

  // The outputs take the reset from the port as well as from its register,
  // so that they show it from the first edge at which the lane's logic is in
  // reset: no transfer completes at the port while it is.
  always_ff @(posedge clk) begin
    if (rst || !rst_n) begin
      act_ready <= 1'b0;
      grd_ready <= 1'b0;
      ldr_valid <= 1'b0;
      lane_busy <= 1'b1;
    end else begin
      act_ready <= act_ready_next;
      grd_ready <= grd_ready_next;
      ldr_valid <= ldr_valid_next;
      lane_busy <= busy_next;
    end
  end

  always_ff @(posedge clk) begin
    if (ldr_valid_next) begin
      ldr_data <= ldr_data_next;
    end
  end

endmodule
