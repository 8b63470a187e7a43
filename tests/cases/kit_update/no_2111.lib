/* Deliberate bad input: a cell library without the a2111oi gates, which the kit update must ban */
library (kit_update_no_2111) {
    cell ("sky130_fd_sc_hd__buf_1") {
        pin ("A") {
            direction : "input";
        }
        pin ("X") {
            direction : "output";
            function : "(A)";
        }
    }
    cell ("sky130_fd_sc_hd__clkbuf_1") {
        pin ("A") {
            direction : "input";
        }
        pin ("X") {
            direction : "output";
            function : "(A)";
        }
    }
    cell ("sky130_fd_sc_hd__clkbuf_2") {
        pin ("A") {
            direction : "input";
        }
        pin ("X") {
            direction : "output";
            function : "(A)";
        }
    }
    cell ("sky130_fd_sc_hd__clkinv_1") {
        pin ("A") {
            direction : "input";
        }
        pin ("Y") {
            direction : "output";
            function : "(!A)";
        }
    }
    cell ("sky130_fd_sc_hd__clkdlybuf4s50_1") {
        pin ("A") {
            direction : "input";
        }
        pin ("X") {
            direction : "output";
            function : "(A)";
        }
    }
    cell ("sky130_fd_sc_hd__lpflow_clkbufkapwr_1") {
        pin ("A") {
            direction : "input";
        }
        pin ("X") {
            direction : "output";
            function : "(A)";
        }
    }
    cell ("sky130_fd_sc_hd__lpflow_clkinvkapwr_1") {
        pin ("A") {
            direction : "input";
        }
        pin ("Y") {
            direction : "output";
            function : "(!A)";
        }
    }
    cell ("sky130_fd_sc_hd__dlygate4sd1_1") {
        pin ("A") {
            direction : "input";
        }
        pin ("X") {
            direction : "output";
            function : "(A)";
        }
    }
    cell ("sky130_fd_sc_hd__dlymetal6s2s_1") {
        pin ("A") {
            direction : "input";
        }
        pin ("X") {
            direction : "output";
            function : "(A)";
        }
    }
    cell ("sky130_fd_sc_hd__a2111o_1") {
        pin ("A1") {
            direction : "input";
        }
        pin ("A2") {
            direction : "input";
        }
        pin ("B1") {
            direction : "input";
        }
        pin ("C1") {
            direction : "input";
        }
        pin ("D1") {
            direction : "input";
        }
        pin ("X") {
            direction : "output";
            function : "(A1&A2) | (B1) | (C1) | (D1)";
        }
    }
    cell ("sky130_fd_sc_hd__o2111a_1") {
        pin ("A1") {
            direction : "input";
        }
        pin ("A2") {
            direction : "input";
        }
        pin ("B1") {
            direction : "input";
        }
        pin ("C1") {
            direction : "input";
        }
        pin ("D1") {
            direction : "input";
        }
        pin ("X") {
            direction : "output";
            function : "(A1&B1&C1&D1) | (A2&B1&C1&D1)";
        }
    }
    cell ("sky130_fd_sc_hd__o2111ai_1") {
        pin ("A1") {
            direction : "input";
        }
        pin ("A2") {
            direction : "input";
        }
        pin ("B1") {
            direction : "input";
        }
        pin ("C1") {
            direction : "input";
        }
        pin ("D1") {
            direction : "input";
        }
        pin ("Y") {
            direction : "output";
            function : "(!A1&!A2) | (!B1) | (!C1) | (!D1)";
        }
    }
}
