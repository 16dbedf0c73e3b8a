/* ============================================================================ */
/* wge_sensor_typical.lib    Timing view of the sensor macro, typical corner     */
/* ============================================================================ */

/*
   The converter's bounds hold over process, voltage and temperature, so the
   falling-edge arcs are the same in every corner: CODE settles within 12 ns
   and DONE within 14 ns of the falling edge of CLK. The rising-edge arcs
   model the result register clearing: CODE becomes unknown and DONE falls
   within tens of picoseconds of the rising edge. They are kept small so that
   hold checks against the rising edge assume the earliest change, and the
   fast view holds the smallest value.
*/

library (wge_sensor_typical) {
  delay_model : table_lookup;
  capacitive_load_unit (1, ff);
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  voltage_map (VDDA, 0.7);
  voltage_map (VSSA, 0);
  default_max_transition : 320;
  default_fanout_load : 1;
  default_output_pin_cap : 0;
  input_threshold_pct_fall : 50;
  input_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  slew_derate_from_library : 1;
  slew_lower_threshold_pct_fall : 10;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_fall : 90;
  slew_upper_threshold_pct_rise : 90;
  nom_process : 1;
  nom_temperature : 25;
  nom_voltage : 0.7;
  operating_conditions (PVT_0P7V_25C) {
    process : 1;
    temperature : 25;
    voltage : 0.7;
  }
  default_operating_conditions : PVT_0P7V_25C;

  lu_table_template (output_load_4) {
    variable_1 : total_output_net_capacitance;
    index_1 ("0.72, 5.76, 23.04, 46.08");
  }

  type (code_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 8;
    bit_from : 7;
    bit_to : 0;
    downto : true;
  }

  cell (wge_sensor) {
    area : 720;
    is_macro_cell : true;
    dont_touch : true;
    dont_use : true;
    interface_timing : true;

    pg_pin (VDDA) {
      voltage_name : VDDA;
      pg_type : primary_power;
    }
    pg_pin (VSSA) {
      voltage_name : VSSA;
      pg_type : primary_ground;
    }

    pin (CLK) {
      direction : input;
      clock : true;
      capacitance : 1.0;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
    }

    pin (EN) {
      direction : input;
      capacitance : 0.6;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
      timing () {
        related_pin : "CLK";
        timing_type : setup_falling;
        rise_constraint (scalar) { values ("1000"); }
        fall_constraint (scalar) { values ("1000"); }
      }
      timing () {
        related_pin : "CLK";
        timing_type : hold_falling;
        rise_constraint (scalar) { values ("500"); }
        fall_constraint (scalar) { values ("500"); }
      }
    }

    pin (SEL) {
      direction : input;
      capacitance : 0.6;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
      timing () {
        related_pin : "CLK";
        timing_type : setup_falling;
        rise_constraint (scalar) { values ("1000"); }
        fall_constraint (scalar) { values ("1000"); }
      }
      timing () {
        related_pin : "CLK";
        timing_type : hold_falling;
        rise_constraint (scalar) { values ("500"); }
        fall_constraint (scalar) { values ("500"); }
      }
    }

    bus (CODE) {
      bus_type : code_bus;
      direction : output;
      max_capacitance : 46.08;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
      timing () {
        related_pin : "CLK";
        timing_type : falling_edge;
        cell_rise (scalar) { values ("12000"); }
        rise_transition (output_load_4) { values ("9, 15.2, 36.6, 65"); }
        cell_fall (scalar) { values ("12000"); }
        fall_transition (output_load_4) { values ("9, 15.2, 36.6, 65"); }
      }
      timing () {
        related_pin : "CLK";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("60"); }
        rise_transition (output_load_4) { values ("9, 15.2, 36.6, 65"); }
        cell_fall (scalar) { values ("60"); }
        fall_transition (output_load_4) { values ("9, 15.2, 36.6, 65"); }
      }
    }

    pin (DONE) {
      direction : output;
      max_capacitance : 46.08;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
      timing () {
        related_pin : "CLK";
        timing_type : falling_edge;
        cell_rise (scalar) { values ("14000"); }
        rise_transition (output_load_4) { values ("9, 15.2, 36.6, 65"); }
      }
      timing () {
        related_pin : "CLK";
        timing_type : rising_edge;
        cell_fall (scalar) { values ("60"); }
        fall_transition (output_load_4) { values ("9, 15.2, 36.6, 65"); }
      }
    }
  }
}
