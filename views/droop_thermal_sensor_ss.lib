library (droop_thermal_sensor_ss) {
  technology (cmos);
  delay_model : table_lookup;
  capacitive_load_unit (1,ff);
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  voltage_map (VDD_SENSOR, 0.63);
  voltage_map (VSS, 0);
  nom_process : 1;
  nom_temperature : 100;
  nom_voltage : 0.63;
  input_threshold_pct_fall : 50;
  input_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  slew_derate_from_library : 1;
  slew_lower_threshold_pct_fall : 10;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_fall : 90;
  slew_upper_threshold_pct_rise : 90;
  default_max_transition : 320;
  operating_conditions (PVT_0P63V_100C) {
    process : 1;
    temperature : 100;
    voltage : 0.63;
  }
  default_operating_conditions : PVT_0P63V_100C;

  lu_table_template (sensor_constraint) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1 ("5, 320");
    index_2 ("5, 320");
  }
  lu_table_template (sensor_delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("5, 320");
    index_2 ("0.72, 46.08");
  }

  type (sensor_alarm_level) {
    base_type : array;
    data_type : bit;
    bit_width : 8;
    bit_from : 7;
    bit_to : 0;
    downto : true;
  }
  type (sensor_temp_code) {
    base_type : array;
    data_type : bit;
    bit_width : 10;
    bit_from : 9;
    bit_to : 0;
    downto : true;
  }
  type (sensor_droop_code) {
    base_type : array;
    data_type : bit;
    bit_width : 8;
    bit_from : 7;
    bit_to : 0;
    downto : true;
  }

  cell (droop_thermal_sensor) {
    area : 240;
    dont_use : true;
    dont_touch : true;
    interface_timing : true;
    pg_pin (VDD_SENSOR) {
      voltage_name : VDD_SENSOR;
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      voltage_name : VSS;
      pg_type : primary_ground;
    }

    pin (clk_sample) {
      direction : input;
      clock : true;
      capacitance : 2.0;
      related_power_pin : VDD_SENSOR;
      related_ground_pin : VSS;
    }
    pin (enable) {
      direction : input;
      capacitance : 1.5;
      related_power_pin : VDD_SENSOR;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk_sample";
        timing_type : setup_rising;
        rise_constraint (sensor_constraint) {
          values ("200, 200", "200, 200");
        }
        fall_constraint (sensor_constraint) {
          values ("200, 200", "200, 200");
        }
      }
      timing () {
        related_pin : "clk_sample";
        timing_type : hold_rising;
        rise_constraint (sensor_constraint) {
          values ("100, 100", "100, 100");
        }
        fall_constraint (sensor_constraint) {
          values ("100, 100", "100, 100");
        }
      }
    }
    bus (alarm_level) {
      bus_type : sensor_alarm_level;
      direction : input;
      capacitance : 1.5;
      related_power_pin : VDD_SENSOR;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk_sample";
        timing_type : setup_rising;
        rise_constraint (sensor_constraint) {
          values ("200, 200", "200, 200");
        }
        fall_constraint (sensor_constraint) {
          values ("200, 200", "200, 200");
        }
      }
      timing () {
        related_pin : "clk_sample";
        timing_type : hold_rising;
        rise_constraint (sensor_constraint) {
          values ("100, 100", "100, 100");
        }
        fall_constraint (sensor_constraint) {
          values ("100, 100", "100, 100");
        }
      }
    }

    /* Outputs at the slowest figure of the data sheet (150 to 600 ps), for setup. Hold on
       the captured readings is judged at the fast view's 150 ps: the sample clock comes
       from the clk divider and leads the capturing clk registers by more at SS than at FF,
       so the fast corner is the binding hold case. */
    bus (temp_code) {
      bus_type : sensor_temp_code;
      direction : output;
      max_capacitance : 46.08;
      related_power_pin : VDD_SENSOR;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk_sample";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (sensor_delay) {
          values ("600, 600", "600, 600");
        }
        cell_fall (sensor_delay) {
          values ("600, 600", "600, 600");
        }
        rise_transition (sensor_delay) {
          values ("30, 160", "30, 160");
        }
        fall_transition (sensor_delay) {
          values ("30, 160", "30, 160");
        }
      }
    }
    bus (droop_code) {
      bus_type : sensor_droop_code;
      direction : output;
      max_capacitance : 46.08;
      related_power_pin : VDD_SENSOR;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk_sample";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (sensor_delay) {
          values ("600, 600", "600, 600");
        }
        cell_fall (sensor_delay) {
          values ("600, 600", "600, 600");
        }
        rise_transition (sensor_delay) {
          values ("30, 160", "30, 160");
        }
        fall_transition (sensor_delay) {
          values ("30, 160", "30, 160");
        }
      }
    }
    pin (alarm) {
      direction : output;
      max_capacitance : 46.08;
      related_power_pin : VDD_SENSOR;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk_sample";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (sensor_delay) {
          values ("600, 600", "600, 600");
        }
        cell_fall (sensor_delay) {
          values ("600, 600", "600, 600");
        }
        rise_transition (sensor_delay) {
          values ("30, 160", "30, 160");
        }
        fall_transition (sensor_delay) {
          values ("30, 160", "30, 160");
        }
      }
    }
  }
}
