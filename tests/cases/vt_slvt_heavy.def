VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dgr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 4320 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 4590 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 4860 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 5130 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1080 5400 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1080 5670 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1080 5940 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1080 6210 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1080 6480 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1080 6750 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1080 7020 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1080 7290 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 1080 7560 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 1080 7830 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 1080 8100 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 1080 8370 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 1080 8640 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 1080 8910 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 1080 9180 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 1080 9450 FS DO 160 BY 1 STEP 54 0 ;
TRACKS X 116 DO 134 STEP 80 LAYER Pad ;
TRACKS Y 116 DO 134 STEP 80 LAYER Pad ;
TRACKS X 116 DO 134 STEP 80 LAYER M9 ;
TRACKS Y 116 DO 134 STEP 80 LAYER M9 ;
TRACKS X 116 DO 134 STEP 80 LAYER M8 ;
TRACKS Y 116 DO 134 STEP 80 LAYER M8 ;
TRACKS X 16 DO 169 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 169 STEP 64 LAYER M7 ;
TRACKS X 60 DO 224 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 169 STEP 64 LAYER M6 ;
TRACKS X 12 DO 225 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 225 STEP 48 LAYER M5 ;
TRACKS X 45 DO 299 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 225 STEP 48 LAYER M4 ;
TRACKS X 9 DO 300 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 300 STEP 36 LAYER M3 ;
TRACKS X 9 DO 300 STEP 36 LAYER M2 ;
TRACKS X 9 DO 300 STEP 36 LAYER M2 ;
TRACKS X 9 DO 300 STEP 36 LAYER M2 ;
TRACKS X 9 DO 300 STEP 36 LAYER M2 ;
TRACKS X 9 DO 300 STEP 36 LAYER M2 ;
TRACKS X 9 DO 300 STEP 36 LAYER M2 ;
TRACKS X 9 DO 300 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 40 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 40 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 40 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 40 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 40 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 40 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 39 STEP 270 LAYER M2 ;
TRACKS X 9 DO 300 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 300 STEP 36 LAYER M1 ;
COMPONENTS 13 ;
    - late_1 BUFx2_ASAP7_75t_SL + PLACED ( 1242 1080 ) N ;
    - late_2 BUFx2_ASAP7_75t_SL + PLACED ( 1242 1350 ) FS ;
    - late_3 BUFx2_ASAP7_75t_SL + PLACED ( 1242 1620 ) N ;
    - late_4 BUFx2_ASAP7_75t_SL + PLACED ( 1242 1890 ) FS ;
    - late_5 BUFx2_ASAP7_75t_SL + PLACED ( 2592 1080 ) N ;
    - late_6 BUFx2_ASAP7_75t_SL + PLACED ( 1512 2430 ) FS ;
    - loop_inverter INVx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - loop_xor XOR2xp5_ASAP7_75t_SL + PLACED ( 1512 2160 ) N ;
    - ready_inverter INVx1_ASAP7_75t_L + PLACED ( 1080 1350 ) FS ;
    - req_ready_q DFFHQNx1_ASAP7_75t_L + PLACED ( 1512 1080 ) N ;
    - req_valid_q DFFHQNx1_ASAP7_75t_L + PLACED ( 1512 1350 ) FS ;
    - u_engine.g_lane\[0\].u_lane.real_total\[0\] DFFHQNx1_ASAP7_75t_L + PLACED ( 1512 1620 ) N ;
    - u_engine.g_lane\[0\].u_lane.real_total\[1\] DFFHQNx1_ASAP7_75t_L + PLACED ( 1512 1890 ) FS ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5292 42 ) N ;
    - req_ready + NET req_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5484 42 ) N ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5388 42 ) N ;
END PINS
NETS 15 ;
    - c1 ( late_2 A ) ( late_1 Y ) + USE SIGNAL ;
    - c2 ( late_3 A ) ( late_2 Y ) + USE SIGNAL ;
    - c3 ( late_4 A ) ( late_3 Y ) + USE SIGNAL ;
    - c4 ( late_5 A ) ( late_4 Y ) + USE SIGNAL ;
    - c5 ( late_6 A ) ( late_5 Y ) + USE SIGNAL ;
    - c6 ( req_valid_q CLK ) ( late_6 Y ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_engine.g_lane\[0\].u_lane.real_total\[1\] CLK ) ( u_engine.g_lane\[0\].u_lane.real_total\[0\] CLK ) ( req_ready_q CLK ) ( late_1 A ) + USE SIGNAL ;
    - d0 ( u_engine.g_lane\[0\].u_lane.real_total\[0\] D ) ( loop_inverter Y ) + USE SIGNAL ;
    - d1 ( u_engine.g_lane\[0\].u_lane.real_total\[1\] D ) ( loop_xor Y ) + USE SIGNAL ;
    - q0 ( u_engine.g_lane\[0\].u_lane.real_total\[0\] QN ) ( loop_xor A ) ( loop_inverter A ) + USE SIGNAL ;
    - q1 ( u_engine.g_lane\[0\].u_lane.real_total\[1\] QN ) ( loop_xor B ) + USE SIGNAL ;
    - r ( req_ready_q QN ) ( ready_inverter A ) + USE SIGNAL ;
    - req_ready ( PIN req_ready ) ( ready_inverter Y ) + USE SIGNAL ;
    - req_valid ( PIN req_valid ) ( req_valid_q D ) + USE SIGNAL ;
    - v ( req_valid_q QN ) ( req_ready_q D ) + USE SIGNAL ;
END NETS
END DESIGN
