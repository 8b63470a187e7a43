VERSION 5.8 ;
DESIGN routes ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 4 ;
    - a sky130_fd_sc_hd__buf_1 + PLACED ( 0 0 ) N ;
    - b sky130_fd_sc_hd__buf_2 + PLACED ( 10000 0 ) N ;
    - c sky130_fd_sc_hd__buf_1 + PLACED ( 100000 0 ) N ;
    - d sky130_fd_sc_hd__buf_1 + PLACED ( 50000 0 ) N ;
END COMPONENTS
NETS 4 ;
    - n1 ( a X ) ( b A ) + USE SIGNAL
      + ROUTED met1 ( 10000 0 ) M1M2_PR
      NEW met1 ( 10000 0 ) ( 0 * ) ;
END DESIGN
