/* Gate-capture macro, slow corner */

/*
   The data sheet gives a clock-to-output of 8.7 ns and a setup time of 8.7 ns at this corner,
   65% of the 13.333 ns period each, which leaves 4.63 ns for wire and logic in each direction.
   The clock-to-output holds for every load up to max_capacitance, so the delay tables are flat
   and only the output transition grows with load. The data sheet gives no hold time here, so
   the typical figure of 0.3 ns is used. Hold paths out of the macro are not critical at this
   corner because the arc carries the maximum clock-to-output.
*/

library ("gate_capture_ss_100C_1v60") {
    technology ("cmos");
    delay_model : "table_lookup";
    bus_naming_style : "%s[%d]";
    time_unit : "1ns";
    voltage_unit : "1V";
    current_unit : "1mA";
    leakage_power_unit : "1nW";
    pulling_resistance_unit : "1kohm";
    capacitive_load_unit (1.0, "pf");

    input_threshold_pct_rise : 50.0;
    input_threshold_pct_fall : 50.0;
    output_threshold_pct_rise : 50.0;
    output_threshold_pct_fall : 50.0;
    slew_lower_threshold_pct_rise : 20.0;
    slew_lower_threshold_pct_fall : 20.0;
    slew_upper_threshold_pct_rise : 80.0;
    slew_upper_threshold_pct_fall : 80.0;
    slew_derate_from_library : 1.0;

    default_cell_leakage_power : 0.0;
    default_leakage_power_density : 0.0;
    default_fanout_load : 1.0;
    default_input_pin_cap : 0.0;
    default_inout_pin_cap : 0.0;
    default_output_pin_cap : 0.0;
    default_max_transition : 1.5;

    nom_process : 1.0;
    nom_temperature : 100.0;
    nom_voltage : 1.6;

    operating_conditions ("ss_100C_1v60") {
        voltage : 1.6;
        process : 1.0;
        temperature : 100.0;
        tree_type : "balanced_tree";
    }
    default_operating_conditions : "ss_100C_1v60";

    voltage_map ("VDD", 1.6);
    voltage_map ("VSS", 0.0);
    voltage_map ("VDDA", 1.6);
    voltage_map ("VSSA", 0.0);

    lu_table_template ("delay_template") {
        variable_1 : input_net_transition;
        variable_2 : total_output_net_capacitance;
        index_1 ("0.01, 1.5");
        index_2 ("0.0005, 0.1");
    }

    lu_table_template ("constraint_template") {
        variable_1 : related_pin_transition;
        variable_2 : constrained_pin_transition;
        index_1 ("0.01, 1.5");
        index_2 ("0.01, 1.5");
    }

    type ("gate_bus") {
        base_type : array;
        data_type : bit;
        bit_width : 6;
        bit_from : 5;
        bit_to : 0;
        downto : true;
    }

    type ("control_bus") {
        base_type : array;
        data_type : bit;
        bit_width : 16;
        bit_from : 15;
        bit_to : 0;
        downto : true;
    }

    type ("timestamp_bus") {
        base_type : array;
        data_type : bit;
        bit_width : 64;
        bit_from : 63;
        bit_to : 0;
        downto : true;
    }

    cell ("gate_capture") {
        area : 120000.0;
        dont_touch : true;
        dont_use : true;
        is_macro_cell : true;

        /* Digital supply */
        pg_pin ("VDD") {
            voltage_name : "VDD";
            pg_type : primary_power;
        }
        pg_pin ("VSS") {
            voltage_name : "VSS";
            pg_type : primary_ground;
        }

        /* Analog supply, own pins on the south edge */
        pg_pin ("VDDA") {
            voltage_name : "VDDA";
            pg_type : primary_power;
        }
        pg_pin ("VSSA") {
            voltage_name : "VSSA";
            pg_type : primary_ground;
        }

        pin ("clk") {
            direction : input;
            clock : true;
            capacitance : 0.01;
            max_transition : 1.5;
            related_power_pin : "VDD";
            related_ground_pin : "VSS";
        }

        /* Gate inputs are sampled by the analog side with no timing arc */
        bus ("gate_in") {
            bus_type : "gate_bus";
            direction : input;
            capacitance : 0.005;
            related_power_pin : "VDD";
            related_ground_pin : "VSS";
        }

        bus ("control") {
            bus_type : "control_bus";
            direction : input;
            capacitance : 0.005;
            related_power_pin : "VDD";
            related_ground_pin : "VSS";
            timing () {
                related_pin : "clk";
                timing_type : setup_rising;
                rise_constraint ("constraint_template") {
                    values ("8.7, 8.7", \
                             "8.7, 8.7");
                }
                fall_constraint ("constraint_template") {
                    values ("8.7, 8.7", \
                             "8.7, 8.7");
                }
            }
            timing () {
                related_pin : "clk";
                timing_type : hold_rising;
                rise_constraint ("constraint_template") {
                    values ("0.3, 0.3", \
                             "0.3, 0.3");
                }
                fall_constraint ("constraint_template") {
                    values ("0.3, 0.3", \
                             "0.3, 0.3");
                }
            }
        }

        bus ("timestamp") {
            bus_type : "timestamp_bus";
            direction : output;
            max_capacitance : 0.1;
            max_transition : 1.5;
            related_power_pin : "VDD";
            related_ground_pin : "VSS";
            timing () {
                related_pin : "clk";
                timing_type : rising_edge;
                timing_sense : non_unate;
                cell_rise ("delay_template") {
                    values ("8.7, 8.7", \
                             "8.7, 8.7");
                }
                rise_transition ("delay_template") {
                    values ("0.1, 0.75", \
                             "0.1, 0.75");
                }
                cell_fall ("delay_template") {
                    values ("8.7, 8.7", \
                             "8.7, 8.7");
                }
                fall_transition ("delay_template") {
                    values ("0.08, 0.6", \
                             "0.08, 0.6");
                }
            }
        }
    }
}
