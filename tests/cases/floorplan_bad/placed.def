VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gavelo_bin ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1560480 1560240 ) ;
ROW ROW_0 CoreSite 30240 30240 N DO 3125 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 30240 1526220 FS DO 3125 BY 1 STEP 480 0 ;
COMPONENTS 8 ;
    - lb0 RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 30240 30240 ) FS ;
    - lb1 RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 30240 230580 ) FS ;
    - lb2 RM_IHPSG13_1P_256x48_c2_bm_bist + PLACED ( 30240 400000 ) N ;
    - halo_cell sg13g2_inv_1 + PLACED ( 630240 41580 ) N ;
    - flop_a sg13g2_sdfrbpq_1 + PLACED ( 800160 30240 ) N ;
    - flop_b sg13g2_sdfrbpq_1 + PLACED ( 830400 30240 ) N ;
    - flop_c sg13g2_sdfrbpq_1 + PLACED ( 860640 30240 ) N ;
    - stage1 sg13g2_sdfrbpq_1 + PLACED ( 890880 30240 ) N ;
END COMPONENTS
PINS 6 ;
    - px_valid + NET px_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -100 0 ) ( 100 200 ) + PLACED ( 1560480 700000 ) W ;
    - m_axis_tvalid + NET m_axis_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER TopMetal1 ( -100 0 ) ( 100 200 ) + PLACED ( 900000 1560240 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( 0 -100 ) ( 200 100 ) + PLACED ( 0 780000 ) E ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal3 ( 0 -100 ) ( 200 100 ) + PLACED ( 0 790000 ) E ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( 0 -100 ) ( 200 100 ) + PLACED ( 0 800000 ) E ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal3 ( 0 -100 ) ( 200 100 ) + PLACED ( 0 810000 ) E ;
END PINS
NETS 6 ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SCD ) + USE SIGNAL ;
    - chain_ab ( flop_a Q ) ( flop_b SCD ) + USE SIGNAL ;
    - chain_bc ( flop_b Q ) ( flop_c SCD ) + USE SIGNAL ;
    - scan_out[0] ( flop_c Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( stage1 SCD ) + USE SIGNAL ;
    - scan_out[1] ( stage1 Q ) ( PIN scan_out[1] ) + USE SIGNAL
      + ROUTED TopMetal1 ( 890880 30240 ) ( 0 * ) ;
END NETS
END DESIGN
