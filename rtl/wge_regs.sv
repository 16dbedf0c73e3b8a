// ============================================================================
// wge_regs.sv    Register port and its copies to the core clock
// ============================================================================
module wge_regs (
  input  logic        rp_clk,
  input  logic        rst,
  // the clk domain's reset, which clears the acknowledge synchroniser
  input  logic        core_rst,

  // register port
  input  logic        rp_req,
  input  logic        rp_we,
  input  logic [7:0]  rp_addr,
  input  logic [31:0] rp_wdata,
  output logic        rp_ack,
  output logic [31:0] rp_rdata,

  // register copy to the core clock, held while copy_req is high
  output logic        copy_req,
  output logic [5:0]  copy_rows,
  output logic [5:0]  copy_cols,
  output logic [7:0]  copy_lane_mask,
  output logic [1:0]  copy_control,
  output logic [15:0] copy_thermal,
  output logic [15:0] copy_supply,
  output logic        copy_clear_late,
  input  logic        copy_taken,
  input  logic        copy_ack,

  // status copy from the core clock, held while copy_ack is high
  input  logic [23:0] status_copy
);

  localparam logic [31:0] ID_VALUE = 32'h5747_4501;

  localparam logic [5:0] ADDR_ID      = 6'h00;
  localparam logic [5:0] ADDR_SHAPE   = 6'h01;
  localparam logic [5:0] ADDR_CONTROL = 6'h02;
  localparam logic [5:0] ADDR_STATUS  = 6'h03;
  localparam logic [5:0] ADDR_THERMAL = 6'h04;
  localparam logic [5:0] ADDR_SUPPLY  = 6'h05;
  localparam logic [5:0] ADDR_CODES   = 6'h06;

  // ==========================================================================
  // Copy handshake, sending side
  // ==========================================================================
  // A copy starts when the core side shows neither taken nor acknowledged,
  // and completes when it shows both: the acknowledge of this copy, since
  // the core side takes a copy only after both have fallen and while the
  // request is high. The synchroniser is not reset by this domain, so after
  // a reset of this domain alone it shows the core side's state from its
  // first cycle out of reset, a copy taken before the reset included. The
  // core side's reset clears it asynchronously, also with rp_clk stopped,
  // so that an acknowledge synchronised before that reset never completes a
  // copy that the core side lost; the copy is then taken again.
  logic [1:0] ack_meta;
  logic [1:0] ack_seen;
  logic       write_apply;
  logic       copy_start;
  logic       copy_done;

  always_ff @(posedge rp_clk or posedge core_rst) begin
    if (core_rst) begin
      ack_meta <= 2'b00;
      ack_seen <= 2'b00;
    end else begin
      ack_meta <= {copy_taken, copy_ack};
      ack_seen <= ack_meta;
    end
  end

  // Registers change only between copies, never on the edge that starts one.
  assign copy_start = !copy_req && (ack_seen == 2'b00) && !write_apply;
  assign copy_done  = copy_req && (ack_seen == 2'b11);

  always_ff @(posedge rp_clk) begin
    if (rst) begin
      copy_req <= 1'b0;
    end else if (copy_start) begin
      copy_req <= 1'b1;
    end else if (copy_done) begin
      copy_req <= 1'b0;
    end
  end

  logic [23:0] status_q;

  always_ff @(posedge rp_clk) begin
    if (rst) begin
      status_q <= 24'd0;
    end else if (copy_done) begin
      status_q <= status_copy;
    end
  end

  // ==========================================================================
  // Request sequence
  // ==========================================================================
  // A write is applied between copies and acknowledged when the next copy,
  // which carries it, has been taken by the core side.
  typedef enum logic [1:0] {
    IDLE,
    WRITE,
    SENT,
    DONE
  } request_t;

  request_t state;
  logic     read_now;

  assign read_now    = (state == IDLE) && rp_req && !rp_we;
  assign write_apply = (state == WRITE) && !copy_req;

  always_ff @(posedge rp_clk) begin
    if (rst) begin
      state  <= IDLE;
      rp_ack <= 1'b0;
    end else begin
      unique case (state)
        IDLE: begin
          if (rp_req && rp_we) begin
            state <= WRITE;
          end else if (rp_req) begin
            state  <= DONE;
            rp_ack <= 1'b1;
          end
        end
        WRITE: begin
          if (!copy_req) begin
            state <= SENT;
          end
        end
        SENT: begin
          if (copy_done) begin
            state  <= DONE;
            rp_ack <= 1'b1;
          end
        end
        DONE: begin
          if (!rp_req) begin
            state  <= IDLE;
            rp_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================
  logic [5:0] word_addr;
  logic       shape_valid;
  logic       cfg_error;

  assign word_addr   = rp_addr[7:2];
  assign shape_valid = (rp_wdata[5:0] != 6'd0) && (rp_wdata[5:0] <= 6'd32)
                    && (rp_wdata[13:8] != 6'd0) && (rp_wdata[13:8] <= 6'd32)
                    && (rp_wdata[23:16] != 8'd0);

  always_ff @(posedge rp_clk) begin
    if (rst) begin
      copy_rows       <= 6'd32;
      copy_cols       <= 6'd32;
      copy_lane_mask  <= 8'hFF;
      copy_control    <= 2'd0;
      copy_thermal    <= 16'h7F7F;
      copy_supply     <= 16'h8080;
      cfg_error       <= 1'b0;
      // a reset of this domain also clears the core side's sticky bits
      copy_clear_late <= 1'b1;
    end else if (write_apply) begin
      unique case (word_addr)
        ADDR_SHAPE: begin
          if (shape_valid) begin
            copy_rows      <= rp_wdata[5:0];
            copy_cols      <= rp_wdata[13:8];
            copy_lane_mask <= rp_wdata[23:16];
          end else begin
            cfg_error <= 1'b1;
          end
        end
        ADDR_CONTROL: begin
          copy_control <= rp_wdata[1:0];
        end
        ADDR_STATUS: begin
          if (rp_wdata[2]) begin
            copy_clear_late <= 1'b1;
          end
          if (rp_wdata[3]) begin
            cfg_error <= 1'b0;
          end
        end
        ADDR_THERMAL: begin
          copy_thermal <= rp_wdata[15:0];
        end
        ADDR_SUPPLY: begin
          copy_supply <= rp_wdata[15:0];
        end
        default: begin
        end
      endcase
    end else if (copy_done) begin
      copy_clear_late <= 1'b0;
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================
  // status_q: [23:16] supply code, [15:8] thermal code, [7] supply valid,
  // [6] thermal valid, [5] supply trip, [4] thermal trip, [3] thr_req,
  // [2] sensor_late, [1] busy, [0] shape_pending
  logic [31:0] read_value;

  always_comb begin
    unique case (word_addr)
      ADDR_ID:      read_value = ID_VALUE;
      ADDR_SHAPE:   read_value = {8'd0, copy_lane_mask, 2'd0, copy_cols, 2'd0, copy_rows};
      ADDR_CONTROL: read_value = {30'd0, copy_control};
      ADDR_STATUS:  read_value = {25'd0, status_q[5:3], cfg_error, status_q[2:0]};
      ADDR_THERMAL: read_value = {16'd0, copy_thermal};
      ADDR_SUPPLY:  read_value = {16'd0, copy_supply};
      ADDR_CODES:   read_value = {14'd0, status_q[7:6], status_q[23:8]};
      default:      read_value = 32'd0;
    endcase
  end

  always_ff @(posedge rp_clk) begin
    if (read_now) begin
      rp_rdata <= read_value;
    end
  end

endmodule
