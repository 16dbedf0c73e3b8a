// ============================================================================
// wge_lane_drain_read_proof.sv    Bank 2 drain read against its mutant
// ============================================================================
// The mutant enables bank 2's read when the drain reads bank 0 instead of
// bank 2 (crossbar, drain_bank == 2'(b) with b = 2 read as 0). It changes
// only bank 2's read enable and address registers and so its read data. The
// proof follows the mutant's two registers beside the design and tracks,
// for each half of bank 2's output, whether the mutant's value equals the
// design's. It asserts that equality wherever bank 2's output is used: by
// a product slot in A1 or by a drain word. Every other register loads the
// same values in both, so design and mutant give the same outputs.
module wge_lane_drain_read_proof (
  input logic        clk,
  input logic        rst_n,
  input logic        act_valid,
  input logic [63:0] act_data,
  input logic        grd_valid,
  input logic [63:0] grd_data,
  input logic        ldr_ready,
  input logic [5:0]  cfg_rows,
  input logic [5:0]  cfg_cols,
  input logic        scan_en,
  input logic        test_mode,
  input logic [3:0]  scan_in
);

  localparam int PRODUCTS = 4;
  localparam int BANK     = 2;

  wge_lane_formal lane (.*);

  // ==========================================================================
  // The mutant's read enable and address of bank 2
  // ==========================================================================
  logic       mutant_rd_en_next;
  logic [6:0] mutant_rd_addr_next;
  logic       mutant_rd_en;
  logic [6:0] mutant_rd_addr;

  always_comb begin
    mutant_rd_en_next   = lane.dut.u_crossbar.drain_rd && (lane.dut.u_crossbar.drain_bank == 2'd0);
    mutant_rd_addr_next = mutant_rd_en_next ? lane.dut.u_crossbar.drain_word : 7'd0;
    for (int m = 0; m < PRODUCTS; m++) begin
      if (lane.dut.u_crossbar.m1_valid[m] && (lane.dut.u_crossbar.read_bank[m] == 2'(BANK))) begin
        mutant_rd_en_next   = 1'b1;
        mutant_rd_addr_next = mutant_rd_addr_next | lane.dut.u_crossbar.read_word[m];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lane.dut.u_crossbar.rst) begin
      mutant_rd_en <= 1'b0;
    end else begin
      mutant_rd_en <= mutant_rd_en_next;
    end
    if (mutant_rd_en_next) begin
      mutant_rd_addr <= mutant_rd_addr_next;
    end
  end

  // Both start from the same state
  always_comb begin
    if (lane.first_step) begin
      assume (mutant_rd_en == lane.dut.u_crossbar.bank_rd_en[BANK]);
      assume (mutant_rd_addr == lane.dut.u_crossbar.bank_rd_addr[BANK]);
    end
  end

  // ==========================================================================
  // Bank 2's output in design and mutant, per half
  // ==========================================================================
  // same: the mutant's output half equals the design's. fresh: that output
  // half still equals the bank's word at its read address, because no write
  // has touched the half since the read. A read returns the word as it was
  // before a write at the same edge.
  logic       design_rd;
  logic [6:0] design_rd_addr;
  logic       bank_wr;
  logic [6:0] bank_wr_addr;
  logic [1:0] bank_wr_half;

  assign design_rd      = lane.dut.u_crossbar.bank_rd_en[BANK];
  assign design_rd_addr = lane.dut.u_crossbar.bank_rd_addr[BANK];
  assign bank_wr        = lane.dut.u_crossbar.bank_wr_en[BANK];
  assign bank_wr_addr   = lane.dut.u_crossbar.bank_wr_addr[BANK];
  assign bank_wr_half   = lane.dut.u_crossbar.bank_wr_half[BANK];

  logic [1:0] same = 2'b11;
  logic [1:0] design_fresh = 2'b00;
  logic [1:0] mutant_fresh = 2'b00;
  logic [6:0] design_addr;
  logic [6:0] mutant_addr;

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (design_rd && mutant_rd_en) begin
        same[h] <= design_rd_addr == mutant_rd_addr;
      end else if (design_rd) begin
        same[h] <= mutant_fresh[h] && (mutant_addr == design_rd_addr);
      end else if (mutant_rd_en) begin
        same[h] <= design_fresh[h] && (design_addr == mutant_rd_addr);
      end

      if (design_rd) begin
        design_fresh[h] <= !(bank_wr && bank_wr_half[h] && (bank_wr_addr == design_rd_addr));
      end else begin
        design_fresh[h] <= design_fresh[h] && !(bank_wr && bank_wr_half[h] && (bank_wr_addr == design_addr));
      end

      if (mutant_rd_en) begin
        mutant_fresh[h] <= !(bank_wr && bank_wr_half[h] && (bank_wr_addr == mutant_rd_addr));
      end else begin
        mutant_fresh[h] <= mutant_fresh[h] && !(bank_wr && bank_wr_half[h] && (bank_wr_addr == mutant_addr));
      end
    end
    if (design_rd) begin
      design_addr <= design_rd_addr;
    end
    if (mutant_rd_en) begin
      mutant_addr <= mutant_rd_addr;
    end
  end

  // ==========================================================================
  // Uses of bank 2's output
  // ==========================================================================
  always_comb begin
    if (lane.dut.u_drain.bank_data && (lane.dut.u_crossbar.drain_bank_data == 2'(BANK))) begin
      assert (same[lane.dut.u_crossbar.drain_half_data]);
    end
    for (int m = 0; m < PRODUCTS; m++) begin
      if (lane.dut.u_crossbar.a1_valid[m] && lane.dut.u_crossbar.a1_select[m][2 * BANK]) begin
        assert (same[0]);
      end
      if (lane.dut.u_crossbar.a1_valid[m] && lane.dut.u_crossbar.a1_select[m][2 * BANK + 1]) begin
        assert (same[1]);
      end
    end
  end

endmodule
