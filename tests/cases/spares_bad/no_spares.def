VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 20000 ) ;
COMPONENTS 10 ;
    - tap_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - decap_0 DECAPx4_ASAP7_75t_R + SOURCE DIST + PLACED ( 4860 1080 ) N ;
    - filler_0 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 5400 1080 ) N ;
    - core_q DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 3780 1080 ) N ;
    - reset_sync DFFASRHQNx1_ASAP7_75t_R + PLACED ( 11880 2160 ) N ;
    - tie_hi TIEHIx1_ASAP7_75t_R + PLACED ( 11880 2700 ) N ;
    - clkbuf BUFx2_ASAP7_75t_R + PLACED ( 8100 8100 ) N ;
    - data_q\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 14040 9720 ) N ;
    - data_q\[1\] DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 11880 ) N ;
END COMPONENTS
PINS 6 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 8112 42 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 12012 42 ) N ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 2016 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 14028 42 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 15036 42 ) N ;
    - dout + NET dout + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 3996 19958 ) N ;
END PINS
NETS 11 ;
    - core_clk ( PIN core_clk ) ( clkbuf A ) + USE CLOCK ;
    - clk_leaf ( clkbuf Y ) ( core_q CLK ) ( data_q\[0\] CLK ) ( data_q\[1\] CLK ) ( reset_sync CLK ) + USE CLOCK ;
    - rst_n ( PIN rst_n ) ( reset_sync RESETN ) + USE SIGNAL ;
    - tie_one ( tie_hi H ) ( reset_sync SETN ) ( reset_sync D ) + USE SIGNAL ;
    - din ( PIN din ) ( core_q D ) + USE SIGNAL ;
    - core_qn ( core_q QN ) ( u_inv A ) + USE SIGNAL ;
    - core_d ( u_inv Y ) ( data_q\[0\] D ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( data_q\[0\] SE ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( data_q\[0\] SI ) + USE SIGNAL ;
    - data_0 ( data_q\[0\] QN ) ( data_q\[1\] D ) + USE SIGNAL ;
    - dout ( data_q\[1\] QN ) ( PIN dout ) + USE SIGNAL ;
END NETS
END DESIGN
