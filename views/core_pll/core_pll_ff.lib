/* core_pll timing and power view, fast corner */
library (core_pll_ff) {
  technology (cmos);
  delay_model : table_lookup;
  revision : "1.0";

  /* The data sheet gives one set of figures, so every corner carries the same values. */

  /* units */
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  leakage_power_unit : "1nW";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1, ff);

  /* thresholds */
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1;

  /* operating point */
  nom_process : 1;
  nom_temperature : 0;
  nom_voltage : 0.77;
  operating_conditions (PVT_0P77V_0C) {
    process : 1;
    temperature : 0;
    voltage : 0.77;
  }
  default_operating_conditions : PVT_0P77V_0C;
  voltage_map (VDDPLL, 0.7);
  voltage_map (VSS, 0);

  /* defaults */
  default_cell_leakage_power : 0;
  default_fanout_load : 1;
  default_max_transition : 320;
  default_output_pin_cap : 0;
  default_inout_pin_cap : 0;
  default_input_pin_cap : 0;

  lu_table_template (core_pll_load_4) {
    variable_1 : total_output_net_capacitance;
    index_1 ("1, 4, 16, 64");
  }

  type (core_pll_mult) {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
    downto : true;
  }

  cell (core_pll) {
    area : 1200;
    is_macro_cell : true;
    dont_touch : true;
    dont_use : true;
    interface_timing : true;

    /* The whole 3 mA supply draw is booked as static power, as it does not follow the logic activity. */
    cell_leakage_power : 2100000;
    leakage_power () {
      related_pg_pin : VDDPLL;
      value : 2100000;
    }

    pg_pin (VDDPLL) {
      voltage_name : VDDPLL;
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      voltage_name : VSS;
      pg_type : primary_ground;
    }

    pin (ref_clk) {
      direction : input;
      clock : true;
      capacitance : 1.0;
      related_power_pin : VDDPLL;
      related_ground_pin : VSS;
    }

    pin (reset) {
      direction : input;
      capacitance : 1.0;
      related_power_pin : VDDPLL;
      related_ground_pin : VSS;
      timing () {
        related_pin : "ref_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("150");
        }
        fall_constraint (scalar) {
          values ("150");
        }
      }
      timing () {
        related_pin : "ref_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("50");
        }
        fall_constraint (scalar) {
          values ("50");
        }
      }
    }

    /* static in each mode, so it has no arc */
    pin (bypass) {
      direction : input;
      capacitance : 1.0;
      related_power_pin : VDDPLL;
      related_ground_pin : VSS;
    }

    bus (mult) {
      bus_type : core_pll_mult;
      direction : input;
      capacitance : 1.0;
      related_power_pin : VDDPLL;
      related_ground_pin : VSS;
      timing () {
        related_pin : "ref_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("150");
        }
        fall_constraint (scalar) {
          values ("150");
        }
      }
      timing () {
        related_pin : "ref_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("50");
        }
        fall_constraint (scalar) {
          values ("50");
        }
      }
    }

    /* The 60 ps arc is both the bypass path and the source latency of the multiplied clock. */
    pin (clk_out) {
      direction : output;
      max_capacitance : 64;
      related_power_pin : VDDPLL;
      related_ground_pin : VSS;
      timing () {
        related_pin : "ref_clk";
        timing_type : combinational;
        timing_sense : positive_unate;
        cell_rise (core_pll_load_4) {
          values ("60, 60, 60, 60");
        }
        cell_fall (core_pll_load_4) {
          values ("60, 60, 60, 60");
        }
        rise_transition (core_pll_load_4) {
          values ("10, 12, 15, 20");
        }
        fall_transition (core_pll_load_4) {
          values ("10, 12, 15, 20");
        }
      }
    }

    pin (lock) {
      direction : output;
      max_capacitance : 64;
      related_power_pin : VDDPLL;
      related_ground_pin : VSS;
      timing () {
        related_pin : "ref_clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (core_pll_load_4) {
          values ("300, 300, 300, 300");
        }
        cell_fall (core_pll_load_4) {
          values ("300, 300, 300, 300");
        }
        rise_transition (core_pll_load_4) {
          values ("10, 12, 15, 20");
        }
        fall_transition (core_pll_load_4) {
          values ("10, 12, 15, 20");
        }
      }
    }
  }
}
