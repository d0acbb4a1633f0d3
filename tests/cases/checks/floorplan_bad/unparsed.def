VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rdo_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;
ROW ROW_0 asap7sc7p5t 1620 1080 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1620 1350 N DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - u_macro fakeram7_128x64 + FIXED ( 10000 10000 ) S ;
    - u_inside INVx1_ASAP7_75t_R + PLACED ( 9500 12000 ) N ;
    - u_tap TAPCELL_ASAP7_75t_R + PLACED ( 9200 13000 ) N ;
    - sf0 SDFHx1_ASAP7_75t_R + PLACED ( 40000 1080 ) FS ;
    - sf1 SDFHx1_ASAP7_75t_L + PLACED ( 45000 1080 ) FS ;
    - sf2 SDFHx1_ASAP7_75t_SL + PLACED ( 50000 1350 ) N ;
    - u_far BUFx2_ASAP7_75t_R + PLACED ( 60000 ) N ;
END COMPONENTS
PINS 2 ;
    - res_valid + NET res_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -36 -36 ) ( 36 36 )
        + PLACED ( 20000 50000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -36 -36 ) ( 36 36 )
        + PLACED ( 30000 0 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M8 1600 + SHAPE STRIPE ( 0 5000 ) ( 100000 5000 ) ;
    - spare_signal ( u_far A ) + USE SIGNAL
      + ROUTED M9 1600 + SHAPE STRIPE ( 0 9000 ) ( 100000 9000 ) ;
END SPECIALNETS
END DESIGN
