VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_share_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 540 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 108 0 ) N ;
    - flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 108 270 ) FS ;
    - inverter_0 INVx1_ASAP7_75t_SL + PLACED ( 1296 0 ) N ;
    - inverter_1 INVx1_ASAP7_75t_SL + PLACED ( 1296 270 ) FS ;
    - fill_0 FILLER_ASAP7_75t_SL + PLACED ( 1512 0 ) N ;
END COMPONENTS
END DESIGN
