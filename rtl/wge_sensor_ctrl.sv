// ============================================================================
// wge_sensor_ctrl.sv    Conversion clock, code capture and throttle request
// ============================================================================
module wge_sensor_ctrl (
  input  logic       clk,
  input  logic       rst,
  input  logic       test_mode,

  // settings
  input  logic       sensor_enable,
  input  logic       throttle_enable,
  input  logic [7:0] thermal_trip_code,
  input  logic [7:0] thermal_release_code,
  input  logic [7:0] supply_trip_code,
  input  logic [7:0] supply_release_code,
  input  logic       clear_late,

  // sensor macro
  output logic       cnv_clk,
  output logic       sensor_en,
  output logic       sensor_sel,
  input  logic [7:0] sensor_code,
  input  logic       sensor_done,

  // status
  output logic       thr_req,
  output logic       sensor_late,
  output logic       thermal_tripped,
  output logic       supply_tripped,
  output logic [7:0] thermal_code,
  output logic [7:0] supply_code,
  output logic       thermal_valid,
  output logic       supply_valid
);

  // Divider phases: cnv_clk falls on the edge that leaves ARM_PHASE and rises
  // on the edge that leaves RISE_PHASE. Settings for the next conversion are
  // taken in the middle of the high half, far from both edges.
  localparam logic [4:0] SET_PHASE     = 5'd7;
  localparam logic [4:0] ARM_PHASE     = 5'd15;
  localparam logic [4:0] CAPTURE_PHASE = 5'd30;
  localparam logic [4:0] RISE_PHASE    = 5'd31;

  // ==========================================================================
  // Divider and clock gate
  // ==========================================================================
  // phase[4] is high while cnv_clk is low. The gate stops its output low,
  // so cnv_clk, its inverse, stops high.
  logic [4:0] phase;
  logic       run;
  logic       cnv_low_gated;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 5'd0;
    end else begin
      phase <= phase + 5'd1;
    end
  end

  wge_clock_gate u_cnv_gate (
    .clk_in      (phase[4]),
    .enable      (run),
    .test_enable (test_mode),
    .clk_out     (cnv_low_gated)
  );

  assign cnv_clk = ~cnv_low_gated;

  // ==========================================================================
  // EN and SEL
  // ==========================================================================
  // EN and SEL come from cnv_clk flops, so they change only on its rising
  // edge. Their next values are prepared at SET_PHASE in flops that are
  // reset, and mirrored after each rising edge in shadow flops, because the
  // cnv_clk flops see no edge while the clock is stopped and may hold
  // anything until the first rising edge after enable.
  logic en_next;
  logic sel_next;
  logic en_shadow;
  logic sel_shadow;

  always_ff @(posedge clk) begin
    if (rst) begin
      run      <= 1'b0;
      en_next  <= 1'b0;
      sel_next <= 1'b0;
    end else if (phase == SET_PHASE) begin
      // the clock runs on until a rising edge has set EN low
      run      <= sensor_enable || en_shadow;
      en_next  <= sensor_enable;
      sel_next <= sensor_enable && en_shadow && !sel_shadow;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      en_shadow  <= 1'b0;
      sel_shadow <= 1'b0;
    end else if ((phase == RISE_PHASE) && run) begin
      en_shadow  <= en_next;
      sel_shadow <= sel_next;
    end
  end

  always_ff @(posedge cnv_clk) begin
    sensor_en  <= en_next;
    sensor_sel <= sel_next;
  end

  // ==========================================================================
  // Capture
  // ==========================================================================
  // A falling edge with EN high arms the capture, which takes CODE and DONE
  // on the 15th core edge after that falling edge.
  logic       armed;
  logic       armed_sel;
  logic       capture;
  logic       capture_sel;
  logic       capture_done;
  logic [7:0] capture_code;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed   <= 1'b0;
      capture <= 1'b0;
    end else begin
      if (phase == ARM_PHASE) begin
        armed <= run && en_shadow;
      end else if (phase == CAPTURE_PHASE) begin
        armed <= 1'b0;
      end
      capture <= armed && (phase == CAPTURE_PHASE);
    end
  end

  always_ff @(posedge clk) begin
    if (phase == ARM_PHASE) begin
      armed_sel <= sel_shadow;
    end
    if (armed && (phase == CAPTURE_PHASE)) begin
      capture_sel  <= armed_sel;
      capture_done <= sensor_done;
      capture_code <= sensor_code;
    end
  end

  // ==========================================================================
  // Stored codes and sticky late flag
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      thermal_code  <= 8'd0;
      supply_code   <= 8'd0;
      thermal_valid <= 1'b0;
      supply_valid  <= 1'b0;
      sensor_late   <= 1'b0;
    end else begin
      if (capture && capture_done && !capture_sel) begin
        thermal_code  <= capture_code;
        thermal_valid <= 1'b1;
      end
      if (capture && capture_done && capture_sel) begin
        supply_code  <= capture_code;
        supply_valid <= 1'b1;
      end
      // a late conversion after the clear is kept
      if (capture && !capture_done) begin
        sensor_late <= 1'b1;
      end else if (clear_late) begin
        sensor_late <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Threshold comparison with hysteresis
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      thermal_tripped <= 1'b0;
      supply_tripped  <= 1'b0;
      thr_req         <= 1'b0;
    end else begin
      if (!thermal_valid) begin
        thermal_tripped <= 1'b0;
      end else if (!thermal_tripped) begin
        thermal_tripped <= $signed(thermal_code) >= $signed(thermal_trip_code);
      end else begin
        thermal_tripped <= $signed(thermal_code) >= $signed(thermal_release_code);
      end

      if (!supply_valid) begin
        supply_tripped <= 1'b0;
      end else if (!supply_tripped) begin
        supply_tripped <= $signed(supply_code) <= $signed(supply_trip_code);
      end else begin
        supply_tripped <= $signed(supply_code) <= $signed(supply_release_code);
      end

      thr_req <= throttle_enable && (thermal_tripped || supply_tripped);
    end
  end

endmodule
