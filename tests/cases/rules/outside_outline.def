# expect: FAIL long_signal outside the die outline on M6
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rules_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 7680 0 ) ( 7680 3840 ) ( 3840 3840 ) ( 3840 7680 ) ( 0 7680 ) ;
ROW ROW_0 asap7sc7p5t 0 540 N DO 142 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 810 FS DO 142 BY 1 STEP 54 0 ;
TRACKS Y 16 DO 120 STEP 64 LAYER M6 ;
TRACKS X 12 DO 160 STEP 48 LAYER M6 ;
TRACKS X 12 DO 160 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 160 STEP 48 LAYER M5 ;
COMPONENTS 6 ;
    - u_wide AO22x1_ASAP7_75t_R + PLACED ( 1080 540 ) N ;
    - u_next INVx1_ASAP7_75t_R + PLACED ( 1620 540 ) N ;
    - u_root_buffer BUFx4_ASAP7_75t_R + PLACED ( 540 810 ) FS ;
    - u_branch_buffer BUFx2_ASAP7_75t_R + PLACED ( 6480 810 ) FS ;
    - u_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 540 ) N ;
    - u_sink INVx1_ASAP7_75t_R + PLACED ( 3240 540 ) N ;
END COMPONENTS
PINS 1 ;
    - gpu_clk + NET gpu_clk + DIRECTION INPUT + USE CLOCK
      + LAYER M5 ( -12 0 ) ( 12 192 ) + PLACED ( 540 7680 ) S ;
END PINS
BLOCKAGES 30 ;
    - LAYER M6 RECT ( 0 0 ) ( 7680 32 ) ;
    - LAYER M6 RECT ( 0 256 ) ( 7680 288 ) ;
    - LAYER M6 RECT ( 0 512 ) ( 7680 544 ) ;
    - LAYER M6 RECT ( 0 768 ) ( 7680 800 ) ;
    - LAYER M6 RECT ( 0 1024 ) ( 7680 1056 ) ;
    - LAYER M6 RECT ( 0 1280 ) ( 7680 1312 ) ;
    - LAYER M6 RECT ( 0 1536 ) ( 7680 1568 ) ;
    - LAYER M6 RECT ( 0 1792 ) ( 7680 1824 ) ;
    - LAYER M6 RECT ( 0 2048 ) ( 7680 2080 ) ;
    - LAYER M6 RECT ( 0 2304 ) ( 7680 2336 ) ;
    - LAYER M6 RECT ( 0 2560 ) ( 7680 2592 ) ;
    - LAYER M6 RECT ( 0 2816 ) ( 7680 2848 ) ;
    - LAYER M6 RECT ( 0 3072 ) ( 7680 3104 ) ;
    - LAYER M6 RECT ( 0 3328 ) ( 7680 3360 ) ;
    - LAYER M6 RECT ( 0 3584 ) ( 7680 3616 ) ;
    - LAYER M6 RECT ( 0 3840 ) ( 7680 3872 ) ;
    - LAYER M6 RECT ( 0 4096 ) ( 7680 4128 ) ;
    - LAYER M6 RECT ( 0 4352 ) ( 7680 4384 ) ;
    - LAYER M6 RECT ( 0 4608 ) ( 7680 4640 ) ;
    - LAYER M6 RECT ( 0 4864 ) ( 7680 4896 ) ;
    - LAYER M6 RECT ( 0 5120 ) ( 7680 5152 ) ;
    - LAYER M6 RECT ( 0 5376 ) ( 7680 5408 ) ;
    - LAYER M6 RECT ( 0 5632 ) ( 7680 5664 ) ;
    - LAYER M6 RECT ( 0 5888 ) ( 7680 5920 ) ;
    - LAYER M6 RECT ( 0 6144 ) ( 7680 6176 ) ;
    - LAYER M6 RECT ( 0 6400 ) ( 7680 6432 ) ;
    - LAYER M6 RECT ( 0 6656 ) ( 7680 6688 ) ;
    - LAYER M6 RECT ( 0 6912 ) ( 7680 6944 ) ;
    - LAYER M6 RECT ( 0 7168 ) ( 7680 7200 ) ;
    - LAYER M6 RECT ( 0 7424 ) ( 7680 7456 ) ;
END BLOCKAGES
NETS 5 ;
    - gpu_clk ( PIN gpu_clk ) ( u_root_buffer A ) + USE CLOCK ;
    - clock_trunk ( u_root_buffer Y ) ( u_branch_buffer A ) + USE CLOCK
      + ROUTED M6 ( 1500 2128 ) ( 6000 * ) ;
    - clock_leaf ( u_branch_buffer Y ) ( u_flop CLK ) + USE CLOCK ;
    - wide_out ( u_wide Y ) ( u_next A ) ;
    - long_signal ( u_next Y ) ( u_sink A )
      + ROUTED M6 ( 1500 4176 ) ( 5000 * ) ;
END NETS
END DESIGN
