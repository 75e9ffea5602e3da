/* bad case of scripts/view_load_axis.py check: the tables of scan_out[1] lack its checked load of 7 fF */
library (ipe_slow) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  lu_table_template(template_1) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20");
    index_2("1,5.76,6,11.52");
  }
  lu_table_template(template_2) {
    variable_1 : total_output_net_capacitance;
    index_1("1,5.76,6,11.52");
  }
  lu_table_template(template_3) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20");
    index_2("2,5.76,11.52");
  }
  lu_table_template(template_4) {
    variable_1 : total_output_net_capacitance;
    index_1("2,5.76,11.52");
  }
  cell ("ipe") {
    pin("core_clk") {
      direction : input;
      clock : true;
      capacitance : 2.5;
    }
    bus("scan_out") {
      bus_type : scan_out;
      direction : output;
    pin("scan_out[0]") {
      direction : output;
      capacitance : 1.0;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
 values("400,410,411,430",\
 "405,415,416,435");
        }
        rise_transition(template_2) {
 values("10,30,31,60");
        }
        cell_fall(template_1) {
 values("400,410,411,430",\
 "405,415,416,435");
        }
        fall_transition(template_2) {
 values("10,30,31,60");
        }
      }
    }
    pin("scan_out[1]") {
      direction : output;
      capacitance : 2.0;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(template_3) {
 values("400,410,430",\
 "405,415,435");
        }
        rise_transition(template_4) {
 values("10,30,60");
        }
        cell_fall(template_3) {
 index_2("2,5.76,6,11.52");
 values("400,410,411,430",\
 "405,415,416,435");
        }
        fall_transition(template_4) {
 values("10,30,60");
        }
      }
    }
    }
  }
}
