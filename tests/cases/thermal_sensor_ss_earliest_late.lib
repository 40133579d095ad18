/* Thermal sensor macro, SS corner, with its earliest output change at 1.2 ns instead of at the clock edge (bad input for the sensor view test) */
library (thermal_sensor_ss) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1,ff);

  nom_process : 1;
  nom_temperature : 100;
  nom_voltage : 0.63;
  /* VDDA is taken at the core supply of the corner, since the data sheet gives no other level for the digital interface. */
  voltage_map (VDDA, 0.63);
  voltage_map (VSS, 0);

  operating_conditions (PVT_0P63V_100C) {
    process : 1;
    temperature : 100;
    voltage : 0.63;
  }
  default_operating_conditions : PVT_0P63V_100C;

  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1;
  default_max_transition : 320;
  default_cell_leakage_power : 0;
  default_fanout_load : 1;

  type (code_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 12;
    bit_from : 11;
    bit_to : 0;
    downto : true;
  }

  /* The data sheet gives one figure for each constraint and delay, so every corner carries the same numbers. */
  /* The data sheet gives outputs valid 1.2 ns after the clock edge and no output hold, so each output has two arcs.
     The latest change (1.2 ns) bounds setup and the earliest (0 ns, at the edge) bounds hold. No mode is ever set,
     so a timer keeps both arcs and takes the later one for setup and the earlier one for hold. */
  /* Output transition (40 ps) and load limit (30 fF) are not in the data sheet and are our own assumption. */
  cell (thermal_sensor) {
    area : 900;
    is_macro_cell : true;
    dont_touch : true;
    dont_use : true;
    interface_timing : true;

    mode_definition (output_change) {
      mode_value (latest) {
      }
      mode_value (earliest) {
      }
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
      capacitance : 1.0;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
    }

    pin (start) {
      direction : input;
      capacitance : 0.5;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("400");
        }
        fall_constraint (scalar) {
          values ("400");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("200");
        }
        fall_constraint (scalar) {
          values ("200");
        }
      }
    }

    bus (code) {
      bus_type : code_bus;
      direction : output;
      max_capacitance : 30;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        mode (output_change, "latest");
        cell_rise (scalar) {
          values ("1200");
        }
        cell_fall (scalar) {
          values ("1200");
        }
        rise_transition (scalar) {
          values ("40");
        }
        fall_transition (scalar) {
          values ("40");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        mode (output_change, "earliest");
        cell_rise (scalar) {
          values ("1200");
        }
        cell_fall (scalar) {
          values ("1200");
        }
        rise_transition (scalar) {
          values ("40");
        }
        fall_transition (scalar) {
          values ("40");
        }
      }
    }

    pin (done) {
      direction : output;
      max_capacitance : 30;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        mode (output_change, "latest");
        cell_rise (scalar) {
          values ("1200");
        }
        cell_fall (scalar) {
          values ("1200");
        }
        rise_transition (scalar) {
          values ("40");
        }
        fall_transition (scalar) {
          values ("40");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        mode (output_change, "earliest");
        cell_rise (scalar) {
          values ("1200");
        }
        cell_fall (scalar) {
          values ("1200");
        }
        rise_transition (scalar) {
          values ("40");
        }
        fall_transition (scalar) {
          values ("40");
        }
      }
    }

    pin (alarm) {
      direction : output;
      max_capacitance : 30;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        mode (output_change, "latest");
        cell_rise (scalar) {
          values ("1200");
        }
        cell_fall (scalar) {
          values ("1200");
        }
        rise_transition (scalar) {
          values ("40");
        }
        fall_transition (scalar) {
          values ("40");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        mode (output_change, "earliest");
        cell_rise (scalar) {
          values ("1200");
        }
        cell_fall (scalar) {
          values ("1200");
        }
        rise_transition (scalar) {
          values ("40");
        }
        fall_transition (scalar) {
          values ("40");
        }
      }
    }
  }
}
