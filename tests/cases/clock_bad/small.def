# Written by make_case.py: a macro clocked through six buffers after its registers.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gavelo_bin ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 760000 300000 ) ;
ROW ROW_0 CoreSite 20160 30240 FS DO 1500 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 20160 34020 N DO 1500 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 20160 37800 FS DO 1500 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 20160 41580 N DO 1500 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 20160 45360 FS DO 1500 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 20160 49140 N DO 1500 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 20160 52920 FS DO 1500 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 20160 56700 N DO 1500 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 20160 60480 FS DO 1500 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 20160 64260 N DO 1500 BY 1 STEP 480 0 ;
COMPONENTS 11 ;
    - u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + PLACED ( 100000 150000 ) N ;
    - flop_0 sg13g2_dfrbp_1 + PLACED ( 20160 37800 ) N ;
    - flop_1 sg13g2_dfrbp_1 + PLACED ( 40320 37800 ) N ;
    - flop_2 sg13g2_dfrbp_1 + PLACED ( 60480 37800 ) N ;
    - flop_3 sg13g2_dfrbp_1 + PLACED ( 80640 37800 ) N ;
    - clock_buffer_0 sg13g2_buf_1 + PLACED ( 120000 37800 ) N ;
    - clock_buffer_1 sg13g2_buf_1 + PLACED ( 124800 37800 ) N ;
    - clock_buffer_2 sg13g2_buf_1 + PLACED ( 129600 37800 ) N ;
    - clock_buffer_3 sg13g2_buf_1 + PLACED ( 134400 37800 ) N ;
    - clock_buffer_4 sg13g2_buf_1 + PLACED ( 139200 37800 ) N ;
    - clock_buffer_5 sg13g2_buf_1 + PLACED ( 144000 37800 ) N ;
END COMPONENTS
PINS 1 ;
    - pix_clk + NET pix_clk + DIRECTION INPUT + USE CLOCK + LAYER Metal2 ( -100 0 ) ( 100 400 ) + PLACED ( 20000 0 ) N ;
END PINS
NETS 7 ;
    - pix_clk ( PIN pix_clk ) ( clock_buffer_0 A ) ( flop_0 CLK ) ( flop_1 CLK ) ( flop_2 CLK ) ( flop_3 CLK ) + USE CLOCK ;
    - clock_0 ( clock_buffer_0 X ) ( clock_buffer_1 A ) + USE CLOCK ;
    - clock_1 ( clock_buffer_1 X ) ( clock_buffer_2 A ) + USE CLOCK ;
    - clock_2 ( clock_buffer_2 X ) ( clock_buffer_3 A ) + USE CLOCK ;
    - clock_3 ( clock_buffer_3 X ) ( clock_buffer_4 A ) + USE CLOCK ;
    - clock_4 ( clock_buffer_4 X ) ( clock_buffer_5 A ) + USE CLOCK ;
    - clock_5 ( clock_buffer_5 X ) ( u_macro A_CLK ) + USE CLOCK ;
END NETS
END DESIGN
