VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 1620 ) ;
COMPONENTS 9 ;
    - u_in_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - rebuffer1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2160 0 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 3240 0 ) N ;
    - hold2 HB1xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 4320 270 ) FS ;
    - hold3 BUFx4f_ASAP7_75t_L + SOURCE TIMING + PLACED ( 5400 270 ) FS ;
    - hold4 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 6480 540 ) N ;
    - hold5 HB1xp67_ASAP7_75t_SL + SOURCE TIMING
      + PLACED ( 7560 540 ) N ;
    - hold6 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 9720 810 ) FS ;
    - u_out_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 810 ) FS ;
END COMPONENTS

END DESIGN
