/* A shift view whose scan output has no arc: merging must fail. */
library (tiny_FF) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1,10");
  }
  lu_table_template(template_2) {
    variable_1 : total_output_net_capacitance;
    index_1("0.7,20");
  }
  cell ("tiny") {
    pin("clk") {
      direction : input;
      capacitance : 1.0;
    }
    pin("q") {
      direction : output;
      capacitance : 0.5;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
 values("55,65");
        }
        cell_fall(template_1) {
 values("55,65");
        }
      }
    }
    pin("scan_out[0]") {
      direction : output;
      capacitance : 0.7;
    }
  }
}
