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
  cell (spindletree_mmu) {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 13.4;
    }
    bus("req0_va") {
      bus_type : req0_va;
      direction : input;
    pin("req0_va[0]") {
      direction : input;
      capacitance : 0.598;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(constraint_2x2) {
 values("1.2,16.2",\
 "-7.1,8.0");
        }
