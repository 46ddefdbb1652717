VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN moresca_trk ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;
COMPONENTS 4 ;
    - flop_a sg13g2_sdfrbpq_1 + PLACED ( 10000 10000 ) N ;
    - flop_b sg13g2_sdfrbpq_1 + PLACED ( 40000 10000 ) N ;
    - repeat_b sg13g2_buf_1 + PLACED ( 60000 10000 ) N ;
    - flop_c sg13g2_sdfrbpq_1 + PLACED ( 10000 30000 ) N ;
END COMPONENTS
PINS 4 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 6 ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SCD ) + USE SIGNAL ;
    - q_a ( flop_a Q ) ( flop_b SCD ) + USE SIGNAL ;
    - q_b ( flop_b Q ) ( repeat_b A ) + USE SIGNAL ;
    - scan_out[0] ( repeat_b X ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( flop_c SCD ) + USE SIGNAL ;
    - q_c ( flop_c Q ) + USE SIGNAL ;
END NETS
END DESIGN
