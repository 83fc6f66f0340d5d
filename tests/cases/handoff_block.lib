library (handoff_block_slow) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(constraint) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,20");
    index_2("0,20");
  }
  lu_table_template(delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20");
    index_2("1,9");
  }
  lu_table_template(insertion) {
    variable_1 : input_net_transition;
    index_1("0,20");
  }
  cell ("handoff_block") {
    pin("clk") {
      direction : input;
      clock : true;
      timing() {
        timing_type : min_clock_tree_path;
        cell_rise(insertion) {
          values("100,104");
        }
        cell_fall(insertion) {
          values("101,105");
        }
      }
      timing() {
        timing_type : max_clock_tree_path;
        cell_rise(insertion) {
          values("120,124");
        }
        cell_fall(insertion) {
          values("121,125");
        }
      }
    }
    bus("din") {
      bus_type : din;
      direction : input;
      pin("din[0]") {
        direction : input;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(constraint) {
            values("30,34",\
                   "28,32");
          }
          fall_constraint(constraint) {
            values("25,29",\
                   "23,27");
          }
        }
      }
    }
    pin("dout") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay) {
          values("200,216",\
                 "205,221");
        }
        cell_fall(delay) {
          values("190,206",\
                 "195,211");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay) {
          values("220,236",\
                 "225,241");
        }
        cell_fall(delay) {
          values("210,226",\
                 "215,231");
        }
      }
    }
  }
}
