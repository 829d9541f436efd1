# The placed spare cluster after a stage that moved its NAND2 and resized its inverter
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
COMPONENTS 13 ;
    - first_q SDFHx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - last_q SDFHx1_ASAP7_75t_L + PLACED ( 1080 1350 ) FS ;
    - spare_lane01_ao22 AO22x1_ASAP7_75t_L + FIXED ( 5400 1350 ) FS ;
    - spare_lane01_aoi21 AOI21x1_ASAP7_75t_L + FIXED ( 3888 1350 ) FS ;
    - spare_lane01_buf BUFx2_ASAP7_75t_L + FIXED ( 5238 1080 ) N ;
    - spare_lane01_delay HB1xp67_ASAP7_75t_L + FIXED ( 5508 1080 ) N ;
    - spare_lane01_flop SDFHx1_ASAP7_75t_L + FIXED ( 3564 1080 ) N ;
    - spare_lane01_inv INVx2_ASAP7_75t_L + FIXED ( 5076 1080 ) N ;
    - spare_lane01_nand2 NAND2x1_ASAP7_75t_L + FIXED ( 6048 1080 ) N ;
    - spare_lane01_nor2 NOR2x1_ASAP7_75t_L + FIXED ( 3564 1350 ) FS ;
    - spare_lane01_oai21 OAI21x1_ASAP7_75t_L + FIXED ( 4320 1350 ) FS ;
    - spare_lane01_tielo TIELOx1_ASAP7_75t_L + FIXED ( 4914 1080 ) N ;
    - spare_lane01_xor2 XOR2x1_ASAP7_75t_L + FIXED ( 4752 1350 ) FS ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( first_q CLK ) ( last_q CLK ) ( spare_lane01_flop CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( first_q SE ) ( last_q SE ) ( spare_lane01_flop SE ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( first_q SI ) + USE SIGNAL ;
    - first_q_scan ( first_q QN ) ( spare_lane01_flop SI ) ( first_q D ) ( last_q D ) + USE SIGNAL ;
    - spare_lane01_flop_scan ( spare_lane01_flop QN ) ( last_q SI ) + USE SIGNAL ;
    - scan_out ( PIN scan_out ) ( last_q QN ) + USE SIGNAL ;
    - spare_lane01_tie ( spare_lane01_tielo L ) ( spare_lane01_flop D ) ( spare_lane01_inv A )
      ( spare_lane01_buf A ) ( spare_lane01_delay A ) ( spare_lane01_nand2 A ) ( spare_lane01_nand2 B )
      ( spare_lane01_nor2 A ) ( spare_lane01_nor2 B ) ( spare_lane01_aoi21 A1 ) ( spare_lane01_aoi21 A2 )
      ( spare_lane01_aoi21 B ) ( spare_lane01_oai21 A1 ) ( spare_lane01_oai21 A2 ) ( spare_lane01_oai21 B )
      ( spare_lane01_xor2 A ) ( spare_lane01_xor2 B ) ( spare_lane01_ao22 A1 ) ( spare_lane01_ao22 A2 )
      ( spare_lane01_ao22 B1 ) ( spare_lane01_ao22 B2 ) + USE SIGNAL ;
END NETS
END DESIGN
