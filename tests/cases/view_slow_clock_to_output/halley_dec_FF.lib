/* Bad case for make view-arcs-bad: the FF timing model of layout run 20 after leakage recovery, cut to five
   ports, whose outputs carry the SS model's clock-to-output arcs, as a model written with both corners loaded does. */
library (halley_dec_FF) {
  comment : "";
  /* Early times stand in the groups with an sdf_cond. */
  delay_model : table_lookup;
  simulation : false;
  define (same_signal, pin, string);
  capacitive_load_unit (1,fF);
  leakage_power_unit : 1pW;
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  library_features(report_delay_calculation);

  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1.000;

  nom_process : 1.0;
  nom_temperature : 0.0;
  nom_voltage : 0.77;

  voltage_map("VDD", 0.77);
  voltage_map("VSS", 0.00);

  lu_table_template(template_23) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,319.066");
    index_2("0,5,10,20,40,80,160,319.823");
  }
  lu_table_template(template_6) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,318.952");
    index_2("0,5,10,20,40,80,160,319.804");
  }
  lu_table_template(slow_template_1) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,160,319.118");
    index_2("0.2125,2.88,11.52,46.08,92.16");
  }
  lu_table_template(slow_template_15) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40,80,160,319.216");
    index_2("0.1853,2.88,23.04,46.08,92.16");
  }
  lu_table_template(slow_template_16) {
    variable_1 : total_output_net_capacitance;
    index_1("0.1853,1.44,2.88,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(slow_template_17) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40,80,160,319.216");
    index_2("0.1853,2.88,5.76,46.08,92.16");
  }
  lu_table_template(slow_template_18) {
    variable_1 : total_output_net_capacitance;
    index_1("0.1853,1.44,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(slow_template_2) {
    variable_1 : total_output_net_capacitance;
    index_1("0.2125,1.44,2.88,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(slow_template_20) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40,80,160,319.216");
    index_2("0.1589,5.76,46.08,92.16");
  }
  lu_table_template(slow_template_21) {
    variable_1 : total_output_net_capacitance;
    index_1("0.1589,1.44,2.88,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(slow_template_22) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40,80,160,319.216");
    index_2("0.1589,2.88,11.52,46.08,92.16");
  }
  lu_table_template(slow_template_3) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,160,319.118");
    index_2("0.2125,2.88,5.76,23.04,46.08,92.16");
  }
  cell ("halley_dec") {
    area : 20955.440;
    is_macro_cell : true;
    timing_model_type : extracted;
    pg_pin("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin("ro_valid") {
      direction : input;
      capacitance : 0.7427;
      rise_capacitance : 0.742737;
      rise_capacitance_range (0.604695, 0.742737);
      fall_capacitance : 0.742260;
      fall_capacitance_range (0.599506, 0.742260);
      max_transition : 319.82254;
      timing() {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint(template_23) {
 values("96.04,94.57,93.1,90.12,85,77.99,69,57.85",\
 "97.33,95.86,94.39,91.41,86.29,79.28,70.29,59.14",\
 "98.57,97.1,95.63,92.65,87.53,80.53,71.54,60.39",\
 "100.63,99.17,97.7,94.71,89.59,82.59,73.6,62.45",\
 "103.33,101.87,100.4,97.42,92.29,85.29,76.3,65.15",\
 "106.94,105.47,104,101.02,95.9,88.89,79.9,68.76",\
 "111.08,109.61,108.14,105.16,100.04,93.04,84.05,72.9",\
 "115.17,113.7,112.23,109.25,104.13,97.12,88.13,76.98");
        }
        fall_constraint(template_23) {
 values("106.92,105.49,104.06,100.75,94.61,85.7,73.19,55.57",\
 "108.21,106.78,105.35,102.04,95.9,86.99,74.48,56.86",\
 "109.46,108.03,106.6,103.28,97.15,88.24,75.73,58.11",\
 "111.52,110.09,108.66,105.35,99.21,90.3,77.79,60.17",\
 "114.22,112.79,111.36,108.05,101.91,93,80.49,62.87",\
 "117.82,116.4,114.96,111.65,105.51,96.6,84.1,66.48",\
 "121.97,120.54,119.11,115.8,109.66,100.75,88.24,70.62",\
 "126.05,124.63,123.19,119.88,113.74,104.83,92.32,74.71");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(template_23) {
 values("-49.05,-47.42,-45.79,-42.51,-36.85,-29.09,-19.12,-6.72",\
 "-50.21,-48.59,-46.96,-43.67,-38.02,-30.26,-20.29,-7.89",\
 "-51.35,-49.72,-48.1,-44.81,-39.15,-31.4,-21.42,-9.03",\
 "-53.23,-51.61,-49.98,-46.69,-41.04,-33.28,-23.3,-10.91",\
 "-55.69,-54.06,-52.43,-49.15,-43.49,-35.74,-25.76,-13.37",\
 "-58.97,-57.34,-55.71,-52.43,-46.77,-39.01,-29.04,-16.64",\
 "-62.74,-61.11,-59.48,-56.2,-50.54,-42.78,-32.81,-20.41",\
 "-66.41,-64.79,-63.16,-59.87,-54.22,-46.46,-36.48,-24.09");
        }
        fall_constraint(template_23) {
 values("-48.93,-47.35,-45.76,-42.11,-35.33,-25.43,-11.53,8.06",\
 "-50.1,-48.52,-46.93,-43.28,-36.5,-26.6,-12.7,6.9",\
 "-51.24,-49.66,-48.07,-44.41,-37.64,-27.74,-13.84,5.76",\
 "-53.12,-51.54,-49.95,-46.3,-39.52,-29.62,-15.72,3.88",\
 "-55.57,-54,-52.41,-48.75,-41.98,-32.08,-18.17,1.42",\
 "-58.85,-57.27,-55.68,-52.03,-45.25,-35.35,-21.45,-1.86",\
 "-62.62,-61.04,-59.46,-55.8,-49.02,-39.12,-25.22,-5.63",\
 "-66.3,-64.72,-63.13,-59.48,-52.7,-42.8,-28.9,-9.3");
        }
      }
    }
    pin("cfg_we") {
      direction : input;
      capacitance : 0.7788;
      rise_capacitance : 0.778803;
      rise_capacitance_range (0.650450, 0.778803);
      fall_capacitance : 0.778467;
      fall_capacitance_range (0.643142, 0.778467);
      max_transition : 319.80353;
      timing() {
        related_pin : "clk_cfg";
        timing_type : hold_rising;
        rise_constraint(template_6) {
 values("59.78,58.31,56.85,54.25,50.49,45.56,39.06,31.08",\
 "61.07,59.6,58.15,55.54,51.79,46.85,40.35,32.37",\
 "62.31,60.85,59.39,56.79,53.03,48.1,41.6,33.62",\
 "64.37,62.91,61.45,58.85,55.09,50.15,43.65,35.67",\
 "67.07,65.61,64.15,61.55,57.79,52.86,46.36,38.38",\
 "70.69,69.23,67.77,65.17,61.41,56.48,49.98,42",\
 "74.87,73.41,71.95,69.35,65.59,60.66,54.16,46.18",\
 "78.91,77.44,75.98,73.38,69.62,64.69,58.19,50.21");
        }
        fall_constraint(template_6) {
 values("65.64,64.1,62.57,59.58,54.6,47.63,37.76,23.4",\
 "66.93,65.4,63.87,60.88,55.89,48.92,39.05,24.69",\
 "68.17,66.64,65.11,62.12,57.14,50.17,40.29,25.94",\
 "70.23,68.7,67.17,64.18,59.2,52.23,42.35,27.99",\
 "72.93,71.4,69.87,66.88,61.9,54.93,45.06,30.7",\
 "76.55,75.02,73.49,70.5,65.52,58.55,48.68,34.32",\
 "80.73,79.2,77.67,74.68,69.7,62.73,52.86,38.5",\
 "84.77,83.23,81.7,78.71,73.73,66.76,56.89,42.53");
        }
      }
      timing() {
        related_pin : "clk_cfg";
        timing_type : setup_rising;
        rise_constraint(template_6) {
 values("-26.33,-24.72,-23.11,-20.23,-16.08,-10.63,-3.45,5.37",\
 "-27.5,-25.89,-24.28,-21.4,-17.25,-11.8,-4.62,4.2",\
 "-28.64,-27.02,-25.41,-22.54,-18.39,-12.94,-5.76,3.06",\
 "-30.52,-28.9,-27.29,-24.42,-20.27,-14.82,-7.64,1.18",\
 "-32.98,-31.37,-29.76,-26.88,-22.73,-17.28,-10.1,-1.28",\
 "-36.28,-34.66,-33.05,-30.17,-26.03,-20.57,-13.39,-4.57",\
 "-40.08,-38.46,-36.85,-33.98,-29.83,-24.37,-17.19,-8.37",\
 "-43.68,-42.07,-40.46,-37.58,-33.43,-27.98,-20.8,-11.98");
        }
        fall_constraint(template_6) {
 values("-31.93,-30.23,-28.54,-25.24,-19.74,-12.04,-1.12,14.76",\
 "-33.1,-31.4,-29.71,-26.41,-20.91,-13.21,-2.29,13.59",\
 "-34.23,-32.54,-30.85,-27.54,-22.04,-14.34,-3.43,12.45",\
 "-36.11,-34.42,-32.73,-29.42,-23.92,-16.22,-5.31,10.57",\
 "-38.57,-36.88,-35.19,-31.88,-26.38,-18.68,-7.77,8.11",\
 "-41.87,-40.17,-38.48,-35.18,-29.68,-21.98,-11.06,4.82",\
 "-45.67,-43.97,-42.28,-38.98,-33.48,-25.78,-14.86,1.02",\
 "-49.27,-47.58,-45.89,-42.58,-37.08,-29.38,-18.47,-2.59");
        }
      }
    }
    pin("corr_valid") {
      direction : output;
      capacitance : 0.1853;
      rise_capacitance : 0.185308;
      rise_capacitance_range (0.185308, 0.185308);
      fall_capacitance : 0.185308;
      fall_capacitance_range (0.185308, 0.185308);
      max_transition : 320.00000;
      max_capacitance : 92.16000;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(slow_template_15) {
 values("413.92,423.98,490.24,565.03,714.73",\
 "424.91,434.96,501.23,576.01,725.72",\
 "431.68,441.74,508.01,582.79,732.5",\
 "440.63,450.69,516.96,591.74,741.45",\
 "451.53,461.59,527.86,602.64,752.35");
        }
        rise_transition(slow_template_16) {
 values("8.91,17.09,27.17,48.16,91.3,178.4,352.99,702.86");
        }
        cell_fall(slow_template_17) {
 values("410.2,419.06,427.07,526.94,640.08",\
 "421.19,430.04,438.05,537.92,651.07",\
 "427.97,436.82,444.83,544.7,657.85",\
 "436.91,445.77,453.78,553.65,666.8",\
 "447.82,456.67,464.68,564.55,677.7");
        }
        fall_transition(slow_template_18) {
 values("9.08,14.95,37.11,67.71,130.14,255.99,508.59");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(slow_template_15) {
 values("439.41,449.48,515.73,590.52,740.22",\
 "450.36,460.43,526.68,601.47,751.18",\
 "457.14,467.21,533.46,608.24,757.95",\
 "466.12,476.19,542.44,617.22,766.93",\
 "477.07,487.14,553.39,628.17,777.88");
        }
        rise_transition(slow_template_16) {
 values("9.13,17.24,27.26,48.19,91.32,178.41,352.99,702.86");
        }
        cell_fall(slow_template_17) {
 values("435.24,444.1,452.1,551.91,665.06",\
 "446.19,455.05,463.05,562.86,676.01",\
 "452.96,461.83,469.83,569.64,682.79",\
 "461.94,470.8,478.81,578.62,691.77",\
 "472.9,481.76,489.76,589.57,702.72");
        }
        fall_transition(slow_template_18) {
 values("9.29,15.13,37.21,67.8,130.22,256.07,508.67");
        }
      }
    }
    pin("cfg_ack") {
      direction : output;
      capacitance : 0.2125;
      rise_capacitance : 0.212547;
      rise_capacitance_range (0.212547, 0.212547);
      fall_capacitance : 0.212547;
      fall_capacitance_range (0.212547, 0.212547);
      max_transition : 320.00000;
      max_capacitance : 92.16000;
      timing() {
        related_pin : "clk_cfg";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(slow_template_1) {
 values("374.1,384.34,413.29,525.79,675.65",\
 "379.99,390.22,419.18,531.67,681.53",\
 "385.11,395.34,424.3,536.79,686.65",\
 "391.86,402.09,431.04,543.54,693.4",\
 "400.75,410.99,439.94,552.44,702.3",\
 "411.6,421.83,450.79,563.28,713.14");
        }
        rise_transition(slow_template_2) {
 values("11.03,18.77,28.65,49.06,91.8,178.91,353.83,704.27");
        }
        cell_fall(slow_template_3) {
 values("367.12,376.17,384.31,427.53,484.1,597.48",\
 "373.01,382.06,390.19,433.42,489.98,603.36",\
 "378.13,387.17,395.31,438.54,495.1,608.48",\
 "384.87,393.92,402.06,445.29,501.85,615.23",\
 "393.77,402.82,410.96,454.18,510.75,624.13",\
 "404.62,413.67,421.8,465.03,521.59,634.97");
        }
        fall_transition(slow_template_2) {
 values("10.78,16.3,23.42,37.97,68.38,130.67,257.06,510.53");
        }
      }
      timing() {
        related_pin : "clk_cfg";
        timing_type : rising_edge;
        cell_rise(slow_template_1) {
 values("390.46,400.7,429.66,542.15,692.01",\
 "396.33,406.57,435.53,548.03,697.88",\
 "401.42,411.66,440.63,553.12,702.98",\
 "408.19,418.43,447.39,559.88,709.74",\
 "417.12,427.36,456.32,568.81,718.67",\
 "428.01,438.25,467.21,579.71,729.56");
        }
        rise_transition(slow_template_2) {
 values("11.09,18.83,28.69,49.09,91.81,178.92,353.83,704.27");
        }
        cell_fall(slow_template_3) {
 values("382.92,391.98,400.13,443.36,499.91,613.29",\
 "388.8,397.86,406,449.23,505.79,619.17",\
 "393.89,402.95,411.1,454.33,510.88,624.26",\
 "400.65,409.72,417.86,461.09,517.64,631.02",\
 "409.58,418.64,426.79,470.02,526.57,639.95",\
 "420.48,429.54,437.68,480.91,537.47,650.85");
        }
        fall_transition(slow_template_2) {
 values("10.84,16.35,23.46,38,68.4,130.67,257.07,510.53");
        }
      }
    }
    pin("ro_ready") {
      direction : output;
      capacitance : 0.1589;
      rise_capacitance : 0.158887;
      rise_capacitance_range (0.158887, 0.158887);
      fall_capacitance : 0.158887;
      fall_capacitance_range (0.158887, 0.158887);
      max_transition : 320.00000;
      max_capacitance : 92.16000;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(slow_template_20) {
 values("527.91,548.05,679.26,828.98",\
 "538.9,559.04,690.25,839.97",\
 "545.69,565.82,697.03,846.75",\
 "554.64,574.77,705.98,855.7",\
 "565.56,585.69,716.9,866.62");
        }
        rise_transition(slow_template_21) {
 values("9.72,17.9,27.84,48.52,91.45,178.42,353,702.88");
        }
        cell_fall(slow_template_22) {
 values("532.59,541.64,564.28,649.32,762.46",\
 "543.58,552.63,575.27,660.31,773.44",\
 "550.36,559.41,582.05,667.09,780.23",\
 "559.32,568.36,591.01,676.04,789.18",\
 "570.23,579.28,601.93,686.96,800.1");
        }
        fall_transition(slow_template_21) {
 values("9.84,15.67,22.84,37.49,67.95,130.22,256.1,508.67");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(slow_template_20) {
 values("562.26,582.49,713.69,863.42",\
 "573.22,593.44,724.65,874.37",\
 "580,600.22,731.43,881.15",\
 "588.98,609.2,740.41,890.14",\
 "599.95,620.17,751.38,901.1");
        }
        rise_transition(slow_template_21) {
 values("10.16,18.29,28.19,48.72,91.53,178.46,353.01,702.89");
        }
        cell_fall(slow_template_22) {
 values("569.35,578.52,601.28,686.2,799.33",\
 "580.3,589.47,612.23,697.15,810.28",\
 "587.08,596.26,619.02,703.93,817.06",\
 "596.07,605.24,628,712.92,826.05",\
 "607.04,616.21,638.97,723.88,837.01");
        }
        fall_transition(slow_template_21) {
 values("10.4,16.16,23.26,37.79,68.11,130.23,256.13,508.67");
        }
      }
    }
  }
}
