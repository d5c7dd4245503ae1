/* Written by hand from the monitor's datasheet figures in the statement of work (Interfaces) and the architecture plan (Monitor). */
/* Clock to output 1.0 ns, the fast end of the 1.0 to 6.0 ns range, setup 3.0 ns, hold 1.0 ns, and 2 mA drawn from VDDA at 1.2 V. */
library (vt_monitor_fast_1p32V_m40C) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1uW";
  capacitive_load_unit (1, pf);
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_upper_threshold_pct_fall : 80;
  slew_derate_from_library : 1;
  nom_process : 1;
  nom_temperature : -40;
  nom_voltage : 1.32;
  operating_conditions (fast_1p32V_m40C) {
    process : 1;
    temperature : -40;
    voltage : 1.32;
  }
  default_operating_conditions : fast_1p32V_m40C;
  voltage_map (VDDA, 1.2);
  voltage_map (VSS, 0.0);

  type (vt_monitor_select) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
    downto : true;
  }
  type (vt_monitor_code) {
    base_type : array;
    data_type : bit;
    bit_width : 12;
    bit_from : 11;
    bit_to : 0;
    downto : true;
  }

  cell (vt_monitor) {
    area : 10800;
    is_macro_cell : true;
    dont_use : true;
    dont_touch : true;
    cell_leakage_power : 2400;
    leakage_power () {
      related_pg_pin : VDDA;
      value : 2400;
    }

    pg_pin (VDDA) {
      voltage_name : VDDA;
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      voltage_name : VSS;
      pg_type : primary_ground;
    }

    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.005;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
    }

    pin (start) {
      direction : input;
      capacitance : 0.003;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
      timing () {
        related_pin : clk;
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("3.0");
        }
        fall_constraint (scalar) {
          values ("3.0");
        }
      }
      timing () {
        related_pin : clk;
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("1.0");
        }
        fall_constraint (scalar) {
          values ("1.0");
        }
      }
    }

    bus (select) {
      bus_type : vt_monitor_select;
      direction : input;
      capacitance : 0.003;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
      timing () {
        related_pin : clk;
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("3.0");
        }
        fall_constraint (scalar) {
          values ("3.0");
        }
      }
      timing () {
        related_pin : clk;
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("1.0");
        }
        fall_constraint (scalar) {
          values ("1.0");
        }
      }
    }

    bus (code) {
      bus_type : vt_monitor_code;
      direction : output;
      max_capacitance : 0.1;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
      timing () {
        related_pin : clk;
        timing_type : rising_edge;
        cell_rise (scalar) {
          values ("1.0");
        }
        cell_fall (scalar) {
          values ("1.0");
        }
        rise_transition (scalar) {
          values ("0.12");
        }
        fall_transition (scalar) {
          values ("0.12");
        }
      }
    }

    pin (valid) {
      direction : output;
      max_capacitance : 0.1;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
      timing () {
        related_pin : clk;
        timing_type : rising_edge;
        cell_rise (scalar) {
          values ("1.0");
        }
        cell_fall (scalar) {
          values ("1.0");
        }
        rise_transition (scalar) {
          values ("0.12");
        }
        fall_transition (scalar) {
          values ("0.12");
        }
      }
    }

    pin (alarm) {
      direction : output;
      max_capacitance : 0.1;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
      timing () {
        related_pin : clk;
        timing_type : rising_edge;
        cell_rise (scalar) {
          values ("1.0");
        }
        cell_fall (scalar) {
          values ("1.0");
        }
        rise_transition (scalar) {
          values ("0.12");
        }
        fall_transition (scalar) {
          values ("0.12");
        }
      }
    }
  }
}
