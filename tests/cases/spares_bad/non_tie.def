VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 20000 ) ;
COMPONENTS 50 ;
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
    - spare_0_0 DFFASRHQNx1_ASAP7_75t_R + PLACED ( 5940 5400 ) N ;
    - spare_0_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 7344 5400 ) N ;
    - spare_0_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 8424 5400 ) N ;
    - spare_0_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 9504 5400 ) N ;
    - spare_0_4 ICGx4_ASAP7_75t_L + PLACED ( 5940 5670 ) FS ;
    - spare_0_5 NAND2x1_ASAP7_75t_R + PLACED ( 7074 5670 ) FS ;
    - spare_0_6 NAND2x1_ASAP7_75t_R + PLACED ( 7398 5670 ) FS ;
    - spare_0_7 NOR2x1_ASAP7_75t_R + PLACED ( 7722 5670 ) FS ;
    - spare_0_8 NOR2x1_ASAP7_75t_R + PLACED ( 8046 5670 ) FS ;
    - spare_0_9 AOI21x1_ASAP7_75t_R + PLACED ( 8370 5670 ) FS ;
    - spare_0_10 OAI21x1_ASAP7_75t_R + PLACED ( 8802 5670 ) FS ;
    - spare_0_11 XOR2x1_ASAP7_75t_R + PLACED ( 9234 5670 ) FS ;
    - spare_0_12 INVx1_ASAP7_75t_R + PLACED ( 9882 5670 ) FS ;
    - spare_0_13 INVx1_ASAP7_75t_R + PLACED ( 10044 5670 ) FS ;
    - spare_0_14 BUFx2_ASAP7_75t_R + PLACED ( 5940 5940 ) N ;
    - spare_0_15 BUFx2_ASAP7_75t_R + PLACED ( 6210 5940 ) N ;
    - spare_0_16 BUFx2_ASAP7_75t_R + PLACED ( 6480 5940 ) N ;
    - spare_0_17 BUFx2_ASAP7_75t_R + PLACED ( 6750 5940 ) N ;
    - spare_0_18 TIEHIx1_ASAP7_75t_R + PLACED ( 7020 5940 ) N ;
    - spare_0_tie TIELOx1_ASAP7_75t_R + PLACED ( 7182 5940 ) N ;
    - spare_1_0 DFFASRHQNx1_ASAP7_75t_R + PLACED ( 21924 13500 ) N ;
    - spare_1_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 23328 13500 ) N ;
    - spare_1_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 24408 13500 ) N ;
    - spare_1_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 25488 13500 ) N ;
    - spare_1_4 ICGx4_ASAP7_75t_L + PLACED ( 21924 13770 ) FS ;
    - spare_1_5 NAND2x1_ASAP7_75t_R + PLACED ( 23058 13770 ) FS ;
    - spare_1_6 NAND2x1_ASAP7_75t_R + PLACED ( 23382 13770 ) FS ;
    - spare_1_7 NOR2x1_ASAP7_75t_R + PLACED ( 23706 13770 ) FS ;
    - spare_1_8 NOR2x1_ASAP7_75t_R + PLACED ( 24030 13770 ) FS ;
    - spare_1_9 AOI21x1_ASAP7_75t_R + PLACED ( 24354 13770 ) FS ;
    - spare_1_10 OAI21x1_ASAP7_75t_R + PLACED ( 24786 13770 ) FS ;
    - spare_1_11 XOR2x1_ASAP7_75t_R + PLACED ( 25218 13770 ) FS ;
    - spare_1_12 INVx1_ASAP7_75t_R + PLACED ( 25866 13770 ) FS ;
    - spare_1_13 INVx1_ASAP7_75t_R + PLACED ( 26028 13770 ) FS ;
    - spare_1_14 BUFx2_ASAP7_75t_R + PLACED ( 21924 14040 ) N ;
    - spare_1_15 BUFx2_ASAP7_75t_R + PLACED ( 22194 14040 ) N ;
    - spare_1_16 BUFx2_ASAP7_75t_R + PLACED ( 22464 14040 ) N ;
    - spare_1_17 BUFx2_ASAP7_75t_R + PLACED ( 22734 14040 ) N ;
    - spare_1_18 TIEHIx1_ASAP7_75t_R + PLACED ( 23004 14040 ) N ;
    - spare_1_tie TIELOx1_ASAP7_75t_R + PLACED ( 23166 14040 ) N ;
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
NETS 14 ;
    - core_clk ( PIN core_clk ) ( clkbuf A ) + USE CLOCK ;
    - clk_leaf ( clkbuf Y ) ( core_q CLK ) ( data_q\[0\] CLK ) ( data_q\[1\] CLK ) ( reset_sync CLK ) + USE CLOCK ;
    - rst_n ( PIN rst_n ) ( reset_sync RESETN ) + USE SIGNAL ;
    - tie_one ( tie_hi H ) ( reset_sync SETN ) ( reset_sync D ) + USE SIGNAL ;
    - din ( PIN din ) ( core_q D ) + USE SIGNAL ;
    - core_qn ( core_q QN ) ( u_inv A ) + USE SIGNAL ;
    - core_d ( u_inv Y ) ( data_q\[0\] D ) ( spare_0_13 A ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( data_q\[0\] SE ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( data_q\[0\] SI ) + USE SIGNAL ;
    - data_0 ( data_q\[0\] QN ) ( data_q\[1\] D ) + USE SIGNAL ;
    - dout ( data_q\[1\] QN ) ( PIN dout ) + USE SIGNAL ;
    - spare_0_low ( spare_0_tie L ) ( spare_0_0 CLK ) ( spare_0_0 D ) ( spare_0_0 RESETN ) ( spare_0_0 SETN )
      ( spare_0_1 CLK ) ( spare_0_1 D ) ( spare_0_2 CLK ) ( spare_0_2 D ) ( spare_0_3 CLK ) ( spare_0_3 D )
      ( spare_0_4 CLK ) ( spare_0_4 ENA ) ( spare_0_4 SE ) ( spare_0_5 A ) ( spare_0_5 B ) ( spare_0_6 A ) ( spare_0_6 B )
      ( spare_0_7 A ) ( spare_0_7 B ) ( spare_0_8 A ) ( spare_0_8 B ) ( spare_0_9 A1 ) ( spare_0_9 A2 ) ( spare_0_9 B )
      ( spare_0_10 A1 ) ( spare_0_10 A2 ) ( spare_0_10 B ) ( spare_0_11 A ) ( spare_0_11 B ) ( spare_0_12 A )
      ( spare_0_14 A ) ( spare_0_15 A ) ( spare_0_16 A ) ( spare_0_17 A ) + USE SIGNAL ;
    - spare_0_0_qn ( spare_0_0 QN ) + USE SIGNAL ;
    - spare_1_low ( spare_1_tie L ) ( spare_1_0 CLK ) ( spare_1_0 D ) ( spare_1_0 RESETN ) ( spare_1_0 SETN )
      ( spare_1_1 CLK ) ( spare_1_1 D ) ( spare_1_2 CLK ) ( spare_1_2 D ) ( spare_1_3 CLK ) ( spare_1_3 D )
      ( spare_1_4 CLK ) ( spare_1_4 ENA ) ( spare_1_4 SE ) ( spare_1_5 A ) ( spare_1_5 B ) ( spare_1_6 A ) ( spare_1_6 B )
      ( spare_1_7 A ) ( spare_1_7 B ) ( spare_1_8 A ) ( spare_1_8 B ) ( spare_1_9 A1 ) ( spare_1_9 A2 ) ( spare_1_9 B )
      ( spare_1_10 A1 ) ( spare_1_10 A2 ) ( spare_1_10 B ) ( spare_1_11 A ) ( spare_1_11 B ) ( spare_1_12 A )
      ( spare_1_13 A ) ( spare_1_14 A ) ( spare_1_15 A ) ( spare_1_16 A ) ( spare_1_17 A ) + USE SIGNAL ;
END NETS
END DESIGN
