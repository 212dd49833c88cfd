library (thermal_monitor_ff) {
  technology (cmos);
  delay_model : table_lookup;
  capacitive_load_unit (1,ff);
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  voltage_map (VDD, 0.77);
  voltage_map (VSS, 0);
  nom_process : 1;
  nom_temperature : 0;
  nom_voltage : 0.77;
  operating_conditions (PVT_0P77V_0C) {
    process : 1;
    temperature : 0;
    voltage : 0.77;
  }
  default_operating_conditions : PVT_0P77V_0C;
  default_max_transition : 320;
  slew_derate_from_library : 1;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_fall : 90;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  lu_table_template (constraint_table) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1 ("5, 320");
    index_2 ("5, 320");
  }
  lu_table_template (delay_table) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("5, 320");
    index_2 ("0.5, 46");
  }
  type (temperature_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 10;
    bit_from : 9;
    bit_to : 0;
    downto : true;
  }
  cell (thermal_monitor) {
    area : 720;
    is_macro_cell : true;
    dont_touch : true;
    dont_use : true;
    cell_leakage_power : 924000000;
    leakage_power () {
      value : 924000000;
      related_pg_pin : VDD;
    }
    pg_pin (VDD) {
      pg_type : primary_power;
      voltage_name : VDD;
    }
    pg_pin (VSS) {
      pg_type : primary_ground;
      voltage_name : VSS;
    }
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.8;
      related_power_pin : VDD;
      related_ground_pin : VSS;
    }
    pin (enable) {
      direction : input;
      capacitance : 0.6;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
          rise_constraint (constraint_table) {
            values ("250, 250", "250, 250");
          }
          fall_constraint (constraint_table) {
            values ("250, 250", "250, 250");
          }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
          rise_constraint (constraint_table) {
            values ("50, 50", "50, 50");
          }
          fall_constraint (constraint_table) {
            values ("50, 50", "50, 50");
          }
      }
    }
    pin (start) {
      direction : input;
      capacitance : 0.6;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
          rise_constraint (constraint_table) {
            values ("250, 250", "250, 250");
          }
          fall_constraint (constraint_table) {
            values ("250, 250", "250, 250");
          }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
          rise_constraint (constraint_table) {
            values ("50, 50", "50, 50");
          }
          fall_constraint (constraint_table) {
            values ("50, 50", "50, 50");
          }
      }
    }
    bus (temperature) {
      bus_type : temperature_bus;
      direction : output;
      max_capacitance : 46;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
          cell_rise (delay_table) {
            values ("600, 600", "600, 600");
          }
          cell_fall (delay_table) {
            values ("600, 600", "600, 600");
          }
          rise_transition (delay_table) {
            values ("20, 20", "20, 20");
          }
          fall_transition (delay_table) {
            values ("20, 20", "20, 20");
          }
      }
    }
    pin (ready) {
      direction : output;
      max_capacitance : 46;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
          cell_rise (delay_table) {
            values ("600, 600", "600, 600");
          }
          cell_fall (delay_table) {
            values ("600, 600", "600, 600");
          }
          rise_transition (delay_table) {
            values ("20, 20", "20, 20");
          }
          fall_transition (delay_table) {
            values ("20, 20", "20, 20");
          }
      }
    }
  }
}
