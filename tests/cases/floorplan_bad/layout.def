VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 330 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - tap_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - core_q SDFHx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - out_q SDFHx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - u_sync.stage_q\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 6480 1350 ) FS ;
    - spare_0_1 SDFHx1_ASAP7_75t_R + PLACED ( 8640 1350 ) FS ;
END COMPONENTS
PINS 6 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 3012 42 ) N ;
    - lane_clk + NET lane_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 9996 19958 ) N ;
    - lane_valid + NET lane_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 12012 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 14028 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 15036 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 16044 42 ) N ;
END PINS
BLOCKAGES 1 ;
    - LAYER M6 RECT ( 0 2000 ) ( 20000 4000 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 0 3000 ) ( 20000 3000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M6 288 + SHAPE STRIPE ( 0 8000 ) ( 20000 8000 ) ;
END SPECIALNETS
NETS 9 ;
    - core_clk ( PIN core_clk ) ( core_q CLK ) + USE SIGNAL ;
    - lane_clk ( PIN lane_clk ) ( out_q CLK ) ( u_sync.stage_q\[0\] CLK ) ( spare_0_1 CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( core_q SE ) ( out_q SE ) ( u_sync.stage_q\[0\] SE ) ( spare_0_1 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( core_q SI ) + USE SIGNAL ;
    - chain_0 ( core_q QN ) ( out_q SI ) ( out_q D ) + USE SIGNAL ;
    - chain_1 ( out_q QN ) ( u_sync.stage_q\[0\] SI ) + USE SIGNAL ;
    - chain_2 ( u_sync.stage_q\[0\] QN ) ( spare_0_1 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( spare_0_1 QN ) + USE SIGNAL ;
    - spare ( u_sync.stage_q\[0\] D ) + USE SIGNAL ;
END NETS
END DESIGN
