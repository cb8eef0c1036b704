library (droop_temp_sensor_ss) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1mA";
  leakage_power_unit : "1uW";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1, pf);
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1;
  default_max_transition : 0.320;
  default_fanout_load : 1;
  nom_process : 1;
  nom_temperature : 100;
  nom_voltage : 0.63;
  voltage_map (VDD_SNS, 0.63);
  voltage_map (VSS, 0);
  operating_conditions (PVT_0P63V_100C) {
    process : 1;
    temperature : 100;
    voltage : 0.63;
  }
  default_operating_conditions : PVT_0P63V_100C;
  lu_table_template (load_template) {
    variable_1 : total_output_net_capacitance;
    index_1 ("0.0005, 0.002, 0.005, 0.01");
  }
  type (bus2) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
    downto : true;
  }
  type (bus10) {
    base_type : array;
    data_type : bit;
    bit_width : 10;
    bit_from : 9;
    bit_to : 0;
    downto : true;
  }
  cell (droop_temp_sensor) {
    area : 252;
    is_macro_cell : true;
    interface_timing : true;
    dont_touch : true;
    cell_leakage_power : 252.0;
    leakage_power () {
      related_pg_pin : VDD_SNS;
      value : 252.0;
    }
    pg_pin (VDD_SNS) {
      voltage_name : VDD_SNS;
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      voltage_name : VSS;
      pg_type : primary_ground;
    }
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.0012;
      max_transition : 0.320;
      related_power_pin : VDD_SNS;
      related_ground_pin : VSS;
    }
    pin (en) {
      direction : input;
      capacitance : 0.0010;
      max_transition : 0.320;
      related_power_pin : VDD_SNS;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("0.060");
        }
        fall_constraint (scalar) {
          values ("0.060");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("0.025");
        }
        fall_constraint (scalar) {
          values ("0.025");
        }
      }
    }
    bus (ch_sel) {
      bus_type : bus2;
      direction : input;
      capacitance : 0.0010;
      max_transition : 0.320;
      related_power_pin : VDD_SNS;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("0.060");
        }
        fall_constraint (scalar) {
          values ("0.060");
        }
      }
      timing () {
        related