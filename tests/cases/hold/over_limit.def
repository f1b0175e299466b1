# expect: ^HOLD BUFFERS FAIL hold_case: 4 of at most 3$
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 1620 ) ;
COMPONENTS 8 ;
    - u_in_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - _01_ NAND2x1_ASAP7_75t_R + PLACED ( 3240 0 ) N ;
    - rebuffer1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 4320 270 ) FS ;
    - hold1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 5400 270 ) FS ;
    - hold2 HB1xp67_ASAP7_75t_R + SOURCE TIMING
      + PLACED ( 6480 540 ) N ;
    - u_out.state\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 7560 540 ) N ;
    - hold3 BUFx4_ASAP7_75t_R + PLACED ( 8640 810 ) FS ;
    - hold4 HB2xp67_ASAP7_75t_L + PLACED ( 9720 810 ) FS ;
END COMPONENTS

END DESIGN
