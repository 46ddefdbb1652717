VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN moresca_trk ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3466080 941220 ) ;
ROW ROW_0 CoreSite 4800 7560 N DO 7013 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 930420 FS DO 7013 BY 1 STEP 480 0 ;
END DESIGN
