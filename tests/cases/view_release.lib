library (spindletree_mmu_SS) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(constraint_2x2) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,80");
    index_2("0,80");
  }
  lu_table_template(delay_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,80");
    index_2("1,10");
  }
  cell (spindletree_mmu) {
    area : 17982.565;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 13.4;
    }
    pin("req0_valid") {
      direction : input;
      capacitance : 0.598;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(constraint_2x2) {
 values("1.2,16.2",\
 "-7.1,8.0");
        }
        fall_constraint(constraint_2x2) {
 values("3.4,18.0",\
 "-5.0,9.9");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(constraint_2x2) {
 values("84.9,70.1",\
 "92.3,77.5");
        }
        fall_constraint(constraint_2x2) {
 values("113.2,99.0",\
 "120.6,106.4");
        }
      }
    }
    pin("xlt0_valid") {
      direction : output;
      capacitance : 0.099;
      max_capacitance : 92.16;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay_2x2) {
 values("425.7,465.1",\
 "448.8,488.2");
        }
        cell_fall(delay_2x2) {
 values("417.7,435.3",\
 "440.8,458.4");
        }
      }
    }
  }
}
