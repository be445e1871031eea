/* d2d_rxphy at FF, 0.77 V, 0 C; written by views/gen_phy_views.py */
library (d2d_rxphy_FF) {
  technology (cmos);
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1mA";
  leakage_power_unit : "1uW";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1, pf);
  voltage_map (VDD, 0.77);
  voltage_map (VSS, 0.00);
  nom_process : 1;
  nom_temperature : 0;
  nom_voltage : 0.77;
  operating_conditions (PVT_0P77V_0C) {
    process : 1;
    temperature : 0;
    voltage : 0.77;
  }
  default_operating_conditions : PVT_0P77V_0C;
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
          values ("0.40000, 0.40273, 0.40546, 0.41000, 0.41809, 0.43364");
        }
        cell_fall (output_load) {
          values ("0.40000, 0.40261, 0.40522, 0.40950, 0.41691, 0.43069");
        }
        rise_transition (output_load) {
          values ("0.00561, 0.00985, 0.01410, 0.02248, 0.03957, 0.07445");
        }
        fall_transition (output_load) {
          values ("0.00579, 0.00937, 0.01295, 0.01990, 0.03381, 0.06214");
        }
      }
      /* earliest change: a second arc, kept apart from the first by its sdf_cond */
      timing () {
        related_pin : "wclk_a";
        timing_type : rising_edge;
        sdf_cond : "earliest";
        cell_rise (output_load) {
          values ("0.10000, 0.10273, 0.10546, 0.11000, 0.11809, 0.13364");
        }
        cell_fall (output_load) {
          values ("0.10000, 0.10261, 0.10522, 0.10950, 0.11691, 0.13069");
        }
        rise_transition (output_load) {
          values ("0.00561, 0.00985, 0.01410, 0.02248, 0.03957, 0.07445");
        }
        fall_transition (output_load) {
          values ("0.00579, 0.00937, 0.01295, 0.01990, 0.03381, 0.06214");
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
          values ("0.40000, 0.40273, 0.40546, 0.41000, 0.41809, 0.43364");
        }
        cell_fall (output_load) {
          values ("0.40000, 0.40261, 0.40522, 0.40950, 0.41691, 0.43069");
        }
        rise_transition (output_load) {
          values ("0.00561, 0.00985, 0.01410, 0.02248, 0.03957, 0.07445");
        }
        fall_transition (output_load) {
          values ("0.00579, 0.00937, 0.01295, 0.01990, 0.03381, 0.06214");
        }
      }
      /* earliest change: a second arc, kept apart from the first by its sdf_cond */
      timing () {
        related_pin : "wclk_b";
        timing_type : rising_edge;
        sdf_cond : "earliest";
        cell_rise (output_load) {
          values ("0.10000, 0.10273, 0.10546, 0.11000, 0.11809, 0.13364");
        }
        cell_fall (output_load) {
          values ("0.10000, 0.10261, 0.10522, 0.10950, 0.11691, 0.13069");
        }
        rise_transition (output_load) {
          values ("0.00561, 0.00985, 0.01410, 0.02248, 0.03957, 0.07445");
        }
        fall_transition (output_load) {
          values ("0.00579, 0.00937, 0.01295, 0.01990, 0.03381, 0.06214");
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
          values ("0.37000, 0.37273, 0.37546, 0.38000, 0.38809, 0.40364");
        }
        cell_fall (output_load) {
          values ("0.37000, 0.37261, 0.37522, 0.37950, 0.38691, 0.40069");
        }
        rise_transition (output_load) {
          values ("0.00561, 0.00985, 0.01410, 0.02248, 0.03957, 0.07445");
        }
        fall_transition (output_load) {
          values ("0.00579, 0.00937, 0.01295, 0.01990, 0.03381, 0.06214");
        }
      }
      /* earliest change: a second arc, kept apart from the first by its sdf_cond */
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "earliest";
        cell_rise (output_load) {
          values ("0.09250, 0.09523, 0.09796, 0.10250, 0.11059, 0.12614");
        }
        cell_fall (output_load) {
          values ("0.09250, 0.09511, 0.09772, 0.10200, 0.10941, 0.12319");
        }
        rise_transition (output_load) {
          values ("0.00561, 0.00985, 0.01410, 0.02248, 0.03957, 0.07445");
        }
        fall_transition (output_load) {
          values ("0.00579, 0.00937, 0.01295, 0.01990, 0.03381, 0.06214");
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
          values ("0.37000, 0.37273, 0.37546, 0.38000, 0.38809, 0.40364");
        }
        cell_fall (output_load) {
          values ("0.37000, 0.37261, 0.37522, 0.37950, 0.38691, 0.40069");
        }
        rise_transition (output_load) {
          values ("0.00561, 0.00985, 0.01410, 0.02248, 0.03957, 0.07445");
        }
        fall_transition (output_load) {
          values ("0.00579, 0.00937, 0.01295, 0.01990, 0.03381, 0.06214");
        }
      }
      /* earliest change: a second arc, kept apart from the first by its sdf_cond */
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "earliest";
        cell_rise (output_load) {
          values ("0.09250, 0.09523, 0.09796, 0.10250, 0.11059, 0.12614");
        }
        cell_fall (output_load) {
          values ("0.09250, 0.09511, 0.09772, 0.10200, 0.10941, 0.12319");
        }
        rise_transition (output_load) {
          values ("0.00561, 0.00985, 0.01410, 0.02248, 0.03957, 0.07445");
        }
        fall_transition (output_load) {
          values ("0.00579, 0.00937, 0.01295, 0.01990, 0.03381, 0.06214");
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
          values ("0.26000, 0.26273, 0.26546, 0.27000, 0.27809, 0.29364");
        }
        cell_fall (output_load) {
          values ("0.26000, 0.26261, 0.26522, 0.26950, 0.27691, 0.29069");
        }
        rise_transition (output_load) {
          values ("0.00561, 0.00985, 0.01410, 0.02248, 0.03957, 0.07445");
        }
        fall_transition (output_load) {
          values ("0.00579, 0.00937, 0.01295, 0.01990, 0.03381, 0.06214");
        }
      }
      /* earliest change: a second arc, kept apart from the first by its sdf_cond */
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "earliest";
        cell_rise (output_load) {
          values ("0.06500, 0.06773, 0.07046, 0.07500, 0.08309, 0.09864");
        }
        cell_fall (output_load) {
          values ("0.06500, 0.06761, 0.07022, 0.07450, 0.08191, 0.09569");
        }
        rise_transition (output_load) {
          values ("0.00561, 0.00985, 0.01410, 0.02248, 0.03957, 0.07445");
        }
        fall_transition (output_load) {
          values ("0.00579, 0.00937, 0.01295, 0.01990, 0.03381, 0.06214");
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
          values ("0.26000, 0.26273, 0.26546, 0.27000, 0.27809, 0.29364");
        }
        cell_fall (output_load) {
          values ("0.26000, 0.26261, 0.26522, 0.26950, 0.27691, 0.29069");
        }
        rise_transition (output_load) {
          values ("0.00561, 0.00985, 0.01410, 0.02248, 0.03957, 0.07445");
        }
        fall_transition (output_load) {
          values ("0.00579, 0.00937, 0.01295, 0.01990, 0.03381, 0.06214");
        }
      }
      /* earliest change: a second arc, kept apart from the first by its sdf_cond */
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "earliest";
        cell_rise (output_load) {
          values ("0.06500, 0.06773, 0.07046, 0.07500, 0.08309, 0.09864");
        }
        cell_fall (output_load) {
          values ("0.06500, 0.06761, 0.07022, 0.07450, 0.08191, 0.09569");
        }
        rise_transition (output_load) {
          values ("0.00561, 0.00985, 0.01410, 0.02248, 0.03957, 0.07445");
        }
        fall_transition (output_load) {
          values ("0.00579, 0.00937, 0.01295, 0.01990, 0.03381, 0.06214");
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
          values ("0.26000, 0.26273, 0.26546, 0.27000, 0.27809, 0.29364");
        }
        cell_fall (output_load) {
          values ("0.26000, 0.26261, 0.26522, 0.26950, 0.27691, 0.29069");
        }
        rise_transition (output_load) {
          values ("0.00561, 0.00985, 0.01410, 0.02248, 0.03957, 0.07445");
        }
        fall_transition (output_load) {
          values ("0.00579, 0.00937, 0.01295, 0.01990, 0.03381, 0.06214");
        }
      }
      /* earliest change: a second arc, kept apart from the first by its sdf_cond */
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "earliest";
        cell_rise (output_load) {
          values ("0.06500, 0.06773, 0.07046, 0.07500, 0.08309, 0.09864");
        }
        cell_fall (output_load) {
          values ("0.06500, 0.06761, 0.07022, 0.07450, 0.08191, 0.09569");
        }
        rise_transition (output_load) {
          values ("0.00561, 0.00985, 0.01410, 0.02248, 0.03957, 0.07445");
        }
        fall_transition (output_load) {
          values ("0.00579, 0.00937, 0.01295, 0.01990, 0.03381, 0.06214");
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
          values ("0.26000, 0.26273, 0.26546, 0.27000, 0.27809, 0.29364");
        }
        cell_fall (output_load) {
          values ("0.26000, 0.26261, 0.26522, 0.26950, 0.27691, 0.29069");
        }
        rise_transition (output_load) {
          values ("0.00561, 0.00985, 0.01410, 0.02248, 0.03957, 0.07445");
        }
        fall_transition (output_load) {
          values ("0.00579, 0.00937, 0.01295, 0.01990, 0.03381, 0.06214");
        }
      }
      /* earliest change: a second arc, kept apart from the first by its sdf_cond */
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "earliest";
        cell_rise (output_load) {
          values ("0.06500, 0.06773, 0.07046, 0.07500, 0.08309, 0.09864");
        }
        cell_fall (output_load) {
          values ("0.06500, 0.06761, 0.07022, 0.07450, 0.08191, 0.09569");
        }
        rise_transition (output_load) {
          values ("0.00561, 0.00985, 0.01410, 0.02248, 0.03957, 0.07445");
        }
        fall_transition (output_load) {
          values ("0.00579, 0.00937, 0.01295, 0.01990, 0.03381, 0.06214");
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
          values ("0.37000, 0.37273, 0.37546, 0.38000, 0.38809, 0.40364");
        }
        cell_fall (output_load) {
          values ("0.37000, 0.37261, 0.37522, 0.37950, 0.38691, 0.40069");
        }
        rise_transition (output_load) {
          values ("0.00561, 0.00985, 0.01410, 0.02248, 0.03957, 0.07445");
        }
        fall_transition (output_load) {
          values ("0.00579, 0.00937, 0.01295, 0.01990, 0.03381, 0.06214");
        }
      }
      /* earliest change: a second arc, kept apart from the first by its sdf_cond */
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "earliest";
        cell_rise (output_load) {
          values ("0.09250, 0.09523, 0.09796, 0.10250, 0.11059, 0.12614");
        }
        cell_fall (output_load) {
          values ("0.09250, 0.09511, 0.09772, 0.10200, 0.10941, 0.12319");
        }
        rise_transition (output_load) {
          values ("0.00561, 0.00985, 0.01410, 0.02248, 0.03957, 0.07445");
        }
        fall_transition (output_load) {
          values ("0.00579, 0.00937, 0.01295, 0.01990, 0.03381, 0.06214");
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
          values ("0.37000, 0.37273, 0.37546, 0.38000, 0.38809, 0.40364");
        }
        cell_fall (output_load) {
          values ("0.37000, 0.37261, 0.37522, 0.37950, 0.38691, 0.40069");
        }
        rise_transition (output_load) {
          values ("0.00561, 0.00985, 0.01410, 0.02248, 0.03957, 0.07445");
        }
        fall_transition (output_load) {
          values ("0.00579, 0.00937, 0.01295, 0.01990, 0.03381, 0.06214");
        }
      }
      /* earliest change: a second arc, kept apart from the first by its sdf_cond */
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "earliest";
        cell_rise (output_load) {
          values ("0.09250, 0.09523, 0.09796, 0.10250, 0.11059, 0.12614");
        }
        cell_fall (output_load) {
          values ("0.09250, 0.09511, 0.09772, 0.10200, 0.10941, 0.12319");
        }
        rise_transition (output_load) {
          values ("0.00561, 0.00985, 0.01410, 0.02248, 0.03957, 0.07445");
        }
        fall_transition (output_load) {
          values ("0.00579, 0.00937, 0.01295, 0.01990, 0.03381, 0.06214");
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
          values ("0.37000, 0.37273, 0.37546, 0.38000, 0.38809, 0.40364");
        }
        cell_fall (output_load) {
          values ("0.37000, 0.37261, 0.37522, 0.37950, 0.38691, 0.40069");
        }
        rise_transition (output_load) {
          values ("0.00561, 0.00985, 0.01410, 0.02248, 0.03957, 0.07445");
        }
        fall_transition (output_load) {
          values ("0.00579, 0.00937, 0.01295, 0.01990, 0.03381, 0.06214");
        }
      }
      /* earliest change: a second arc, kept apart from the first by its sdf_cond */
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "earliest";
        cell_rise (output_load) {
          values ("0.09250, 0.09523, 0.09796, 0.10250, 0.11059, 0.12614");
        }
        cell_fall (output_load) {
          values ("0.09250, 0.09511, 0.09772, 0.10200, 0.10941, 0.12319");
        }
        rise_transition (output_load) {
          values ("0.00561, 0.00985, 0.01410, 0.02248, 0.03957, 0.07445");
        }
        fall_transition (output_load) {
          values ("0.00579, 0.00937, 0.01295, 0.01990, 0.03381, 0.06214");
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
          values ("0.37000, 0.37273, 0.37546, 0.38000, 0.38809, 0.40364");
        }
        cell_fall (output_load) {
          values ("0.37000, 0.37261, 0.37522, 0.37950, 0.38691, 0.40069");
        }
        rise_transition (output_load) {
          values ("0.00561, 0.00985, 0.01410, 0.02248, 0.03957, 0.07445");
        }
        fall_transition (output_load) {
          values ("0.00579, 0.00937, 0.01295, 0.01990, 0.03381, 0.06214");
        }
      }
      /* earliest change: a second arc, kept apart from the first by its sdf_cond */
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "earliest";
        cell_rise (output_load) {
          values ("0.09250, 0.09523, 0.09796, 0.10250, 0.11059, 0.12614");
        }
        cell_fall (output_load) {
          values ("0.09250, 0.09511, 0.09772, 0.10200, 0.10941, 0.12319");
        }
        rise_transition (output_load) {
          values ("0.00561, 0.00985, 0.01410, 0.02248, 0.03957, 0.07445");
        }
        fall_transition (output_load) {
          values ("0.00579, 0.00937, 0.01295, 0.01990, 0.03381, 0.06214");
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
          values ("0.37000, 0.37273, 0.37546, 0.38000, 0.38809, 0.40364");
        }
        cell_fall (output_load) {
          values ("0.37000, 0.37261, 0.37522, 0.37950, 0.38691, 0.40069");
        }
        rise_transition (output_load) {
          values ("0.00561, 0.00985, 0.01410, 0.02248, 0.03957, 0.07445");
        }
        fall_transition (output_load) {
          values ("0.00579, 0.00937, 0.01295, 0.01990, 0.03381, 0.06214");
        }
      }
      /* earliest change: a second arc, kept apart from the first by its sdf_cond */
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "earliest";
        cell_rise (output_load) {
          values ("0.09250, 0.09523, 0.09796, 0.10250, 0.11059, 0.12614");
        }
        cell_fall (output_load) {
          values ("0.09250, 0.09511, 0.09772, 0.10200, 0.10941, 0.12319");
        }
        rise_transition (output_load) {
          values ("0.00561, 0.00985, 0.01410, 0.02248, 0.03957, 0.07445");
        }
        fall_transition (output_load) {
          values ("0.00579, 0.00937, 0.01295, 0.01990, 0.03381, 0.06214");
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
          values ("0.37000, 0.37273, 0.37546, 0.38000, 0.38809, 0.40364");
        }
        cell_fall (output_load) {
          values ("0.37000, 0.37261, 0.37522, 0.37950, 0.38691, 0.40069");
        }
        rise_transition (output_load) {
          values ("0.00561, 0.00985, 0.01410, 0.02248, 0.03957, 0.07445");
        }
        fall_transition (output_load) {
          values ("0.00579, 0.00937, 0.01295, 0.01990, 0.03381, 0.06214");
        }
      }
      /* earliest change: a second arc, kept apart from the first by its sdf_cond */
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "earliest";
        cell_rise (output_load) {
          values ("0.09250, 0.09523, 0.09796, 0.10250, 0.11059, 0.12614");
        }
        cell_fall (output_load) {
          values ("0.09250, 0.09511, 0.09772, 0.10200, 0.10941, 0.12319");
        }
        rise_transition (output_load) {
          values ("0.00561, 0.00985, 0.01410, 0.02248, 0.03957, 0.07445");
        }
        fall_transition (output_load) {
          values ("0.00579, 0.00937, 0.01295, 0.01990, 0.03381, 0.06214");
        }
      }
    }
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.000582;
      related_power_pin : VDD;
      related_ground_pin : VSS;
    }
  }
}
