VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gavelo_bin ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 60000 ) ;
ROW ROW_0 CoreSite 10080 10080 FS DO 200 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 13860 N DO 200 BY 1 STEP 480 0 ;
COMPONENTS 5 ;
    - flop_0 sg13g2_dfrbp_1 + PLACED ( 10080 10080 ) FS ;
    - flop_1 sg13g2_dfrbp_1 + PLACED ( 60000 10080 ) FS ;
    - gate_0 sg13g2_nand2_1 + PLACED ( 30240 13860 ) N ;
    - gate_1 sg13g2_inv_1 + PLACED ( 45120 13860 ) N ;
    - clock_buffer sg13g2_buf_1 + PLACED ( 20160 13860 ) N ;
END COMPONENTS
PINS 1 ;
    - pix_clk + NET pix_clk + DIRECTION INPUT + USE CLOCK + LAYER Metal2 ( -100 0 ) ( 100 400 ) + PLACED ( 20160 0 ) N ;
END PINS
NETS 4 ;
    - pix_clk ( PIN pix_clk ) ( clock_buffer A ) + USE CLOCK
      + ROUTED Metal2 ( 20160 0 ) ( * 15540 )
      NEW Metal1 ( 20160 15540 ) Via1_YY ;
    - clock_local ( clock_buffer X ) ( flop_0 CLK ) ( flop_1 CLK ) + USE CLOCK
      + ROUTED Metal2 ( 21600 15120 ) ( * 16380 )
      NEW Metal3 ( 11520 16380 ) ( 61440 * )
      NEW Metal2 ( 11520 12180 ) ( * 16380 )
      NEW Metal2 ( 61440 12180 ) ( * 16380 )
      NEW Metal2 ( 21600 16380 ) Via2_YX
      NEW Metal2 ( 11520 16380 ) Via2_YX
      NEW Metal2 ( 61440 16380 ) Via2_YX
      NEW Metal1 ( 21600 15120 ) Via1_XY
      NEW Metal1 ( 11520 12180 ) Via1_XY
      NEW Metal1 ( 61440 12180 ) Via1_XY ;
    - flop_0_q ( flop_0 Q ) ( gate_0 A ) + USE SIGNAL
      + ROUTED Metal2 ( 16800 12600 ) RECT ( -100 45 100 565 )
      NEW Metal3 ( 16800 12600 ) ( 30720 * )
      NEW Metal2 ( 30720 12600 ) ( * 15120 )
      NEW Metal2 ( 16800 12600 ) Via2_YX
      NEW Metal2 ( 30720 12600 ) Via2_YX
      NEW Metal1 ( 16800 12600 ) Via1_YY
      NEW Metal1 ( 30720 15120 ) Via1_XY ;
    - gate_0_y ( gate_0 Y ) ( gate_1 A ) ( flop_1 D ) + USE SIGNAL
      + ROUTED Metal4 ( 32160 14700 ) ( 62400 * )
      NEW Metal3 ( 32160 14700 ) ( * 15120 )
      NEW Metal3 ( 62400 11760 ) ( * 14700 )
      NEW Metal2 ( 45600 14700 ) ( * 15120 )
      NEW Metal3 ( 32160 14700 ) Via3_XY
      NEW Metal3 ( 62400 14700 ) Via3_XY
      NEW Metal3 ( 45600 14700 ) ( 32160 * )
      NEW Metal2 ( 32160 15120 ) Via2_YX
      NEW Metal2 ( 62400 11760 ) Via2_YX
      NEW Metal2 ( 45600 14700 ) Via2_YX
      NEW Metal1 ( 32160 15120 ) Via1_XY
      NEW Metal1 ( 45600 15120 ) Via1_XY
      NEW Metal1 ( 62400 11760 ) Via1_XY ;
END NETS
END DESIGN
