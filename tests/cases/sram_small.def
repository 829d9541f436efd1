VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dgr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 160 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - address_q DFFHQNx1_ASAP7_75t_L + PLACED ( 1512 1080 ) N ;
    - enable_q DFFHQNx1_ASAP7_75t_L + PLACED ( 1512 1350 ) FS ;
    - read_q DFFHQNx1_ASAP7_75t_L + PLACED ( 1512 1620 ) N ;
    - u_engine.u_kernel.u_memory.u_clock_gate.u_cell ICGx4_ASAP7_75t_L + PLACED ( 2592 1890 ) FS ;
    - u_engine.u_kernel.u_memory.u_memory fakeram_256x64 + FIXED ( 20000 4000 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5292 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5484 42 ) N ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( address_q CLK ) ( enable_q CLK ) ( read_q CLK ) ( u_engine.u_kernel.u_memory.u_clock_gate.u_cell CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_engine.u_kernel.u_memory.u_clock_gate.u_cell SE ) + USE SIGNAL ;
    - memory_clock ( u_engine.u_kernel.u_memory.u_clock_gate.u_cell GCLK ) ( u_engine.u_kernel.u_memory.u_memory clk ) + USE SIGNAL ;
    - address ( address_q QN ) ( enable_q D ) ( u_engine.u_kernel.u_memory.u_memory addr_in[0] ) ( u_engine.u_kernel.u_memory.u_memory addr_in[1] ) ( u_engine.u_kernel.u_memory.u_memory addr_in[2] ) ( u_engine.u_kernel.u_memory.u_memory addr_in[3] ) ( u_engine.u_kernel.u_memory.u_memory addr_in[4] ) ( u_engine.u_kernel.u_memory.u_memory addr_in[5] ) ( u_engine.u_kernel.u_memory.u_memory addr_in[6] ) ( u_engine.u_kernel.u_memory.u_memory addr_in[7] ) ( u_engine.u_kernel.u_memory.u_memory we_in ) ( u_engine.u_kernel.u_memory.u_memory wd_in[0] ) ( u_engine.u_kernel.u_memory.u_memory wd_in[1] ) ( u_engine.u_kernel.u_memory.u_memory wd_in[2] ) ( u_engine.u_kernel.u_memory.u_memory wd_in[3] ) ( u_engine.u_kernel.u_memory.u_memory wd_in[4] ) ( u_engine.u_kernel.u_memory.u_memory wd_in[5] ) ( u_engine.u_kernel.u_memory.u_memory wd_in[6] ) ( u_engine.u_kernel.u_memory.u_memory wd_in[7] ) ( u_engine.u_kernel.u_memory.u_memory wd_in[8] ) ( u_engine.u_kernel.u_memory.u_memory wd_in[9] ) ( u_engine.u_kernel.u_memory.u_memory wd_in[10] ) ( u_engine.u_kernel.u_memory.u_memory wd_in[11] ) ( u_engine.u_kernel.u_memory.u_memory wd_in[12] ) ( u_engine.u_kernel.u_memory.u_memory wd_in[13] ) ( u_engine.u_kernel.u_memory.u_memory wd_in[14] ) ( u_engine.u_kernel.u_memory.u_memory wd_in[15] ) ( u_engine.u_kernel.u_memory.u_memory wd_in[16] ) ( u_engine.u_kernel.u_memory.u_memory wd_in[17] ) ( u_engine.u_kernel.u_memory.u_memory wd_in[18] ) ( u_engine.u_kernel.u_memory.u_memory wd_in[19] ) ( u_engine.u_kernel.u_memory.u_memory wd_in[20] ) ( u_engine.u_kernel.u_memory.u_memory wd_in[21] ) ( u_engine.u_kernel.u_memory.u_memory wd_in[22] ) ( u_engine.u_kernel.u_memory.u_memory wd_in[23] ) ( u_engine.u_kernel.u_memory.u_memory wd_in[24] ) ( u_engine.u_kernel.u_memory.u_memory wd_in[25] ) ( u_engine.u_kernel.u_memory.u_memory wd_in[26] ) ( u_engine.u_kernel.u_memory.u_memory wd_in[27] ) ( u_engine.u_kernel.u_memory.u_memory wd_in[28] ) ( u_engine.u_kernel.u_memory.u_memory wd_in[29] ) ( u_engine.u_kernel.u_memory.u_memory wd_in[30] ) ( u_engine.u_kernel.u_memory.u_memory wd_in[31] ) ( u_engine.u_kernel.u_memory.u_memory wd_in[32] ) ( u_engine.u_kernel.u_memory.u_memory wd_in[33] ) ( u_engine.u_kernel.u_memory.u_memory wd_in[34] ) ( u_engine.u_kernel.u_memory.u_memory wd_in[35] ) ( u_engine.u_kernel.u_memory.u_memory wd_in[36] ) ( u_engine.u_kernel.u_memory.u_memory wd_in[37] ) ( u_engine.u_kernel.u_memory.u_memory wd_in[38] ) ( u_engine.u_kernel.u_memory.u_memory wd_in[39] ) ( u_engine.u_kernel.u_memory.u_memory wd_in[40] ) ( u_engine.u_kernel.u_memory.u_memory wd_in[41] ) ( u_engine.u_kernel.u_memory.u_memory wd_in[42] ) ( u_engine.u_kernel.u_memory.u_memory wd_in[43] ) ( u_engine.u_kernel.u_memory.u_memory wd_in[44] ) ( u_engine.u_kernel.u_memory.u_memory wd_in[45] ) ( u_engine.u_kernel.u_memory.u_memory wd_in[46] ) ( u_engine.u_kernel.u_memory.u_memory wd_in[47] ) ( u_engine.u_kernel.u_memory.u_memory wd_in[48] ) ( u_engine.u_kernel.u_memory.u_memory wd_in[49] ) ( u_engine.u_kernel.u_memory.u_memory wd_in[50] ) ( u_engine.u_kernel.u_memory.u_memory wd_in[51] ) ( u_engine.u_kernel.u_memory.u_memory wd_in[52] ) ( u_engine.u_kernel.u_memory.u_memory wd_in[53] ) ( u_engine.u_kernel.u_memory.u_memory wd_in[54] ) ( u_engine.u_kernel.u_memory.u_memory wd_in[55] ) ( u_engine.u_kernel.u_memory.u_memory wd_in[56] ) ( u_engine.u_kernel.u_memory.u_memory wd_in[57] ) ( u_engine.u_kernel.u_memory.u_memory wd_in[58] ) ( u_engine.u_kernel.u_memory.u_memory wd_in[59] ) ( u_engine.u_kernel.u_memory.u_memory wd_in[60] ) ( u_engine.u_kernel.u_memory.u_memory wd_in[61] ) ( u_engine.u_kernel.u_memory.u_memory wd_in[62] ) ( u_engine.u_kernel.u_memory.u_memory wd_in[63] ) + USE SIGNAL ;
    - enable ( enable_q QN ) ( read_q D ) ( u_engine.u_kernel.u_memory.u_memory ce_in ) ( u_engine.u_kernel.u_memory.u_clock_gate.u_cell ENA ) + USE SIGNAL ;
    - read ( u_engine.u_kernel.u_memory.u_memory rd_out[0] ) ( address_q D ) + USE SIGNAL ;
END NETS
END DESIGN
