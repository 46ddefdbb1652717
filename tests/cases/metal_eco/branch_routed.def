VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN moresca_trk ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;
COMPONENTS 3 ;
    - gate_a sg13g2_buf_1 + PLACED ( 10000 10000 ) N ;
    - gate_b sg13g2_buf_1 + PLACED ( 40000 10000 ) N ;
    - gate_c sg13g2_buf_1 + PLACED ( 70000 10000 ) N ;
END COMPONENTS
NETS 1 ;
    - tap_net ( gate_a X ) ( gate_b A ) ( gate_c A ) + USE SIGNAL
      + ROUTED Metal2 ( 12000 11000 ) ( * 20000 )
      NEW Metal3 ( 12000 20000 ) ( 41000 * )
      NEW Metal2 ( 41000 20000 ) ( * 11000 )
      NEW Metal3 ( 41000 20000 ) Via3_XY
      NEW Metal4 ( 41000 20000 ) ( 71000 * )
      NEW Metal3 ( 71000 20000 ) Via3_XY
      NEW Metal2 ( 71000 20000 ) ( * 11000 ) ;
END NETS
END DESIGN
