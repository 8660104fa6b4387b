/* A two-pin stand-in for a partition's functional-mode view. */
library (tiny_FF) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  define (same_signal, pin, string);
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1,10");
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
 values("50,60");
        }
        cell_fall(template_1) {
 values("50,60");
        }
      }
    }
    pin("scan_out[0]") {
      direction : output;
      same_signal : "0";
      capacitance : 0.7;
    }
  }
}
