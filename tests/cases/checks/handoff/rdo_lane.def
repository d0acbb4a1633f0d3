VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rdo_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 5000 ) ;
ROW ROW_0 asap7sc7p5t 1620 1080 N DO 150 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1620 1350 FS DO 150 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - FILLER_0_7 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 7020 1080 ) N ;
    - FILLER_1_9 DECAPx1_ASAP7_75t_L + SOURCE DIST + PLACED ( 7236 1350 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1620 1080 ) N ;
    - input1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1728 1080 ) N ;
    - u_output.valid_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 2268 1080 ) N ;
    - _101_ INVx1_ASAP7_75t_R + PLACED ( 4104 1080 ) N ;
    - output2 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 5400 1350 ) FS ;
    - output3 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 5940 1350 ) FS ;
    - u_regfile.g_revision\[0\].u_tie TIEHIx1_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
END COMPONENTS
PINS 6 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -1000 -2000 ) ( 1000 2000 )
        + FIXED ( 5000 2500 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -1000 -2000 ) ( 1000 2000 )
        + FIXED ( 8000 2500 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 3000 0 ) N ;
    - coef_data[0] + NET coef_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 10000 1200 ) N ;
    - coef_data[1] + NET coef_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 10000 1500 ) N ;
    - res_valid + NET res_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 1200 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M1 72 + SHAPE FOLLOWPIN ( 1620 1350 ) ( 9720 1350 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M1 72 + SHAPE FOLLOWPIN ( 1620 1080 ) ( 9720 1080 )
      NEW M1 72 + SHAPE FOLLOWPIN ( 1620 1620 ) ( 9720 1620 ) ;
END SPECIALNETS
NETS 7 ;
    - _000001_ ( _101_ A ) ( u_output.valid_q\[0\]$_DFF_P_ QN ) + USE SIGNAL
      + ROUTED M2 ( 2700 1161 ) ( 4185 * )
      NEW M1 ( 2700 1161 ) VIA12
      NEW M1 ( 4185 1161 ) VIA12 ;
    - _000002_ ( output3 A ) ( output2 A ) ( _101_ Y ) + USE SIGNAL
      + ROUTED M2 ( 4239 1215 ) ( 6021 * )
      NEW M1 ( 4239 1215 ) VIA12 ;
    - clk ( PIN clk ) ( u_output.valid_q\[0\]$_DFF_P_ CLK ) + USE CLOCK
      + ROUTED M3 ( 3000 0 ) ( * 1134 ) ;
    - coef_data[0] ( PIN coef_data[0] ) ( output2 Y ) + USE SIGNAL
      + ROUTED M4 ( 5508 1200 ) ( 10000 * ) ;
    - coef_data[1] ( PIN coef_data[1] ) ( output3 Y ) + USE SIGNAL
      + ROUTED M4 ( 6048 1500 ) ( 10000 * ) ;
    - net1 ( u_output.valid_q\[0\]$_DFF_P_ D ) ( input1 Y ) + USE SIGNAL
      + ROUTED M2 ( 1836 1161 ) ( 2376 * ) ;
    - res_valid ( PIN res_valid ) ( input1 A ) + USE SIGNAL
      + ROUTED M4 ( 0 1200 ) ( 1782 * ) ;
END NETS
END DESIGN
