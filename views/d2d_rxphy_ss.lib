/* d2d_rxphy at SS, 0.63 V, 100 C; written by views/gen_phy_views.py */
library (d2d_rxphy_SS) {
  technology (cmos);
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1mA";
  leakage_power_unit : "1uW";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1, pf);
  voltage_map (VDD, 0.63);
  voltage_map (VSS, 0.00);
  nom_process : 1;
  nom_temperature : 100;
  nom_voltage : 0.63;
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
          values ("0.40000, 0.40599, 0.41198, 0.42229, 0.44142, 0.47879");
        }
        cell_fall (output_load) {
          values ("0.40000, 0.40555, 0.41110, 0.42007, 0.43550, 0.46419");
        }
        rise_transition (output_load) {
          values ("0.01147, 0.02117, 0.03087, 0.05047, 0.09062, 0.17228");
        }
        fall_transition (output_load) {
          values ("0.01359, 0.02072, 0.02785, 0.04162, 0.06906, 0.12498");
        }
      }
      /* earliest change: a second arc, kept apart from the first by its sdf_cond */
      timing () {
        related_pin : "wclk_a";
        timing_type : rising_edge;
        sdf_cond : "earliest";
        cell_rise (output_load) {
          values ("0.19174, 0.19773, 0.20373, 0.21403, 0.23316, 0.27053");
        }
        cell_fall (output_load) {
          values ("0.19174, 0.19729, 0.20284, 0.21181, 0.22724, 0.25593");
        }
        rise_transition (output_load) {
          values ("0.01147, 0.02117, 0.03087, 0.05047, 0.09062, 0.17228");
        }
        fall_transition (output_load) {
          values ("0.01359, 0.02072, 0.02785, 0.04162, 0.06906, 0.12498");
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
          values ("0.40000, 0.40599, 0.41198, 0.42229, 0.44142, 0.47879");
        }
        cell_fall (output_load) {
          values ("0.40000, 0.40555, 0.41110, 0.42007, 0.43550, 0.46419");
        }
        rise_transition (output_load) {
          values ("0.01147, 0.02117, 0.03087, 0.05047, 0.09062, 0.17228");
        }
        fall_transition (output_load) {
          values ("0.01359, 0.02072, 0.02785, 0.04162, 0.06906, 0.12498");
        }
      }
      /* earliest change: a second arc, kept apart from the first by its sdf_cond */
      timing () {
        related_pin : "wclk_b";
        timing_type : rising_edge;
        sdf_cond : "earliest";
        cell_rise (output_load) {
          values ("0.19174, 0.19773, 0.20373, 0.21403, 0.23316, 0.27053");
        }
        cell_fall (output_load) {
          values ("0.19174, 0.19729, 0.20284, 0.21181, 0.22724, 0.25593");
        }
        rise_transition (output_load) {
          values ("0.01147, 0.02117, 0.03087, 0.05047, 0.09062, 0.17228");
        }
        fall_transition (output_load) {
          values ("0.01359, 0.02072, 0.02785, 0.04162, 0.06906, 0.12498");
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
          values ("0.37000, 0.37599, 0.38198, 0.39229, 0.41142, 0.44879");
        }
        cell_fall (output_load) {
          values ("0.37000, 0.37555, 0.38110, 0.39007, 0.40550, 0.43419");
        }
        rise_transition (output_load) {
          values ("0.01147, 0.02117, 0.03087, 0.05047, 0.09062, 0.17228");
        }
        fall_transition (output_load) {
          values ("0.01359, 0.02072, 0.02785, 0.04162, 0.06906, 0.12498");
        }
      }
      /* earliest change: a second arc, kept apart from the first by its sdf_cond */
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "earliest";
        cell_rise (output_load) {
          values ("0.17736, 0.18335, 0.18934, 0.19965, 0.21878, 0.25615");
        }
        cell_fall (output_load) {
          values ("0.17736, 0.18291, 0.18846, 0.19743, 0.21286, 0.24155");
        }
        rise_transition (output_load) {
          values ("0.01147, 0.02117, 0.03087, 0.05047, 0.09062, 0.17228");
        }
        fall_transition (output_load) {
          values ("0.01359, 0.02072, 0.02785, 0.04162, 0.06906, 0.12498");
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
          values ("0.37000, 0.37599, 0.38198, 0.39229, 0.41142, 0.44879");
        }
        cell_fall (output_load) {
          values ("0.37000, 0.37555, 0.38110, 0.39007, 0.40550, 0.43419");
        }
        rise_transition (output_load) {
          values ("0.01147, 0.02117, 0.03087, 0.05047, 0.09062, 0.17228");
        }
        fall_transition (output_load) {
          values ("0.01359, 0.02072, 0.02785, 0.04162, 0.06906, 0.12498");
        }
      }
      /* earliest change: a second arc, kept apart from the first by its sdf_cond */
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "earliest";
        cell_rise (output_load) {
          values ("0.17736, 0.18335, 0.18934, 0.19965, 0.21878, 0.25615");
        }
        cell_fall (output_load) {
          values ("0.17736, 0.18291, 0.18846, 0.19743, 0.21286, 0.24155");
        }
        rise_transition (output_load) {
          values ("0.01147, 0.02117, 0.03087, 0.05047, 0.09062, 0.17228");
        }
        fall_transition (output_load) {
          values ("0.01359, 0.02072, 0.02785, 0.04162, 0.06906, 0.12498");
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
          values ("0.26000, 0.26599, 0.27198, 0.28229, 0.30142, 0.33879");
        }
        cell_fall (output_load) {
          values ("0.26000, 0.26555, 0.27110, 0.28007, 0.29550, 0.32419");
        }
        rise_transition (output_load) {
          values ("0.01147, 0.02117, 0.03087, 0.05047, 0.09062, 0.17228");
        }
        fall_transition (output_load) {
          values ("0.01359, 0.02072, 0.02785, 0.04162, 0.06906, 0.12498");
        }
      }
      /* earliest change: a second arc, kept apart from the first by its sdf_cond */
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "earliest";
        cell_rise (output_load) {
          values ("0.12463, 0.13062, 0.13662, 0.14692, 0.16605, 0.20342");
        }
        cell_fall (output_load) {
          values ("0.12463, 0.13018, 0.13573, 0.14471, 0.16013, 0.18882");
        }
        rise_transition (output_load) {
          values ("0.01147, 0.02117, 0.03087, 0.05047, 0.09062, 0.17228");
        }
        fall_transition (output_load) {
          values ("0.01359, 0.02072, 0.02785, 0.04162, 0.06906, 0.12498");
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
          values ("0.26000, 0.26599, 0.27198, 0.28229, 0.30142, 0.33879");
        }
        cell_fall (output_load) {
          values ("0.26000, 0.26555, 0.27110, 0.28007, 0.29550, 0.32419");
        }
        rise_transition (output_load) {
          values ("0.01147, 0.02117, 0.03087, 0.05047, 0.09062, 0.17228");
        }
        fall_transition (output_load) {
          values ("0.01359, 0.02072, 0.02785, 0.04162, 0.06906, 0.12498");
        }
      }
      /* earliest change: a second arc, kept apart from the first by its sdf_cond */
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "earliest";
        cell_rise (output_load) {
          values ("0.12463, 0.13062, 0.13662, 0.14692, 0.16605, 0.20342");
        }
        cell_fall (output_load) {
          values ("0.12463, 0.13018, 0.13573, 0.14471, 0.16013, 0.18882");
        }
        rise_transition (output_load) {
          values ("0.01147, 0.02117, 0.03087, 0.05047, 0.09062, 0.17228");
        }
        fall_transition (output_load) {
          values ("0.01359, 0.02072, 0.02785, 0.04162, 0.06906, 0.12498");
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
          values ("0.26000, 0.26599, 0.27198, 0.28229, 0.30142, 0.33879");
        }
        cell_fall (output_load) {
          values ("0.26000, 0.26555, 0.27110, 0.28007, 0.29550, 0.32419");
        }
        rise_transition (output_load) {
          values ("0.01147, 0.02117, 0.03087, 0.05047, 0.09062, 0.17228");
        }
        fall_transition (output_load) {
          values ("0.01359, 0.02072, 0.02785, 0.04162, 0.06906, 0.12498");
        }
      }
      /* earliest change: a second arc, kept apart from the first by its sdf_cond */
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "earliest";
        cell_rise (output_load) {
          values ("0.12463, 0.13062, 0.13662, 0.14692, 0.16605, 0.20342");
        }
        cell_fall (output_load) {
          values ("0.12463, 0.13018, 0.13573, 0.14471, 0.16013, 0.18882");
        }
        rise_transition (output_load) {
          values ("0.01147, 0.02117, 0.03087, 0.05047, 0.09062, 0.17228");
        }
        fall_transition (output_load) {
          values ("0.01359, 0.02072, 0.02785, 0.04162, 0.06906, 0.12498");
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
          values ("0.26000, 0.26599, 0.27198, 0.28229, 0.30142, 0.33879");
        }
        cell_fall (output_load) {
          values ("0.26000, 0.26555, 0.27110, 0.28007, 0.29550, 0.32419");
        }
        rise_transition (output_load) {
          values ("0.01147, 0.02117, 0.03087, 0.05047, 0.09062, 0.17228");
        }
        fall_transition (output_load) {
          values ("0.01359, 0.02072, 0.02785, 0.04162, 0.06906, 0.12498");
        }
      }
      /* earliest change: a second arc, kept apart from the first by its sdf_cond */
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "earliest";
        cell_rise (output_load) {
          values ("0.12463, 0.13062, 0.13662, 0.14692, 0.16605, 0.20342");
        }
        cell_fall (output_load) {
          values ("0.12463, 0.13018, 0.13573, 0.14471, 0.16013, 0.18882");
        }
        rise_transition (output_load) {
          values ("0.01147, 0.02117, 0.03087, 0.05047, 0.09062, 0.17228");
        }
        fall_transition (output_load) {
          values ("0.01359, 0.02072, 0.02785, 0.04162, 0.06906, 0.12498");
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
          values ("0.37000, 0.37599, 0.38198, 0.39229, 0.41142, 0.44879");
        }
        cell_fall (output_load) {
          values ("0.37000, 0.37555, 0.38110, 0.39007, 0.40550, 0.43419");
        }
        rise_transition (output_load) {
          values ("0.01147, 0.02117, 0.03087, 0.05047, 0.09062, 0.17228");
        }
        fall_transition (output_load) {
          values ("0.01359, 0.02072, 0.02785, 0.04162, 0.06906, 0.12498");
        }
      }
      /* earliest change: a second arc, kept apart from the first by its sdf_cond */
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "earliest";
        cell_rise (output_load) {
          values ("0.17736, 0.18335, 0.18934, 0.19965, 0.21878, 0.25615");
        }
        cell_fall (output_load) {
          values ("0.17736, 0.18291, 0.18846, 0.19743, 0.21286, 0.24155");
        }
        rise_transition (output_load) {
          values ("0.01147, 0.02117, 0.03087, 0.05047, 0.09062, 0.17228");
        }
        fall_transition (output_load) {
          values ("0.01359, 0.02072, 0.02785, 0.04162, 0.06906, 0.12498");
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
          values ("0.37000, 0.37599, 0.38198, 0.39229, 0.41142, 0.44879");
        }
        cell_fall (output_load) {
          values ("0.37000, 0.37555, 0.38110, 0.39007, 0.40550, 0.43419");
        }
        rise_transition (output_load) {
          values ("0.01147, 0.02117, 0.03087, 0.05047, 0.09062, 0.17228");
        }
        fall_transition (output_load) {
          values ("0.01359, 0.02072, 0.02785, 0.04162, 0.06906, 0.12498");
        }
      }
      /* earliest change: a second arc, kept apart from the first by its sdf_cond */
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "earliest";
        cell_rise (output_load) {
          values ("0.17736, 0.18335, 0.18934, 0.19965, 0.21878, 0.25615");
        }
        cell_fall (output_load) {
          values ("0.17736, 0.18291, 0.18846, 0.19743, 0.21286, 0.24155");
        }
        rise_transition (output_load) {
          values ("0.01147, 0.02117, 0.03087, 0.05047, 0.09062, 0.17228");
        }
        fall_transition (output_load) {
          values ("0.01359, 0.02072, 0.02785, 0.04162, 0.06906, 0.12498");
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
          values ("0.37000, 0.37599, 0.38198, 0.39229, 0.41142, 0.44879");
        }
        cell_fall (output_load) {
          values ("0.37000, 0.37555, 0.38110, 0.39007, 0.40550, 0.43419");
        }
        rise_transition (output_load) {
          values ("0.01147, 0.02117, 0.03087, 0.05047, 0.09062, 0.17228");
        }
        fall_transition (output_load) {
          values ("0.01359, 0.02072, 0.02785, 0.04162, 0.06906, 0.12498");
        }
      }
      /* earliest change: a second arc, kept apart from the first by its sdf_cond */
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "earliest";
        cell_rise (output_load) {
          values ("0.17736, 0.18335, 0.18934, 0.19965, 0.21878, 0.25615");
        }
        cell_fall (output_load) {
          values ("0.17736, 0.18291, 0.18846, 0.19743, 0.21286, 0.24155");
        }
        rise_transition (output_load) {
          values ("0.01147, 0.02117, 0.03087, 0.05047, 0.09062, 0.17228");
        }
        fall_transition (output_load) {
          values ("0.01359, 0.02072, 0.02785, 0.04162, 0.06906, 0.12498");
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
          values ("0.37000, 0.37599, 0.38198, 0.39229, 0.41142, 0.44879");
        }
        cell_fall (output_load) {
          values ("0.37000, 0.37555, 0.38110, 0.39007, 0.40550, 0.43419");
        }
        rise_transition (output_load) {
          values ("0.01147, 0.02117, 0.03087, 0.05047, 0.09062, 0.17228");
        }
        fall_transition (output_load) {
          values ("0.01359, 0.02072, 0.02785, 0.04162, 0.06906, 0.12498");
        }
      }
      /* earliest change: a second arc, kept apart from the first by its sdf_cond */
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "earliest";
        cell_rise (output_load) {
          values ("0.17736, 0.18335, 0.18934, 0.19965, 0.21878, 0.25615");
        }
        cell_fall (output_load) {
          values ("0.17736, 0.18291, 0.18846, 0.19743, 0.21286, 0.24155");
        }
        rise_transition (output_load) {
          values ("0.01147, 0.02117, 0.03087, 0.05047, 0.09062, 0.17228");
        }
        fall_transition (output_load) {
          values ("0.01359, 0.02072, 0.02785, 0.04162, 0.06906, 0.12498");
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
          values ("0.37000, 0.37599, 0.38198, 0.39229, 0.41142, 0.44879");
        }
        cell_fall (output_load) {
          values ("0.37000, 0.37555, 0.38110, 0.39007, 0.40550, 0.43419");
        }
        rise_transition (output_load) {
          values ("0.01147, 0.02117, 0.03087, 0.05047, 0.09062, 0.17228");
        }
        fall_transition (output_load) {
          values ("0.01359, 0.02072, 0.02785, 0.04162, 0.06906, 0.12498");
        }
      }
      /* earliest change: a second arc, kept apart from the first by its sdf_cond */
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "earliest";
        cell_rise (output_load) {
          values ("0.17736, 0.18335, 0.18934, 0.19965, 0.21878, 0.25615");
        }
        cell_fall (output_load) {
          values ("0.17736, 0.18291, 0.18846, 0.19743, 0.21286, 0.24155");
        }
        rise_transition (output_load) {
          values ("0.01147, 0.02117, 0.03087, 0.05047, 0.09062, 0.17228");
        }
        fall_transition (output_load) {
          values ("0.01359, 0.02072, 0.02785, 0.04162, 0.06906, 0.12498");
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
          values ("0.37000, 0.37599, 0.38198, 0.39229, 0.41142, 0.44879");
        }
        cell_fall (output_load) {
          values ("0.37000, 0.37555, 0.38110, 0.39007, 0.40550, 0.43419");
        }
        rise_transition (output_load) {
          values ("0.01147, 0.02117, 0.03087, 0.05047, 0.09062, 0.17228");
        }
        fall_transition (output_load) {
          values ("0.01359, 0.02072, 0.02785, 0.04162, 0.06906, 0.12498");
        }
      }
      /* earliest change: a second arc, kept apart from the first by its sdf_cond */
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "earliest";
        cell_rise (output_load) {
          values ("0.17736, 0.18335, 0.18934, 0.19965, 0.21878, 0.25615");
        }
        cell_fall (output_load) {
          values ("0.17736, 0.18291, 0.18846, 0.19743, 0.21286, 0.24155");
        }
        rise_transition (output_load) {
          values ("0.01147, 0.02117, 0.03087, 0.05047, 0.09062, 0.17228");
        }
        fall_transition (output_load) {
          values ("0.01359, 0.02072, 0.02785, 0.04162, 0.06906, 0.12498");
        }
      }
    }
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.000511;
      related_power_pin : VDD;
      related_ground_pin : VSS;
    }
  }
}
