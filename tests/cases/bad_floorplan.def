VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dgr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 175338 135540 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3207 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 134190 FS DO 3207 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - u_engine.u_bank_0.u_sram.u_macro fakeram_256x64 + PLACED ( 1080 40000 ) N ;
    - u_engine.u_bank_1.u_sram.u_macro fakeram_256x64 + PLACED ( 18080 40000 ) N ;
    - u_engine.u_bank_2.u_sram.u_macro fakeram_256x64 + PLACED ( 35080 40000 ) N ;
    - u_engine.u_bank_3.u_sram.u_macro fakeram_256x64 + PLACED ( 52080 40000 ) N ;
    - u_engine.u_bank_4.u_sram.u_macro fakeram_256x64 + PLACED ( 69080 40000 ) N ;
    - u_engine.u_bank_5.u_sram.u_macro fakeram_256x64 + PLACED ( 86080 40000 ) N ;
    - u_engine.u_bank_6.u_sram.u_macro fakeram_256x64 + PLACED ( 103080 40000 ) N ;
    - u_engine.u_bank_7.u_sram.u_macro fakeram_256x64 + PLACED ( 120080 40000 ) N ;
    - u_engine.u_kernel.u_sram.u_macro fakeram_256x64 + PLACED ( 157538 90000 ) FN ;
    - u_registers.reg_ack_reg SDFHx1_ASAP7_75t_L + PLACED ( 150000 20000 ) N ;
    - u_registers.reg_req_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 150000 20270 ) N ;
END COMPONENTS
PINS 6 ;
    - ld_valid + NET ld_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( 0 -12 ) ( 48 12 )
      + PLACED ( 0 60000 ) N ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -48 ) ( 12 0 )
      + PLACED ( 150000 135540 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -48 ) ( 12 0 )
      + PLACED ( 20000 135540 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -48 ) ( 12 0 )
      + PLACED ( 80000 135540 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 48 )
      + PLACED ( 90000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 48 )
      + PLACED ( 91000 0 ) N ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( u_registers.reg_ack_reg CLK ) ( u_registers.reg_req_reg CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ;
    - scan_out[0] ( PIN scan_out[0] ) ;
    - ld_valid ( PIN ld_valid ) ;
    - req_valid ( PIN req_valid ) ;
    - res_valid ( PIN res_valid ) ;
END NETS
END DESIGN
