# Spare group spare_0 as release 1.0 builds it, moved to the origin, beside a u_regs flop that the clock
# mux puts on the APB clock. Its flops take pix_clk only, so it passes every check but the APB flop count.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gavelo_bin ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 140000 30000 ) ;
COMPONENTS 19 ;
    - u_apb_clock_mux.u_cell sg13g2_mux2_2 + PLACED ( 20160 0 ) N ;
    - u_regs.ctrl\[0\]$_DFFE_PN1P_ sg13g2_sdfrbpq_1 + PLACED ( 28800 0 ) N ;
    - u_regs.cfg\[0\]$_DFFE_PN0P_ sg13g2_sdfrbpq_1 + PLACED ( 48000 0 ) N ;
    - spare_0_and sg13g2_and2_2 + PLACED ( 87360 3780 ) FS ;
    - spare_0_aoi sg13g2_a21oi_2 + PLACED ( 79680 3780 ) FS ;
    - spare_0_buf sg13g2_buf_4 + PLACED ( 70560 3780 ) FS ;
    - spare_0_flop0 sg13g2_sdfrbpq_1 + PLACED ( 20160 3780 ) FS ;
    - spare_0_flop1 sg13g2_sdfrbpq_1 + PLACED ( 36960 3780 ) FS ;
    - spare_0_gate sg13g2_slgcp_1 + PLACED ( 53760 3780 ) FS ;
    - spare_0_inv sg13g2_inv_4 + PLACED ( 67680 3780 ) FS ;
    - spare_0_mux sg13g2_mux2_2 + PLACED ( 74400 3780 ) FS ;
    - spare_0_nand sg13g2_nand2_2 + PLACED ( 61920 3780 ) FS ;
    - spare_0_nor sg13g2_nor2_2 + PLACED ( 64800 3780 ) FS ;
    - spare_0_tie_high_4 sg13g2_tiehi + PLACED ( 97920 3780 ) FS ;
    - spare_0_tie_low_0 sg13g2_tielo + PLACED ( 90240 3780 ) FS ;
    - spare_0_tie_low_1 sg13g2_tielo + PLACED ( 92160 3780 ) FS ;
    - spare_0_tie_low_2 sg13g2_tielo + PLACED ( 94080 3780 ) FS ;
    - spare_0_tie_low_3 sg13g2_tielo + PLACED ( 96000 3780 ) FS ;
    - spare_0_xor sg13g2_xor2_1 + PLACED ( 83520 3780 ) FS ;
END COMPONENTS
PINS 9 ;
    - apb_clk + NET apb_clk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER Metal3 ( -150 -150 ) ( 150 150 ) + PLACED ( 0 4000 ) E ;
    - pix_clk + NET pix_clk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER Metal3 ( -150 -150 ) ( 150 150 ) + PLACED ( 0 6000 ) E ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -150 -150 ) ( 150 150 ) + PLACED ( 0 8000 ) E ;
    - apb_rst_n + NET apb_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -150 -150 ) ( 150 150 ) + PLACED ( 0 10000 ) E ;
    - pix_rst_n + NET pix_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -150 -150 ) ( 150 150 ) + PLACED ( 0 12000 ) E ;
    - apb_pwdata[0] + NET apb_pwdata\[0\] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -150 -150 ) ( 150 150 ) + PLACED ( 0 14000 ) E ;
    - scan_in[0] + NET scan_in\[0\] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -150 -150 ) ( 150 150 ) + PLACED ( 0 16000 ) E ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -150 -150 ) ( 150 150 ) + PLACED ( 0 18000 ) E ;
    - cfg_probe + NET u_regs.cfg\[0\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -150 -150 ) ( 150 150 ) + PLACED ( 0 20000 ) E ;
END PINS
NETS 16 ;
    - apb_clk ( PIN apb_clk ) ( u_apb_clock_mux.u_cell A0 ) + USE CLOCK ;
    - pix_clk ( PIN pix_clk ) ( u_apb_clock_mux.u_cell A1 ) ( u_regs.cfg\[0\]$_DFFE_PN0P_ CLK ) ( spare_0_flop0 CLK ) ( spare_0_flop1 CLK ) + USE CLOCK ;
    - test_mode ( PIN test_mode ) ( u_apb_clock_mux.u_cell S ) + USE SIGNAL ;
    - _0515_ ( u_apb_clock_mux.u_cell X ) ( u_regs.ctrl\[0\]$_DFFE_PN1P_ CLK ) + USE CLOCK ;
    - apb_rst_n ( PIN apb_rst_n ) ( u_regs.ctrl\[0\]$_DFFE_PN1P_ RESET_B ) + USE SIGNAL ;
    - pix_rst_n ( PIN pix_rst_n ) ( u_regs.cfg\[0\]$_DFFE_PN0P_ RESET_B ) + USE SIGNAL ;
    - apb_pwdata\[0\] ( PIN apb_pwdata[0] ) ( u_regs.ctrl\[0\]$_DFFE_PN1P_ D ) + USE SIGNAL ;
    - u_regs.ctrl\[0\] ( u_regs.ctrl\[0\]$_DFFE_PN1P_ Q ) ( u_regs.cfg\[0\]$_DFFE_PN0P_ D ) ( u_regs.cfg\[0\]$_DFFE_PN0P_ SCD ) + USE SIGNAL ;
    - scan_in\[0\] ( PIN scan_in[0] ) ( u_regs.ctrl\[0\]$_DFFE_PN1P_ SCD ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_regs.ctrl\[0\]$_DFFE_PN1P_ SCE ) ( u_regs.cfg\[0\]$_DFFE_PN0P_ SCE ) + USE SIGNAL ;
    - u_regs.cfg\[0\] ( u_regs.cfg\[0\]$_DFFE_PN0P_ Q ) ( PIN cfg_probe ) + USE SIGNAL ;
    - spare_0_tie_high_4_net ( spare_0_tie_high_4 L_HI ) ( spare_0_flop0 RESET_B ) ( spare_0_flop1 RESET_B ) + USE SIGNAL ;
    - spare_0_tie_low_0_net ( spare_0_tie_low_0 L_LO ) ( spare_0_flop0 SCD ) ( spare_0_flop0 D ) ( spare_0_flop0 SCE ) ( spare_0_flop1 SCD ) ( spare_0_flop1 D ) ( spare_0_flop1 SCE ) ( spare_0_gate GATE ) ( spare_0_gate SCE ) + USE SIGNAL ;
    - spare_0_tie_low_1_net ( spare_0_tie_low_1 L_LO ) ( spare_0_gate CLK ) ( spare_0_nand A ) ( spare_0_nand B ) ( spare_0_nor A ) ( spare_0_nor B ) ( spare_0_inv A ) ( spare_0_buf A ) ( spare_0_mux A0 ) + USE SIGNAL ;
    - spare_0_tie_low_2_net ( spare_0_tie_low_2 L_LO ) ( spare_0_mux A1 ) ( spare_0_mux S ) ( spare_0_aoi B1 ) ( spare_0_aoi A2 ) ( spare_0_aoi A1 ) ( spare_0_xor B ) ( spare_0_xor A ) ( spare_0_and A ) + USE SIGNAL ;
    - spare_0_tie_low_3_net ( spare_0_tie_low_3 L_LO ) ( spare_0_and B ) + USE SIGNAL ;
END NETS
END DESIGN
