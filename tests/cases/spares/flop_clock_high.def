# expect: FAIL tie: spare_g01_flop0 CLK is on spare_g01_one, not on spare_g01_zero
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30240 2700 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 560 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 560 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 560 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 560 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 560 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 560 BY 1 STEP 54 0 ;
COMPONENTS 27 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 0 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 540 ) N ;
    - TAP_2 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 1080 ) N ;
    - u_in_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 270 ) FS ;
    - _01_ NAND2x1_ASAP7_75t_R + PLACED ( 8100 270 ) FS ;
    - rebuffer1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 12960 270 ) FS ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 15120 1350 ) FS ;
    - _02_ INVx1_ASAP7_75t_R + PLACED ( 21600 1080 ) N ;
    - u_out.state\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 26460 1350 ) FS ;
    - u_out.drive\[1\] INVx1_ASAP7_75t_R + PLACED ( 27864 1350 ) FS ;
    - spare_g01_tiehi TIEHIx1_ASAP7_75t_L + PLACED ( 4320 540 ) N ;
    - spare_g01_tielo TIELOx1_ASAP7_75t_L + PLACED ( 4536 540 ) N ;
    - spare_g01_inv0 INVx2_ASAP7_75t_L + PLACED ( 4752 540 ) N ;
    - spare_g01_nand20 NAND2x1_ASAP7_75t_L + PLACED ( 5022 540 ) N ;
    - spare_g01_aoi220 AOI22x1_ASAP7_75t_L + PLACED ( 4320 810 ) FS ;
    - spare_g01_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 4968 810 ) FS ;
    - spare_g02_tiehi TIEHIx1_ASAP7_75t_L + PLACED ( 22680 540 ) N ;
    - spare_g02_tielo TIELOx1_ASAP7_75t_L + PLACED ( 22896 540 ) N ;
    - spare_g02_inv0 INVx2_ASAP7_75t_L + PLACED ( 23112 540 ) N ;
    - spare_g02_nand20 NAND2x1_ASAP7_75t_L + PLACED ( 23382 540 ) N ;
    - spare_g02_aoi220 AOI22x1_ASAP7_75t_L + PLACED ( 22680 810 ) FS ;
    - spare_g02_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 23328 810 ) FS ;
    - FILLER_3_79 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 4266 810 ) FS ;
    - FILLER_3_90 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 4860 810 ) FS ;
    - FILLER_3_419 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 22626 810 ) FS ;
    - FILLER_3_430 DECAPx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 23220 810 ) FS ;
    - FILLER_3_455 DECAPx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 24678 810 ) FS ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -9 ) ( 9 9 ) + PLACED ( 0 1400 ) N ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -9 ) ( 9 9 ) + PLACED ( 0 400 ) N ;
    - b + NET b + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -9 ) ( 9 9 ) + PLACED ( 0 800 ) N ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -9 ) ( 9 9 ) + PLACED ( 30240 1400 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 540 ) ( 30240 540 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 270 ) ( 30240 270 ) ;
END SPECIALNETS
NETS 14 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( u_in_reg CLK ) ( u_out.state\[0\]$_DFF_P_ CLK ) + USE CLOCK
      + ROUTED M2 ( 1300 400 ) ( 15200 * )
      NEW M2 ( 15200 1480 ) ( 26600 * ) ;
    - a ( PIN a ) ( u_in_reg D ) + USE SIGNAL ;
    - b ( PIN b ) ( _01_ B ) + USE SIGNAL ;
    - n1 ( u_in_reg QN ) ( _01_ A ) + USE SIGNAL ;
    - n2 ( _01_ Y ) ( rebuffer1 A ) + USE SIGNAL ;
    - net1 ( rebuffer1 Y ) ( _02_ A ) + USE SIGNAL ;
    - n4 ( _02_ Y ) ( u_out.state\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - n5 ( u_out.state\[0\]$_DFF_P_ QN ) ( u_out.drive\[1\] A ) + USE SIGNAL ;
    - y ( u_out.drive\[1\] Y ) ( PIN y ) + USE SIGNAL ;
    - spare_g01_one ( spare_g01_tiehi H ) ( spare_g01_inv0 A ) ( spare_g01_aoi220 A1 ) ( spare_g01_aoi220 A2 )
      ( spare_g01_aoi220 B1 ) ( spare_g01_aoi220 B2 ) ( spare_g01_flop0 CLK ) + USE SIGNAL ;
    - spare_g01_zero ( spare_g01_tielo L ) ( spare_g01_nand20 A ) ( spare_g01_nand20 B )
      ( spare_g01_flop0 D ) ( spare_g01_flop0 SE ) ( spare_g01_flop0 SI ) + USE SIGNAL ;
    - spare_g02_one ( spare_g02_tiehi H ) ( spare_g02_inv0 A ) ( spare_g02_aoi220 A1 ) ( spare_g02_aoi220 A2 )
      ( spare_g02_aoi220 B1 ) ( spare_g02_aoi220 B2 ) + USE SIGNAL ;
    - spare_g02_zero ( spare_g02_tielo L ) ( spare_g02_nand20 A ) ( spare_g02_nand20 B ) ( spare_g02_flop0 CLK )
      ( spare_g02_flop0 D ) ( spare_g02_flop0 SE ) ( spare_g02_flop0 SI ) + USE SIGNAL ;
END NETS
END DESIGN
