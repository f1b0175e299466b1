VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rop_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 9180 9180 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 130 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 130 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 130 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 130 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 130 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 130 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 130 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 130 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 130 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 130 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 N DO 130 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 FS DO 130 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 4320 N DO 130 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 4590 FS DO 130 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 4860 N DO 130 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 5130 FS DO 130 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1080 5400 N DO 130 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1080 5670 FS DO 130 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1080 5940 N DO 130 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1080 6210 FS DO 130 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1080 6480 N DO 130 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1080 6750 FS DO 130 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1080 7020 N DO 130 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1080 7290 FS DO 130 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 1080 7560 N DO 130 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 1080 7830 FS DO 130 BY 1 STEP 54 0 ;
COMPONENTS 31 ;
    - r0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - r1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - r2 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - r3 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - r4 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - r5 DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
    - r6 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1620 ) N ;
    - r7 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1620 ) N ;
    - r8 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 1620 ) N ;
    - r9 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 1620 ) N ;
    - r10 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 1620 ) N ;
    - r11 DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 1620 ) N ;
    - r12 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 2160 ) N ;
    - r13 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - r14 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 2160 ) N ;
    - r15 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 2160 ) N ;
    - r16 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 2160 ) N ;
    - r17 DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 2160 ) N ;
    - r18 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 2700 ) N ;
    - r19 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 2700 ) N ;
    - r20 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 2700 ) N ;
    - r21 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 2700 ) N ;
    - r22 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 2700 ) N ;
    - r23 DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 2700 ) N ;
    - r24 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 3240 ) N ;
    - r25 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 3240 ) N ;
    - r26 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 3240 ) N ;
    - r27 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 3240 ) N ;
    - r28 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 3240 ) N ;
    - r29 DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 3240 ) N ;
    - fill0 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 7560 1080 ) N ;
END COMPONENTS
END DESIGN
