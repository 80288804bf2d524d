library (ordesa_mce_fast) {
  voltage_map ("VSS", 0.0);
  voltage_map ("VDD", 1.32);
  delay_model : table_lookup;
  capacitive_load_unit (1,pF);
  leakage_power_unit : 1pW;
  time_unit : "1ns";
  voltage_unit : "1v";
  nom_voltage : 1.32;
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("0.00100,  0.02340,  0.30000");
  }
  cell ("ordesa_mce") {
    area : 3000.0000;
    cell_leakage_power : 75650.0;
    is_macro_cell : true;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.0150;
    }
    pin("ring_clk") {
      direction : input;
      clock : true;
      capacitance : 0.0120;
    }
    pin("pose_in_valid") {
      direction : input;
      capacitance : 0.0050;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("1.05000");
        }
        fall_constraint(scalar) {
          values("1.05000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("1.45000");
        }
        fall_constraint(scalar) {
          values("1.45000");
        }
      }
    }
    pin("pose_in_data[0]") {
      direction : input;
      capacitance : 0.0050;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("1.05000");
        }
        fall_constraint(scalar) {
          values("1.05000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("1.45000");
        }
        fall_constraint(scalar) {
          values("1.45000");
        }
      }
    }
    pin("pose_in_data[1]") {
      direction : input;
      capacitance : 0.0050;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("1.05000");
        }
        fall_constraint(scalar) {
          values("1.05000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("1.45000");
        }
        fall_constraint(scalar) {
          values("1.45000");
        }
      }
    }
    pin("ring_in_valid") {
      direction : input;
      capacitance : 0.0050;
      timing() {
        related_pin : "ring_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("1.05000");
        }
        fall_constraint(scalar) {
          values("1.05000");
        }
      }
      timing() {
        related_pin : "ring_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("1.45000");
        }
        fall_constraint(scalar) {
          values("1.45000");
        }
      }
    }
    pin("scan_in[0]") {
      direction : input;
      capacitance : 0.0050;
      timing() {
        related_pin : "ring_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("1.05000");
        }
        fall_constraint(scalar) {
          values("1.05000");
        }
      }
      timing() {
        related_pin : "ring_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("1.45000");
        }
        fall_constraint(scalar) {
          values("1.45000");
        }
      }
    }
    pin("scan_in[1]") {
      direction : input;
      capacitance : 0.0050;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("1.05000");
        }
        fall_constraint(scalar) {
          values("1.05000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("1.45000");
        }
        fall_constraint(scalar) {
          values("1.45000");
        }
      }
    }
    pin("scan_en") {
      direction : input;
      capacitance : 0.0060;
    }
    pin("test_mode") {
      direction : input;
      capacitance : 0.0060;
    }
    pin("pose_in_ready") {
      direction : output;
      capacitance : 0.0025;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00100,  0.02340,  0.30000");
          values("2.15000,2.35000,2.55000");
        }
        rise_transition(template_1) {
          index_1("0.00100,  0.02340,  0.30000");
          values("0.02000,0.22000,0.42000");
        }
        cell_fall(template_1) {
          index_1("0.00100,  0.02340,  0.30000");
          values("2.10000,2.30000,2.50000");
        }
        fall_transition(template_1) {
          index_1("0.00100,  0.02340,  0.30000");
          values("0.02000,0.22000,0.42000");
        }
      }
    }
    pin("pose_out_valid") {
      direction : output;
      capacitance : 0.0025;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00100,  0.02340,  0.30000");
          values("2.15000,2.35000,2.55000");
        }
        rise_transition(template_1) {
          index_1("0.00100,  0.02340,  0.30000");
          values("0.02000,0.22000,0.42000");
        }
        cell_fall(template_1) {
          index_1("0.00100,  0.02340,  0.30000");
          values("2.10000,2.30000,2.50000");
        }
        fall_transition(template_1) {
          index_1("0.00100,  0.02340,  0.30000");
          values("0.02000,0.22000,0.42000");
        }
      }
    }
    pin("pose_out_data[0]") {
      direction : output;
      capacitance : 0.0025;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00100,  0.02340,  0.30000");
          values("2.15000,2.35000,2.55000");
        }
        rise_transition(template_1) {
          index_1("0.00100,  0.02340,  0.30000");
          values("0.02000,0.22000,0.42000");
        }
        cell_fall(template_1) {
          index_1("0.00100,  0.02340,  0.30000");
          values("2.10000,2.30000,2.50000");
        }
        fall_transition(template_1) {
          index_1("0.00100,  0.02340,  0.30000");
          values("0.02000,0.22000,0.42000");
        }
      }
    }
    pin("pose_out_data[1]") {
      direction : output;
      capacitance : 0.0025;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00100,  0.02340,  0.30000");
          values("2.15000,2.35000,2.55000");
        }
        rise_transition(template_1) {
          index_1("0.00100,  0.02340,  0.30000");
          values("0.02000,0.22000,0.42000");
        }
        cell_fall(template_1) {
          index_1("0.00100,  0.02340,  0.30000");
          values("2.10000,2.30000,2.50000");
        }
        fall_transition(template_1) {
          index_1("0.00100,  0.02340,  0.30000");
          values("0.02000,0.22000,0.42000");
        }
      }
    }
    pin("ring_out_valid") {
      direction : output;
      capacitance : 0.0025;
      timing() {
        related_pin : "ring_clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00100,  0.02340,  0.30000");
          values("2.15000,2.35000,2.55000");
        }
        rise_transition(template_1) {
          index_1("0.00100,  0.02340,  0.30000");
          values("0.02000,0.22000,0.42000");
        }
        cell_fall(template_1) {
          index_1("0.00100,  0.02340,  0.30000");
          values("2.10000,2.30000,2.50000");
        }
        fall_transition(template_1) {
          index_1("0.00100,  0.02340,  0.30000");
          values("0.02000,0.22000,0.42000");
        }
      }
    }
    pin("scan_out[0]") {
      direction : output;
      capacitance : 0.0025;
      timing() {
        related_pin : "ring_clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00100,  0.02340,  0.30000");
          values("2.15000,2.35000,2.55000");
        }
        rise_transition(template_1) {
          index_1("0.00100,  0.02340,  0.30000");
          values("0.02000,0.22000,0.42000");
        }
        cell_fall(template_1) {
          index_1("0.00100,  0.02340,  0.30000");
          values("2.10000,2.30000,2.50000");
        }
        fall_transition(template_1) {
          index_1("0.00100,  0.02340,  0.30000");
          values("0.02000,0.22000,0.42000");
        }
      }
    }
    pin("scan_out[1]") {
      direction : output;
      capacitance : 0.0025;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00100,  0.02340,  0.30000");
          values("2.15000,2.35000,2.55000");
        }
        rise_transition(template_1) {
          index_1("0.00100,  0.02340,  0.30000");
          values("0.02000,0.22000,0.42000");
        }
        cell_fall(template_1) {
          index_1("0.00100,  0.02340,  0.30000");
          values("2.10000,2.30000,2.50000");
        }
        fall_transition(template_1) {
          index_1("0.00100,  0.02340,  0.30000");
          values("0.02000,0.22000,0.42000");
        }
      }
    }
    pg_pin("VSS") {
      voltage_name : "VSS";
      pg_type : primary_ground;
    }
    pg_pin("VDD") {
      voltage_name : "VDD";
      pg_type : primary_power;
    }
  }
}
