# expect: scan description: FAIL, cannot read scan shift log .*absent.log
# scan log: absent.log
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rop_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 4320 ) ;
COMPONENTS 14 ;
    - u_in_buffer BUFx2_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - u_state\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
    - u_chain_inverter INVx1_ASAP7_75t_R + PLACED ( 4320 0 ) N ;
    - u_state\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 5400 0 ) N ;
    - u_state\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 8640 0 ) N ;
    - u_logic NAND2xp5_ASAP7_75t_R + PLACED ( 11880 0 ) N ;
    - u_logic_buffer BUFx2_ASAP7_75t_R + PLACED ( 12960 0 ) N ;
    - scan_out_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 14040 0 ) N ;
    - u_count\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_count\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - hold1 HB1xp67_ASAP7_75t_R + PLACED ( 7560 1080 ) N ;
    - scan_out_buffer_1 BUFx2_ASAP7_75t_R + PLACED ( 8640 1080 ) N ;
    - spare_g01_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 1080 2160 ) N ;
    - spare_g01_tie TIELOx1_ASAP7_75t_R + PLACED ( 4320 2160 ) N ;
END COMPONENTS
PINS 6 ;
    - gpu_clk + NET gpu_clk + DIRECTION INPUT + USE CLOCK ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out_0 + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out_1 + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 17 ;
    - gpu_clk ( PIN gpu_clk ) ( u_state\[0\]$_DFF_P_ CLK ) ( u_state\[1\]$_DFF_P_ CLK ) ( u_state\[2\]$_DFF_P_ CLK )
      ( u_count\[0\]$_DFF_P_ CLK ) ( u_count\[1\]$_DFF_P_ CLK ) ;
    - scan_en ( PIN scan_en ) ( u_state\[0\]$_DFF_P_ SE ) ( u_state\[1\]$_DFF_P_ SE ) ( u_state\[2\]$_DFF_P_ SE )
      ( u_count\[0\]$_DFF_P_ SE ) ( u_count\[1\]$_DFF_P_ SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_in_buffer A ) ;
    - scan_in_buffered ( u_in_buffer Y ) ( u_state\[0\]$_DFF_P_ SI ) ;
    - state_0 ( u_state\[0\]$_DFF_P_ QN ) ( u_chain_inverter A ) ( u_logic A ) ( u_logic_buffer A ) ;
    - state_0_inverted ( u_chain_inverter Y ) ( u_state\[1\]$_DFF_P_ SI ) ;
    - logic_buffered ( u_logic_buffer Y ) ( u_logic B ) ;
    - logic_out ( u_logic Y ) ( u_state\[0\]$_DFF_P_ D ) ( u_state\[1\]$_DFF_P_ D ) ;
    - state_1 ( u_state\[1\]$_DFF_P_ QN ) ( u_state\[2\]$_DFF_P_ SI ) ( u_state\[2\]$_DFF_P_ D ) ;
    - state_2 ( u_state\[2\]$_DFF_P_ QN ) ( scan_out_buffer_0 A ) ;
    - scan_out_0 ( PIN scan_out[0] ) ( scan_out_buffer_0 Y ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_count\[0\]$_DFF_P_ SI ) ;
    - count_0 ( u_count\[0\]$_DFF_P_ QN ) ( u_count\[1\]$_DFF_P_ SI ) ( u_count\[0\]$_DFF_P_ D ) ;
    - count_1 ( u_count\[1\]$_DFF_P_ QN ) ( hold1 A ) ( u_count\[1\]$_DFF_P_ D ) ;
    - count_1_held ( hold1 Y ) ( scan_out_buffer_1 A ) ;
    - scan_out_1 ( PIN scan_out[1] ) ( scan_out_buffer_1 Y ) ;
    - spare_tie ( spare_g01_tie L ) ( spare_g01_flop0 SI ) ( spare_g01_flop0 D ) ( spare_g01_flop0 SE ) ( spare_g01_flop0 CLK ) ;
END NETS
END DESIGN
