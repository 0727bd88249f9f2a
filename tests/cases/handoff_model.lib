/* ============================================================================
   handoff_model.lib : small block model in the writer's layout
   ============================================================================ */
library (blk_SS) {
  /* Early times stand in the groups with an sdf_cond. */
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : 1pW;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,10");
    index_2("0,10");
  }
  lu_table_template(template_2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,10");
    index_2("1,10");
  }
  cell (blk) {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    pin("credit") {
      direction : input;
      capacitance : 1.0;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_1) {
 values("20,19",\
 "21,20");
        }
        fall_constraint(template_1) {
 values("18,17",\
 "19,18");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("107.05,108.6",\
 "105.6,107.15");
        }
        fall_constraint(template_1) {
 values("121.08,122.75",\
 "119.62,121.3");
        }
      }
    }
    pin("valid") {
      direction : output;
      capacitance : 0.5;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_2) {
 values("300,310",\
 "305,315");
        }
        rise_transition(template_2) {
 values("10,20",\
 "10,20");
        }
        cell_fall(template_2) {
 values("290,300",\
 "295,305");
        }
        fall_transition(template_2) {
 values("10,20",\
 "10,20");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_2) {
 values("330,340",\
 "335,345");
        }
        rise_transition(template_2) {
 values("12,22",\
 "12,22");
        }
        cell_fall(template_2) {
 values("320,330",\
 "325,335");
        }
        fall_transition(template_2) {
 values("12,22",\
 "12,22");
        }
      }
    }
    pin("ready") {
      direction : output;
      capacitance : 0.5;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_2) {
 values("400,410",\
 "405,415");
        }
        rise_transition(template_2) {
 values("10,20",\
 "10,20");
        }
        cell_fall(template_2) {
 values("390,400",\
 "395,405");
        }
        fall_transition(template_2) {
 values("10,20",\
 "10,20");
        }
      }
    }
  }
}
