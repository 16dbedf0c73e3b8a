// ============================================================================
// wge_sensor.sv    Behavioural model of the thermal and supply converter
// ============================================================================
module wge_sensor (
  input  logic       CLK,
  input  logic       EN,
  input  logic       SEL,
  output logic [7:0] CODE,
  output logic       DONE
);

  timeunit 1ns;
  timeprecision 1ps;

  import wge_sensor_pkg::*;

  // EN and SEL must be stable from SETUP_NS before to HOLD_NS after the
  // falling edge of CLK; CODE is stable from CODE_LEAD_NS before DONE.
  localparam realtime SETUP_NS     = 1.0;
  localparam realtime HOLD_NS      = 0.5;
  localparam realtime CODE_LEAD_NS = 2.0;

  realtime     last_input_change = -1.0e9;
  realtime     last_fall         = -1.0e9;
  int unsigned conversion        = 0;

  // ==========================================================================
  // Timing checks on EN and SEL
  // ==========================================================================
  initial begin
    forever begin
      @(EN or SEL);
      last_input_change = $realtime;
      if ($realtime - last_fall < HOLD_NS) begin
        $error("wge_sensor: EN or SEL changed %0.3f ns after the falling edge of CLK",
               $realtime - last_fall);
      end
    end
  end

  // ==========================================================================
  // Conversion
  // ==========================================================================
  // EN and SEL are sampled on the falling edge. The result register clears on
  // the rising edge: DONE falls and CODE is unknown until the next result.
  initial begin
    CODE = 'x;
    DONE = 1'b0;
    forever begin
      @(CLK);
      conversion = conversion + 1;
      if (CLK === 1'b0) begin
        last_fall = $realtime;
        if ($realtime - last_input_change < SETUP_NS) begin
          $error("wge_sensor: EN or SEL changed %0.3f ns before the falling edge of CLK",
                 $realtime - last_input_change);
        end
        if (EN === 1'b1) begin
          conversions = conversions + 1;
          convert(conversion, SEL);
        end
      end else begin
        CODE = 'x;
        DONE = 1'b0;
      end
    end
  end

  task automatic convert(input int unsigned id, input logic select);
    fork
      begin
        realtime delay;
        realtime lead;
        delay = done_delay_ns;
        lead  = (delay > CODE_LEAD_NS) ? CODE_LEAD_NS : delay;
        #(delay - lead);
        if (id == conversion) begin
          CODE = (select === 1'b1) ? supply_code
               : (select === 1'b0) ? thermal_code
               : 'x;
        end
        #(lead);
        if (id == conversion) begin
          DONE = 1'b1;
        end
      end
    join_none
  endtask

endmodule
