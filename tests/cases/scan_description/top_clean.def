# expect: scan description: PASS dione_rop, 2 chains, 11 flip-flops as flushed
# scan log: top.log
# blocks: rop_slice=rop_slice.scan_chains.txt
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dione_rop ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 43200 21600 ) ;
COMPONENTS 8 ;
    - u_slice0 rop_slice + FIXED ( 1080 1080 ) N ;
    - u_slice1 rop_slice + FIXED ( 21600 1080 ) N ;
    - rebuffer1 INVx1_ASAP7_75t_R + PLACED ( 16200 1080 ) N ;
    - rebuffer2 INVx1_ASAP7_75t_R + PLACED ( 16200 2160 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 16200 3240 ) N ;
    - u_cfg.mode\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 36720 1080 ) N ;
    - scan_out_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 36720 2160 ) N ;
    - scan_out_buffer_1 BUFx2_ASAP7_75t_R + PLACED ( 36720 3240 ) N ;
END COMPONENTS
PINS 6 ;
    - gpu_clk + NET gpu_clk + DIRECTION INPUT + USE CLOCK ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 14 ;
    - gpu_clk ( PIN gpu_clk ) ( u_cfg.mode\[0\]$_DFF_P_ CLK ) ;
    - scan_en ( PIN scan_en ) ( u_slice0 scan_en ) ( u_slice1 scan_en ) ( u_cfg.mode\[0\]$_DFF_P_ SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_slice0 scan_in[0] ) ;
    - slice0_out_0 ( u_slice0 scan_out[0] ) ( rebuffer1 A ) ;
    - slice1_in_0 ( rebuffer1 Y ) ( rebuffer2 A ) ;
    - slice1_in_0_true ( rebuffer2 Y ) ( u_slice1 scan_in[0] ) ;
    - slice1_out_0 ( u_slice1 scan_out[0] ) ( scan_out_buffer_0 A ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( scan_out_buffer_0 Y ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_slice0 scan_in[1] ) ;
    - slice0_out_1 ( u_slice0 scan_out[1] ) ( hold1 A ) ;
    - slice1_in_1 ( hold1 Y ) ( u_slice1 scan_in[1] ) ;
    - slice1_out_1 ( u_slice1 scan_out[1] ) ( u_cfg.mode\[0\]$_DFF_P_ SI ) ( u_cfg.mode\[0\]$_DFF_P_ D ) ;
    - cfg_mode_0 ( u_cfg.mode\[0\]$_DFF_P_ QN ) ( scan_out_buffer_1 A ) ;
    - scan_out[1] ( PIN scan_out[1] ) ( scan_out_buffer_1 Y ) ;
END NETS
END DESIGN
