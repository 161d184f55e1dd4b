library (etsch_niu_ss) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  leakage_power_unit : 1pW;
  time_unit : "1ps";
  voltage_unit : "1V";
  voltage_map("VDD", 0.63);
  voltage_map("VSS", 0.00);
  type ("noc_rsp_tag") {
    base_type : array;
    data_type : bit;
    bit_width : 3;
    bit_from : 2;
    bit_to : 0;
    downto : true;
  }
  type ("pa_rdata") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
    downto : true;
  }
  cell ("etsch_niu") {
    area : 200.000;
    cell_leakage_power : 1000;
    is_macro_cell : true;
    pg_pin("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin("clk_core") {
      direction : input;
      clock : true;
      capacitance : 2.5;
    }
    bus("noc_rsp_tag") {
      bus_type : noc_rsp_tag;
      direction : input;
    pin("noc_rsp_tag[2]") {
      direction : input;
      capacitance : 0.5;
      timing() {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("-180.0");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-100.0");
        }
      }
    }
    pin("noc_rsp_tag[1]") {
      direction : input;
      capacitance : 0.5;
      timing() {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("-180.0");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-100.0");
        }
      }
    }
    pin("noc_rsp_tag[0]") {
      direction : input;
      capacitance : 0.5;
      timing() {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("-180.0");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-100.0");
        }
      }
    }
    }
    bus("pa_rdata") {
      bus_type : pa_rdata;
      direction : output;
    pin("pa_rdata[1]") {
      direction : output;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("420.0");
        }
      }
    }
    pin("pa_rdata[0]") {
      direction : output;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("420.0");
        }
      }
    }
    }
    pin("ring_out_valid") {
      direction : output;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("400.0");
        }
      }
    }
  }
}
