library (rfc_tsensor_ff) {
  delay_model : table_lookup;
  capacitive_load_unit (1,ff);
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  voltage_map (VDD_SNS, 0.77);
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
  input_threshold_pct_fall : 50;
  input_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  slew_lower_threshold_pct_fall : 10;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_fall : 90;
  slew_upper_threshold_pct_rise : 90;
  slew_derate_from_library : 1;
  default_max_transition : 320;
  lu_table_template (output_template) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("10, 160");
    index_2 ("1, 10, 40");
  }
  type (bus_2) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
    downto : true;
  }
  type (bus_12) {
    base_type : array;
    data_type : bit;
    bit_width : 12;
    bit_from : 11;
    bit_to : 0;
    downto : true;
  }
  cell (rfc_tsensor) {
    area : 720;
    dont_touch : true;
    interface_timing : true;
    cell_leakage_power : 385000000;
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
      capacitance : 1.0;
      max_transition : 320;
      related_power_pin : VDD_SNS;
      related_ground_pin : VSS;
    }
    pin (en) {
      direction : input;
      capacitance : 1.0;
      max_transition : 320;
      related_power_pin : VDD_SNS;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("500.0");
        }
        fall_constraint (scalar) {
          values ("500.0");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("100.0");
        }
        fall_constraint (scalar) {
          values ("100.0");
        }
      }
    }
    bus (chan) {
      bus_type : bus_2;
      direction : input;
      capacitance : 1.0;
      max_transition : 320;
      related_power_pin : VDD_SNS;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("500.0");
        }
        fall_constraint (scalar) {
          values ("500.0");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("100.0");
        }
        fall_constraint (scalar) {
          values ("100.0");
        }
      }
    }
    pin (valid) {
      direction : output;
      max_capacitance : 40;
      related_power_pin : VDD_SNS;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (output_template) {
          values ("900.0, 906.0, 924.0", \
                  "900.0, 906.0, 924.0");
        }
        rise_transition (output_template) {
          values ("12.0, 25.0, 62.0", \
                  "12.0, 25.0, 62.0");
        }
        cell_fall (output_template) {
          values ("900.0, 906.0, 924.0", \
                  "900.0, 906.0, 924.0");
        }
        fall_transition (output_template) {
          values ("12.0, 25.0, 62.0", \
                  "12.0, 25.0, 62.0");
        }
      }
    }
    bus (code) {
      bus_type : bus_12;
      direction : output;
      max_capacitance : 40;
      related_power_pin : VDD_SNS;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (output_template) {
          values ("900.0, 906.0, 924.0", \
                  "900.0, 906.0, 924.0");
        }
        rise_transition (output_template) {
          values ("12.0, 25.0, 62.0", \
                  "12.0, 25.0, 62.0");
        }
        cell_fall (output_template) {
          values ("900.0, 906.0, 924.0", \
                  "900.0, 906.0, 924.0");
        }
        fall_transition (output_template) {
          values ("12.0, 25.0, 62.0", \
                  "12.0, 25.0, 62.0");
        }
      }
    }
  }
}
