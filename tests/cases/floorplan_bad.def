VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN moresca_trk ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3465600 941220 ) ;
COMPONENTS 6 ;
    - g_lane[0].u_lane.u_ring.g_side[0].u_sram.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 158880 742320 ) FS ;
    - g_lane[0].u_lane.u_symbols.u_sram.u_macro RM_IHPSG13_1P_512x16_c2_bm_bist + FIXED ( 1600000 7560 ) FS ;
    - u_dispatch.u_seed_queue.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 4800 7560 ) FS ;
    - flop_a sg13g2_sdfrbpq_1 + PLACED ( 300000 160000 ) N ;
    - g_lane[1].u_lane.u_symbols.u_sram.u_macro RM_IHPSG13_1P_512x16_c2_bm_bist + FIXED ( 2400000 7560 ) FS ;
    - g_lane[0].u_lane.u_loop.stray sg13g2_inv_1 + PLACED ( 2500000 400000 ) N ;
END COMPONENTS
PINS 5 ;
    - smp_valid + NET smp_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -140 ) ( 500 140 )
        + FIXED ( 500 500010 ) N ;
    - est_data[0] + NET est_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -140 -500 ) ( 140 500 )
        + FIXED ( 400320 500 ) N ;
    - paddr[0] + NET paddr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -140 ) ( 500 140 )
        + FIXED ( 3465100 150000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -140 ) ( 500 140 )
        + FIXED ( 3465100 500010 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -140 ) ( 500 140 )
        + FIXED ( 3465100 502110 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 4800 7560 ) ( 829280 166340 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VDD )
      + ROUTED TopMetal2 2200 + SHAPE STRIPE ( 13600 0 ) ( 13600 941220 ) ;
END SPECIALNETS
NETS 2 ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SCD ) + USE SIGNAL ;
    - q_a ( flop_a Q ) + USE SIGNAL ;
END NETS
END DESIGN
