VERSION 5.8 ;
DESIGN routes ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 3 ;
    - a sky130_fd_sc_hd__buf_1 + PLACED ( 0 0 ) N ;
    - b sky130_fd_sc_hd__buf_1 + PLACED ( 10000 0 ) N ;
    - c sky130_fd_sc_hd__buf_1 + PLACED ( 100000 0 ) N ;
END COMPONENTS
NETS 3 ;
    - n1 ( a X ) ( b A ) + USE SIGNAL
      + ROUTED met1 ( 0 0 ) ( 10000 * )
      NEW met1 ( 10000 0 ) M1M2_PR ;
    - n2 ( b X ) ( c A ) + USE SIGNAL
      + ROUTED met2 ( 10000 1000 ) ( 100000 * ) ;
    - n3 ( c X ) ( a A ) + USE SIGNAL
      + ROUTED met3 ( 0 5000 ) ( 100000 * ) ;
END NETS
END DESIGN
