/* d2d_rxphy at TT, 0.70 V, 25 C; written by views/gen_phy_views.py */
library (d2d_rxphy_TT) {
  technology (cmos);
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1mA";
  leakage_power_unit : "1uW";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1, pf);
  voltage_map (VDD, 0.70);
  voltage_map (VSS, 0.00);
  nom_process : 1;
  nom_temperature : 25;
  nom_voltage : 0.70;
  operating_conditions (PVT_0P7V_25C) {
    process : 1;
    temperature : 25;
    voltage : 0.70;
  }
  default_operating_conditions : PVT_0P7V_25C;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1;
  lu_table_template (output_load) {
    variable_1 : total_output_net_capacitance;
    index_1 ("0.00000, 0.00288, 0.00576, 0.01152, 0.02304, 0.04608");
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
  type (bus_64) {
    base_type : array;
    data_type : bit;
    bit_width : 64;
    bit_from : 63;
    bit_to : 0;
    downto : true;
  }
  type (bus_180) {
    base_type : array;
    data_type : bit;
    bit_width : 180;
    bit_from : 179;
    bit_to : 0;
    downto : true;
  }
  type (bus_288) {
    base_type : array;
    data_type : bit;
    bit_width : 288;
    bit_from : 287;
    bit_to : 0;
    downto : true;
  }
  cell (d2d_rxphy) {
    area : 21600.0;
    interface_timing : true;
    dont_touch : true;
    /* The supply draw is carried by the sign-off configuration, so none is stated here */
    cell_leakage_power : 0;
    pg_pin (VDD) {
      voltage_name : VDD;
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      voltage_name : VSS;
      pg_type : primary_ground;
    }
    bus (lane_a) {
      bus_type : bus_288;
      direction : output;
      max_capacitance : 0.04608;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      /* latest change of the output */
      timing () {
        related_pin : "wclk_a";
        timing_type : rising_edge;
        cell_rise (output_load) {
          values ("0.40000, 0.40399, 0.40799, 0.41442, 0.42638, 0.44959");
        }
        cell_fall (output_load) {
          values ("0.40000, 0.40363, 0.40725, 0.41319, 0.42347, 0.44269");
        }
        rise_transition (output_load) {
          values ("0.00763, 0.01371, 0.01979, 0.03197, 0.05689, 0.10763");
        }
        fall_transition (output_load) {
          values ("0.00830, 0.01315, 0.01799, 0.02734, 0.04608, 0.08428");
        }
      }
      /* earliest change: a second arc, kept apart from the first by its sdf_cond */
      timing () {
        related_pin : "wclk_a";
        timing_type : rising_edge;
        sdf_cond : "earliest";
        cell_rise (output_load) {
          values ("0.13344, 0.13743, 0.14142, 0.14786, 0.15981, 0.18302");
        }
        cell_fall (output_load) {
          values ("0.13344, 0.13706, 0.14069, 0.14663, 0.15691, 0.17613");
        }
        rise_transition (output_load) {
          values ("0.00763, 0.01371, 0.01979, 0.03197, 0.05689, 0.10763");
        }
        fall_transition (output_load) {
          values ("0.00830, 0.01315, 0.01799, 0.02734, 0.04608, 0.08428");
        }
      }
    }
    bus (lane_b) {
      bus_type : bus_288;
      direction : output;
      max_capacitance : 0.04608;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      /* latest change of the output */
      timing () {
        related_pin : "wclk_b";
        timing_type : rising_edge;
        cell_rise (output_load) {
          values ("0.40000, 0.40399, 0.40799, 0.41442, 0.42638, 0.44959");
        }
        cell_fall (output_load) {
          values ("0.40000, 0.40363, 0.40725, 0.41319, 0.42347, 0.44269");
        }
        rise_transition (output_load) {
          values ("0.00763, 0.01371, 0.01979, 0.03197, 0.05689, 0.10763");
        }
        fall_transition (output_load) {
          values ("0.00830, 0.01315, 0.01799, 0.02734, 0.04608, 0.08428");
        }
      }
      /* earliest change: a second arc, kept apart from the first by its sdf_cond */
      timing () {
        related_pin : "wclk_b";
        timing_type : rising_edge;
        sdf_cond : "earliest";
        cell_rise (output_load) {
          values ("0.13344, 0.13743, 0.14142, 0.14786, 0.15981, 0.18302");
        }
        cell_fall (output_load) {
          values ("0.13344, 0.13706, 0.14069, 0.14663, 0.15691, 0.17613");
        }
        rise_transition (output_load) {
          values ("0.00763, 0.01371, 0.01979, 0.03197, 0.05689, 0.10763");
        }
        fall_transition (output_load) {
          values ("0.00830, 0.01315, 0.01799, 0.02734, 0.04608, 0.08428");
        }
      }
    }
    pin (wclk_a) {
      direction : output;
      max_capacitance : 0.04608;
      related_power_pin : VDD;
      related_ground_pin : VSS;
    }
    pin (wclk_b) {
      direction : output;
      max_capacitance : 0.04608;
      related_power_pin : VDD;
      related_ground_pin : VSS;
    }
    pin (lock_a) {
      direction : output;
      max_capacitance : 0.04608;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      /* latest change of the output */
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (output_load) {
          values ("0.37000, 0.37399, 0.37799, 0.38442, 0.39638, 0.41959");
        }
        cell_fall (output_load) {
          values ("0.37000, 0.37363, 0.37725, 0.38319, 0.39347, 0.41269");
        }
        rise_transition (output_load) {
          values ("0.00763, 0.01371, 0.01979, 0.03197, 0.05689, 0.10763");
        }
        fall_transition (output_load) {
          values ("0.00830, 0.01315, 0.01799, 0.02734, 0.04608, 0.08428");
        }
      }
      /* earliest change: a second arc, kept apart from the first by its sdf_cond */
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "earliest";
        cell_rise (output_load) {
          values ("0.12343, 0.12742, 0.13142, 0.13785, 0.14981, 0.17302");
        }
        cell_fall (output_load) {
          values ("0.12343, 0.12706, 0.13068, 0.13662, 0.14690, 0.16612");
        }
        rise_transition (output_load) {
          values ("0.00763, 0.01371, 0.01979, 0.03197, 0.05689, 0.10763");
        }
        fall_transition (output_load) {
          values ("0.00830, 0.01315, 0.01799, 0.02734, 0.04608, 0.08428");
        }
      }
    }
    pin (lock_b) {
      direction : output;
      max_capacitance : 0.04608;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      /* latest change of the output */
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (output_load) {
          values ("0.37000, 0.37399, 0.37799, 0.38442, 0.39638, 0.41959");
        }
        cell_fall (output_load) {
          values ("0.37000, 0.37363, 0.37725, 0.38319, 0.39347, 0.41269");
        }
        rise_transition (output_load) {
          values ("0.00763, 0.01371, 0.01979, 0.03197, 0.05689, 0.10763");
        }
        fall_transition (output_load) {
          values ("0.00830, 0.01315, 0.01799, 0.02734, 0.04608, 0.08428");
        }
      }
      /* earliest change: a second arc, kept apart from the first by its sdf_cond */
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "earliest";
        cell_rise (output_load) {
          values ("0.12343, 0.12742, 0.13142, 0.13785, 0.14981, 0.17302");
        }
        cell_fall (output_load) {
          values ("0.12343, 0.12706, 0.13068, 0.13662, 0.14690, 0.16612");
        }
        rise_transition (output_load) {
          values ("0.00763, 0.01371, 0.01979, 0.03197, 0.05689, 0.10763");
        }
        fall_transition (output_load) {
          values ("0.00830, 0.01315, 0.01799, 0.02734, 0.04608, 0.08428");
        }
      }
    }
    pin (sb_a_valid) {
      direction : output;
      max_capacitance : 0.04608;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      /* latest change of the output */
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (output_load) {
          values ("0.26000, 0.26399, 0.26799, 0.27442, 0.28638, 0.30959");
        }
        cell_fall (output_load) {
          values ("0.26000, 0.26363, 0.26725, 0.27319, 0.28347, 0.30269");
        }
        rise_transition (output_load) {
          values ("0.00763, 0.01371, 0.01979, 0.03197, 0.05689, 0.10763");
        }
        fall_transition (output_load) {
          values ("0.00830, 0.01315, 0.01799, 0.02734, 0.04608, 0.08428");
        }
      }
      /* earliest change: a second arc, kept apart from the first by its sdf_cond */
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "earliest";
        cell_rise (output_load) {
          values ("0.08673, 0.09073, 0.09472, 0.10115, 0.11311, 0.13632");
        }
        cell_fall (output_load) {
          values ("0.08673, 0.09036, 0.09399, 0.09992, 0.11020, 0.12943");
        }
        rise_transition (output_load) {
          values ("0.00763, 0.01371, 0.01979, 0.03197, 0.05689, 0.10763");
        }
        fall_transition (output_load) {
          values ("0.00830, 0.01315, 0.01799, 0.02734, 0.04608, 0.08428");
        }
      }
    }
    bus (sb_a_data) {
      bus_type : bus_64;
      direction : output;
      max_capacitance : 0.04608;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      /* latest change of the output */
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (output_load) {
          values ("0.26000, 0.26399, 0.26799, 0.27442, 0.28638, 0.30959");
        }
        cell_fall (output_load) {
          values ("0.26000, 0.26363, 0.26725, 0.27319, 0.28347, 0.30269");
        }
        rise_transition (output_load) {
          values ("0.00763, 0.01371, 0.01979, 0.03197, 0.05689, 0.10763");
        }
        fall_transition (output_load) {
          values ("0.00830, 0.01315, 0.01799, 0.02734, 0.04608, 0.08428");
        }
      }
      /* earliest change: a second arc, kept apart from the first by its sdf_cond */
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "earliest";
        cell_rise (output_load) {
          values ("0.08673, 0.09073, 0.09472, 0.10115, 0.11311, 0.13632");
        }
        cell_fall (output_load) {
          values ("0.08673, 0.09036, 0.09399, 0.09992, 0.11020, 0.12943");
        }
        rise_transition (output_load) {
          values ("0.00763, 0.01371, 0.01979, 0.03197, 0.05689, 0.10763");
        }
        fall_transition (output_load) {
          values ("0.00830, 0.01315, 0.01799, 0.02734, 0.04608, 0.08428");
        }
      }
    }
    pin (sb_b_valid) {
      direction : output;
      max_capacitance : 0.04608;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      /* latest change of the output */
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (output_load) {
          values ("0.26000, 0.26399, 0.26799, 0.27442, 0.28638, 0.30959");
        }
        cell_fall (output_load) {
          values ("0.26000, 0.26363, 0.26725, 0.27319, 0.28347, 0.30269");
        }
        rise_transition (output_load) {
          values ("0.00763, 0.01371, 0.01979, 0.03197, 0.05689, 0.10763");
        }
        fall_transition (output_load) {
          values ("0.00830, 0.01315, 0.01799, 0.02734, 0.04608, 0.08428");
        }
      }
      /* earliest change: a second arc, kept apart from the first by its sdf_cond */
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "earliest";
        cell_rise (output_load) {
          values ("0.08673, 0.09073, 0.09472, 0.10115, 0.11311, 0.13632");
        }
        cell_fall (output_load) {
          values ("0.08673, 0.09036, 0.09399, 0.09992, 0.11020, 0.12943");
        }
        rise_transition (output_load) {
          values ("0.00763, 0.01371, 0.01979, 0.03197, 0.05689, 0.10763");
        }
        fall_transition (output_load) {
          values ("0.00830, 0.01315, 0.01799, 0.02734, 0.04608, 0.08428");
        }
      }
    }
    bus (sb_b_data) {
      bus_type : bus_64;
      direction : output;
      max_capacitance : 0.04608;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      /* latest change of the output */
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (output_load) {
          values ("0.26000, 0.26399, 0.26799, 0.27442, 0.28638, 0.30959");
        }
        cell_fall (output_load) {
          values ("0.26000, 0.26363, 0.26725, 0.27319, 0.28347, 0.30269");
        }
        rise_transition (output_load) {
          values ("0.00763, 0.01371, 0.01979, 0.03197, 0.05689, 0.10763");
        }
        fall_transition (output_load) {
          values ("0.00830, 0.01315, 0.01799, 0.02734, 0.04608, 0.08428");
        }
      }
      /* earliest change: a second arc, kept apart from the first by its sdf_cond */
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "earliest";
        cell_rise (output_load) {
          values ("0.08673, 0.09073, 0.09472, 0.10115, 0.11311, 0.13632");
        }
        cell_fall (output_load) {
          values ("0.08673, 0.09036, 0.09399, 0.09992, 0.11020, 0.12943");
        }
        rise_transition (output_load) {
          values ("0.00763, 0.01371, 0.01979, 0.03197, 0.05689, 0.10763");
        }
        fall_transition (output_load) {
          values ("0.00830, 0.01315, 0.01799, 0.02734, 0.04608, 0.08428");
        }
      }
    }
    bus (cfg_a_skew) {
      bus_type : bus_180;
      direction : output;
      max_capacitance : 0.04608;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      /* latest change of the output */
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (output_load) {
          values ("0.37000, 0.37399, 0.37799, 0.38442, 0.39638, 0.41959");
        }
        cell_fall (output_load) {
          values ("0.37000, 0.37363, 0.37725, 0.38319, 0.39347, 0.41269");
        }
        rise_transition (output_load) {
          values ("0.00763, 0.01371, 0.01979, 0.03197, 0.05689, 0.10763");
        }
        fall_transition (output_load) {
          values ("0.00830, 0.01315, 0.01799, 0.02734, 0.04608, 0.08428");
        }
      }
      /* earliest change: a second arc, kept apart from the first by its sdf_cond */
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "earliest";
        cell_rise (output_load) {
          values ("0.12343, 0.12742, 0.13142, 0.13785, 0.14981, 0.17302");
        }
        cell_fall (output_load) {
          values ("0.12343, 0.12706, 0.13068, 0.13662, 0.14690, 0.16612");
        }
        rise_transition (output_load) {
          values ("0.00763, 0.01371, 0.01979, 0.03197, 0.05689, 0.10763");
        }
        fall_transition (output_load) {
          values ("0.00830, 0.01315, 0.01799, 0.02734, 0.04608, 0.08428");
        }
      }
    }
    bus (cfg_a_width) {
      bus_type : bus_2;
      direction : output;
      max_capacitance : 0.04608;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      /* latest change of the output */
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (output_load) {
          values ("0.37000, 0.37399, 0.37799, 0.38442, 0.39638, 0.41959");
        }
        cell_fall (output_load) {
          values ("0.37000, 0.37363, 0.37725, 0.38319, 0.39347, 0.41269");
        }
        rise_transition (output_load) {
          values ("0.00763, 0.01371, 0.01979, 0.03197, 0.05689, 0.10763");
        }
        fall_transition (output_load) {
          values ("0.00830, 0.01315, 0.01799, 0.02734, 0.04608, 0.08428");
        }
      }
      /* earliest change: a second arc, kept apart from the first by its sdf_cond */
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "earliest";
        cell_rise (output_load) {
          values ("0.12343, 0.12742, 0.13142, 0.13785, 0.14981, 0.17302");
        }
        cell_fall (output_load) {
          values ("0.12343, 0.12706, 0.13068, 0.13662, 0.14690, 0.16612");
        }
        rise_transition (output_load) {
          values ("0.00763, 0.01371, 0.01979, 0.03197, 0.05689, 0.10763");
        }
        fall_transition (output_load) {
          values ("0.00830, 0.01315, 0.01799, 0.02734, 0.04608, 0.08428");
        }
      }
    }
    bus (cfg_a_repair) {
      bus_type : bus_12;
      direction : output;
      max_capacitance : 0.04608;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      /* latest change of the output */
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (output_load) {
          values ("0.37000, 0.37399, 0.37799, 0.38442, 0.39638, 0.41959");
        }
        cell_fall (output_load) {
          values ("0.37000, 0.37363, 0.37725, 0.38319, 0.39347, 0.41269");
        }
        rise_transition (output_load) {
          values ("0.00763, 0.01371, 0.01979, 0.03197, 0.05689, 0.10763");
        }
        fall_transition (output_load) {
          values ("0.00830, 0.01315, 0.01799, 0.02734, 0.04608, 0.08428");
        }
      }
      /* earliest change: a second arc, kept apart from the first by its sdf_cond */
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "earliest";
        cell_rise (output_load) {
          values ("0.12343, 0.12742, 0.13142, 0.13785, 0.14981, 0.17302");
        }
        cell_fall (output_load) {
          values ("0.12343, 0.12706, 0.13068, 0.13662, 0.14690, 0.16612");
        }
        rise_transition (output_load) {
          values ("0.00763, 0.01371, 0.01979, 0.03197, 0.05689, 0.10763");
        }
        fall_transition (output_load) {
          values ("0.00830, 0.01315, 0.01799, 0.02734, 0.04608, 0.08428");
        }
      }
    }
    bus (cfg_b_skew) {
      bus_type : bus_180;
      direction : output;
      max_capacitance : 0.04608;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      /* latest change of the output */
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (output_load) {
          values ("0.37000, 0.37399, 0.37799, 0.38442, 0.39638, 0.41959");
        }
        cell_fall (output_load) {
          values ("0.37000, 0.37363, 0.37725, 0.38319, 0.39347, 0.41269");
        }
        rise_transition (output_load) {
          values ("0.00763, 0.01371, 0.01979, 0.03197, 0.05689, 0.10763");
        }
        fall_transition (output_load) {
          values ("0.00830, 0.01315, 0.01799, 0.02734, 0.04608, 0.08428");
        }
      }
      /* earliest change: a second arc, kept apart from the first by its sdf_cond */
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "earliest";
        cell_rise (output_load) {
          values ("0.12343, 0.12742, 0.13142, 0.13785, 0.14981, 0.17302");
        }
        cell_fall (output_load) {
          values ("0.12343, 0.12706, 0.13068, 0.13662, 0.14690, 0.16612");
        }
        rise_transition (output_load) {
          values ("0.00763, 0.01371, 0.01979, 0.03197, 0.05689, 0.10763");
        }
        fall_transition (output_load) {
          values ("0.00830, 0.01315, 0.01799, 0.02734, 0.04608, 0.08428");
        }
      }
    }
    bus (cfg_b_width) {
      bus_type : bus_2;
      direction : output;
      max_capacitance : 0.04608;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      /* latest change of the output */
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (output_load) {
          values ("0.37000, 0.37399, 0.37799, 0.38442, 0.39638, 0.41959");
        }
        cell_fall (output_load) {
          values ("0.37000, 0.37363, 0.37725, 0.38319, 0.39347, 0.41269");
        }
        rise_transition (output_load) {
          values ("0.00763, 0.01371, 0.01979, 0.03197, 0.05689, 0.10763");
        }
        fall_transition (output_load) {
          values ("0.00830, 0.01315, 0.01799, 0.02734, 0.04608, 0.08428");
        }
      }
      /* earliest change: a second arc, kept apart from the first by its sdf_cond */
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "earliest";
        cell_rise (output_load) {
          values ("0.12343, 0.12742, 0.13142, 0.13785, 0.14981, 0.17302");
        }
        cell_fall (output_load) {
          values ("0.12343, 0.12706, 0.13068, 0.13662, 0.14690, 0.16612");
        }
        rise_transition (output_load) {
          values ("0.00763, 0.01371, 0.01979, 0.03197, 0.05689, 0.10763");
        }
        fall_transition (output_load) {
          values ("0.00830, 0.01315, 0.01799, 0.02734, 0.04608, 0.08428");
        }
      }
    }
    bus (cfg_b_repair) {
      bus_type : bus_12;
      direction : output;
      max_capacitance : 0.04608;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      /* latest change of the output */
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (output_load) {
          values ("0.37000, 0.37399, 0.37799, 0.38442, 0.39638, 0.41959");
        }
        cell_fall (output_load) {
          values ("0.37000, 0.37363, 0.37725, 0.38319, 0.39347, 0.41269");
        }
        rise_transition (output_load) {
          values ("0.00763, 0.01371, 0.01979, 0.03197, 0.05689, 0.10763");
        }
        fall_transition (output_load) {
          values ("0.00830, 0.01315, 0.01799, 0.02734, 0.04608, 0.08428");
        }
      }
      /* earliest change: a second arc, kept apart from the first by its sdf_cond */
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "earliest";
        cell_rise (output_load) {
          values ("0.12343, 0.12742, 0.13142, 0.13785, 0.14981, 0.17302");
        }
        cell_fall (output_load) {
          values ("0.12343, 0.12706, 0.13068, 0.13662, 0.14690, 0.16612");
        }
        rise_transition (output_load) {
          values ("0.00763, 0.01371, 0.01979, 0.03197, 0.05689, 0.10763");
        }
        fall_transition (output_load) {
          values ("0.00830, 0.01315, 0.01799, 0.02734, 0.04608, 0.08428");
        }
      }
    }
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.000539;
      related_power_pin : VDD;
      related_ground_pin : VSS;
    }
  }
}
