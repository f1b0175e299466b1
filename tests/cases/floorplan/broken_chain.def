# expect: FAIL chain 0 runs from scan_in
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rop_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 92160 92160 ) ;
ROW ROW_0 asap7sc7p5t 1080 30240 N DO 1600 BY 1 STEP 54 0 ;
TRACKS X 12 DO 1920 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 1920 STEP 48 LAYER M5 ;
TRACKS Y 16 DO 1440 STEP 64 LAYER M6 ;
TRACKS X 12 DO 1920 STEP 48 LAYER M6 ;
COMPONENTS 7 ;
    - u_bank0.u_ram fakeram7_256x32 + FIXED ( 1080 1104 ) FN ;
    - u_bank1.u_ram fakeram7_256x32 + FIXED ( 1080 49008 ) FN ;
    - u_bank2.u_ram fakeram7_256x32 + FIXED ( 82728 1104 ) N ;
    - u_bank3.u_ram fakeram7_256x32 + FIXED ( 82728 49008 ) N ;
    - u_flop_a SDFHx1_ASAP7_75t_R + PLACED ( 30000 30240 ) N ;
    - u_flop_b SDFHx1_ASAP7_75t_R + PLACED ( 40000 30240 ) N ;
    - scan_out_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 50004 30240 ) N ;
END COMPONENTS
PINS 3 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -96 ) ( 12 96 ) + PLACED ( 60012 92064 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -96 ) ( 12 96 ) + PLACED ( 60204 92064 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -96 ) ( 12 96 ) + PLACED ( 60396 92064 ) N ;
END PINS
NETS 5 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_flop_a SI ) ;
    - scan_en ( PIN scan_en ) ( u_flop_a SE ) ( u_flop_b SE ) ;
    - chain_a ( u_flop_a QN ) ( u_flop_b SI ) ;
    - chain_b ( u_flop_b QN ) ( u_flop_a D ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( scan_out_buffer_0 Y ) ;
END NETS
END DESIGN
