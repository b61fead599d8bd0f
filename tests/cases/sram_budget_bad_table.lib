/* The inverter's falling table lacks one value */
library ("sram_budget_bad_table") {
    time_unit : "1ns";
    capacitive_load_unit (1.0000000000, "pf");
    cell ("sky130_fd_sc_hd__inv_1") {
        pin ("A") {
            capacitance : 0.0023900000;
            direction : "input";
        }
        pin ("Y") {
            direction : "output";
            function : "(!A)";
            timing () {
                cell_fall ("del_1_7_7") {
                    index_1("0.0100000000, 0.1224740000");
                    index_2("0.0005000000, 0.0541202000");
                    values("0.0200000000, 0.1500000000", \
                        "0.0400000000");
                }
                cell_rise ("del_1_7_7") {
                    index_1("0.0100000000, 0.1224740000");
                    index_2("0.0005000000, 0.0541202000");
                    values("0.0300000000, 0.2500000000", \
                        "0.0600000000, 0.2900000000");
                }
                related_pin : "A";
                timing_sense : "negative_unate";
                timing_type : "combinational";
            }
        }
    }
}
