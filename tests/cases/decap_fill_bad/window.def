# Written by make_case.py from gavelo_bin.def: rows at 1000, 600 um, three fill cells removed and three decap cells of four turned into fill.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gavelo_bin ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2185920 1387260 ) ;
ROW ROW_151_2 CoreSite 1001280 601020 FS DO 241 BY 1 STEP 480 0 ;
ROW ROW_152_2 CoreSite 1008480 604800 N DO 230 BY 1 STEP 480 0 ;
ROW ROW_153_2 CoreSite 1000800 608580 FS DO 248 BY 1 STEP 480 0 ;
ROW ROW_154_2 CoreSite 1006560 612360 N DO 233 BY 1 STEP 480 0 ;
ROW ROW_155_2 CoreSite 1001760 616140 FS DO 246 BY 1 STEP 480 0 ;
ROW ROW_156_2 CoreSite 1014720 619920 N DO 219 BY 1 STEP 480 0 ;
ROW ROW_157_2 CoreSite 1001760 623700 FS DO 246 BY 1 STEP 480 0 ;
ROW ROW_158_2 CoreSite 1000800 627480 N DO 247 BY 1 STEP 480 0 ;
ROW ROW_159_2 CoreSite 1000320 631260 FS DO 249 BY 1 STEP 480 0 ;
ROW ROW_160_2 CoreSite 1001280 635040 N DO 246 BY 1 STEP 480 0 ;
COMPONENTS 592 ;
    - DECAP_32528_0 sg13g2_fill_4 + PLACED ( 1001280 601020 ) FS ;
    - DECAP_32528_1 sg13g2_fill_2 + PLACED ( 1003200 601020 ) FS ;
    - DECAP_32528_2 sg13g2_fill_1 + PLACED ( 1004160 601020 ) FS ;
    - DECAP_32529_0 sg13g2_fill_4 + PLACED ( 1004640 601020 ) FS ;
    - DECAP_32529_1 sg13g2_fill_2 + PLACED ( 1006560 601020 ) FS ;
    - DECAP_32529_2 sg13g2_fill_1 + PLACED ( 1007520 601020 ) FS ;
    - DECAP_32530_0 sg13g2_fill_4 + PLACED ( 1008000 601020 ) FS ;
    - DECAP_32530_1 sg13g2_fill_2 + PLACED ( 1009920 601020 ) FS ;
    - DECAP_32530_2 sg13g2_fill_1 + PLACED ( 1010880 601020 ) FS ;
    - DECAP_32531 sg13g2_decap_8 + PLACED ( 1011360 601020 ) FS ;
    - u_bin2.g_lane\[4\].u_lane._1511_ sg13g2_xnor2_1 + PLACED ( 1016160 601020 ) FS ;
    - FILLER_151_2062 sg13g2_fill_4 + SOURCE DIST + PLACED ( 1020000 601020 ) FS ;
    - u_bin2.g_lane\[4\].u_lane._1914_ sg13g2_inv_1 + PLACED ( 1021920 601020 ) S ;
    - u_bin2.g_lane\[4\].u_lane.products\[24\]$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( 1023360 601020 ) FS ;
    - FILLER_151_2104 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1040160 601020 ) FS ;
    - DECAP_32532_0 sg13g2_fill_4 + PLACED ( 1040640 601020 ) FS ;
    - DECAP_32532_1 sg13g2_fill_2 + PLACED ( 1042560 601020 ) FS ;
    - DECAP_32532_2 sg13g2_fill_1 + PLACED ( 1043520 601020 ) FS ;
    - FILLER_151_2112 sg13g2_fill_2 + SOURCE DIST + PLACED ( 1044000 601020 ) FS ;
    - rebuffer6065 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 1044960 601020 ) FS ;
    - FILLER_151_2118 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1046880 601020 ) FS ;
    - DECAP_32533_0 sg13g2_fill_4 + PLACED ( 1047360 601020 ) FS ;
    - FILLER_151_2123 sg13g2_fill_2 + SOURCE DIST + PLACED ( 1049280 601020 ) FS ;
    - u_bin2.g_lane\[4\].u_lane.products\[55\]$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( 1050240 601020 ) FS ;
    - DECAP_32534_0 sg13g2_fill_4 + PLACED ( 1067520 601020 ) FS ;
    - DECAP_32534_1 sg13g2_fill_2 + PLACED ( 1069440 601020 ) FS ;
    - DECAP_32534_2 sg13g2_fill_1 + PLACED ( 1070400 601020 ) FS ;
    - DECAP_32535 sg13g2_decap_8 + PLACED ( 1070880 601020 ) FS ;
    - FILLER_151_2175 sg13g2_fill_2 + SOURCE DIST + PLACED ( 1074240 601020 ) FS ;
    - u_bin2.g_lane\[4\].u_lane._2679_ sg13g2_inv_1 + PLACED ( 1075200 601020 ) S ;
    - FILLER_151_2180 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1076640 601020 ) FS ;
    - u_bin2.g_lane\[4\].u_lane._2678_ sg13g2_a22oi_1 + PLACED ( 1077120 601020 ) FS ;
    - FILLER_151_2187 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1080000 601020 ) FS ;
    - DECAP_32536_0 sg13g2_fill_4 + PLACED ( 1080480 601020 ) FS ;
    - DECAP_32536_1 sg13g2_fill_2 + PLACED ( 1082400 601020 ) FS ;
    - DECAP_32536_2 sg13g2_fill_1 + PLACED ( 1083360 601020 ) FS ;
    - DECAP_32537_0 sg13g2_fill_4 + PLACED ( 1083840 601020 ) FS ;
    - DECAP_32537_1 sg13g2_fill_2 + PLACED ( 1085760 601020 ) FS ;
    - DECAP_32537_2 sg13g2_fill_1 + PLACED ( 1086720 601020 ) FS ;
    - DECAP_32538_0 sg13g2_fill_4 + PLACED ( 1087200 601020 ) FS ;
    - DECAP_32538_1 sg13g2_fill_2 + PLACED ( 1089120 601020 ) FS ;
    - DECAP_32538_2 sg13g2_fill_1 + PLACED ( 1090080 601020 ) FS ;
    - DECAP_32539 sg13g2_decap_8 + PLACED ( 1090560 601020 ) FS ;
    - DECAP_32540_0 sg13g2_fill_4 + PLACED ( 1093920 601020 ) FS ;
    - DECAP_32540_1 sg13g2_fill_2 + PLACED ( 1095840 601020 ) FS ;
    - DECAP_32540_2 sg13g2_fill_1 + PLACED ( 1096800 601020 ) FS ;
    - DECAP_32541_0 sg13g2_fill_4 + PLACED ( 1097280 601020 ) FS ;
    - FILLER_151_2227 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1099200 601020 ) FS ;
    - u_bin2.g_lane\[4\].u_lane._2677_ sg13g2_xnor2_1 + PLACED ( 1099680 601020 ) S ;
    - FILLER_151_2236 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1103520 601020 ) FS ;
    - DECAP_32542_0 sg13g2_fill_4 + PLACED ( 1104000 601020 ) FS ;
    - DECAP_32542_1 sg13g2_fill_2 + PLACED ( 1105920 601020 ) FS ;
    - DECAP_32542_2 sg13g2_fill_1 + PLACED ( 1106880 601020 ) FS ;
    - DECAP_32543 sg13g2_decap_8 + PLACED ( 1107360 601020 ) FS ;
    - DECAP_32544_0 sg13g2_fill_4 + PLACED ( 1110720 601020 ) FS ;
    - DECAP_32544_1 sg13g2_fill_2 + PLACED ( 1112640 601020 ) FS ;
    - DECAP_32544_2 sg13g2_fill_1 + PLACED ( 1113600 601020 ) FS ;
    - FILLER_151_2258 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1114080 601020 ) FS ;
    - u_bin2.g_lane\[4\].u_lane._2627_ sg13g2_nand2b_1 + PLACED ( 1114560 601020 ) S ;
    - FILLER_152_2038 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1008480 604800 ) N ;
    - DECAP_32643_0 sg13g2_fill_4 + PLACED ( 1008960 604800 ) N ;
    - DECAP_32643_1 sg13g2_fill_2 + PLACED ( 1010880 604800 ) N ;
    - DECAP_32643_2 sg13g2_fill_1 + PLACED ( 1011840 604800 ) N ;
    - DECAP_32644_0 sg13g2_fill_4 + PLACED ( 1012320 604800 ) N ;
    - DECAP_32644_1 sg13g2_fill_2 + PLACED ( 1014240 604800 ) N ;
    - DECAP_32644_2 sg13g2_fill_1 + PLACED ( 1015200 604800 ) N ;
    - DECAP_32645 sg13g2_decap_8 + PLACED ( 1015680 604800 ) N ;
    - DECAP_32646_0 sg13g2_fill_4 + PLACED ( 1019040 604800 ) N ;
    - DECAP_32646_1 sg13g2_fill_2 + PLACED ( 1020960 604800 ) N ;
    - DECAP_32646_2 sg13g2_fill_1 + PLACED ( 1021920 604800 ) N ;
    - FILLER_152_2067 sg13g2_fill_2 + SOURCE DIST + PLACED ( 1022400 604800 ) N ;
    - rebuffer7083 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 1023360 604800 ) N ;
    - FILLER_152_2073 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1025280 604800 ) N ;
    - DECAP_32647_0 sg13g2_fill_4 + PLACED ( 1025760 604800 ) N ;
    - DECAP_32647_1 sg13g2_fill_2 + PLACED ( 1027680 604800 ) N ;
    - DECAP_32647_2 sg13g2_fill_1 + PLACED ( 1028640 604800 ) N ;
    - DECAP_32648_0 sg13g2_fill_4 + PLACED ( 1029120 604800 ) N ;
    - DECAP_32648_1 sg13g2_fill_2 + PLACED ( 1031040 604800 ) N ;
    - DECAP_32648_2 sg13g2_fill_1 + PLACED ( 1032000 604800 ) N ;
    - DECAP_32649 sg13g2_decap_8 + PLACED ( 1032480 604800 ) N ;
    - DECAP_32650_0 sg13g2_fill_4 + PLACED ( 1035840 604800 ) N ;
    - DECAP_32650_1 sg13g2_fill_2 + PLACED ( 1037760 604800 ) N ;
    - DECAP_32650_2 sg13g2_fill_1 + PLACED ( 1038720 604800 ) N ;
    - FILLER_152_2102 sg13g2_fill_4 + SOURCE DIST + PLACED ( 1039200 604800 ) N ;
    - u_bin2.g_lane\[4\].u_lane._1678_ sg13g2_o21ai_1 + PLACED ( 1041120 604800 ) N ;
    - FILLER_152_2111 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1043520 604800 ) N ;
    - DECAP_32651_0 sg13g2_fill_4 + PLACED ( 1044000 604800 ) N ;
    - DECAP_32651_1 sg13g2_fill_2 + PLACED ( 1045920 604800 ) N ;
    - DECAP_32651_2 sg13g2_fill_1 + PLACED ( 1046880 604800 ) N ;
    - FILLER_152_2119 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1047360 604800 ) N ;
    - u_bin2.g_lane\[4\].u_lane._1524_ sg13g2_nand2_1 + PLACED ( 1047840 604800 ) FN ;
    - clkbuf_leaf_70_pix_clk sg13g2_buf_16 + SOURCE TIMING + PLACED ( 1049760 604800 ) N ;
    - FILLER_152_2149 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1061760 604800 ) N ;
    - DECAP_32652_0 sg13g2_fill_4 + PLACED ( 1062240 604800 ) N ;
    - DECAP_32652_1 sg13g2_fill_2 + PLACED ( 1064160 604800 ) N ;
    - DECAP_32652_2 sg13g2_fill_1 + PLACED ( 1065120 604800 ) N ;
    - DECAP_32653 sg13g2_decap_8 + PLACED ( 1065600 604800 ) N ;
    - FILLER_152_2164 sg13g2_fill_4 + SOURCE DIST + PLACED ( 1068960 604800 ) N ;
    - u_bin2.g_lane\[4\].u_lane._1588_ sg13g2_a21oi_1 + PLACED ( 1070880 604800 ) N ;
    - u_bin2.g_lane\[4\].u_lane._1614_ sg13g2_nor2b_1 + PLACED ( 1073280 604800 ) N ;
    - rebuffer14164 sg13g2_inv_1 + SOURCE TIMING + PLACED ( 1075680 604800 ) N ;
    - rebuffer14165 sg13g2_inv_1 + SOURCE TIMING + PLACED ( 1077120 604800 ) N ;
    - u_bin2.g_lane\[4\].u_lane._1615_ sg13g2_xnor2_1 + PLACED ( 1078560 604800 ) N ;
    - FILLER_152_2192 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1082400 604800 ) N ;
    - DECAP_32654_0 sg13g2_fill_4 + PLACED ( 1082880 604800 ) N ;
    - DECAP_32654_1 sg13g2_fill_2 + PLACED ( 1084800 604800 ) N ;
    - DECAP_32654_2 sg13g2_fill_1 + PLACED ( 1085760 604800 ) N ;
    - DECAP_32655_0 sg13g2_fill_4 + PLACED ( 1086240 604800 ) N ;
    - DECAP_32655_1 sg13g2_fill_2 + PLACED ( 1088160 604800 ) N ;
    - DECAP_32655_2 sg13g2_fill_1 + PLACED ( 1089120 604800 ) N ;
    - DECAP_32656_0 sg13g2_fill_4 + PLACED ( 1089600 604800 ) N ;
    - DECAP_32656_1 sg13g2_fill_2 + PLACED ( 1091520 604800 ) N ;
    - DECAP_32656_2 sg13g2_fill_1 + PLACED ( 1092480 604800 ) N ;
    - DECAP_32657 sg13g2_decap_4 + PLACED ( 1092960 604800 ) N ;
    - FILLER_152_2218 sg13g2_fill_2 + SOURCE DIST + PLACED ( 1094880 604800 ) N ;
    - u_bin2.g_lane\[4\].u_lane._2654_ sg13g2_xor2_1 + PLACED ( 1095840 604800 ) FN ;
    - u_bin2.g_lane\[4\].u_lane._2657_ sg13g2_nand2_1 + PLACED ( 1099680 604800 ) N ;
    - u_bin2.g_lane\[4\].u_lane._2676_ sg13g2_a21oi_1 + PLACED ( 1101600 604800 ) FN ;
    - u_bin2.g_lane\[4\].u_lane._2698_ sg13g2_inv_1 + PLACED ( 1104000 604800 ) FN ;
    - u_bin2.g_lane\[4\].u_lane._2675_ sg13g2_nor2_1 + PLACED ( 1105440 604800 ) FN ;
    - u_bin2.g_lane\[4\].u_lane._2653_ sg13g2_xnor2_1 + PLACED ( 1107360 604800 ) FN ;
    - u_bin2.g_lane\[4\].u_lane._2635_ sg13g2_a21oi_1 + PLACED ( 1111200 604800 ) N ;
    - u_bin2.g_lane\[4\].u_lane._2634_ sg13g2_a21oi_1 + PLACED ( 1113600 604800 ) N ;
    - FILLER_152_2262 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1116000 604800 ) N ;
    - u_bin2.g_lane\[4\].u_lane._2633_ sg13g2_nand3_1 + PLACED ( 1116480 604800 ) N ;
    - FILLER_153_2022 sg13g2_fill_2 + SOURCE DIST + PLACED ( 1000800 608580 ) FS ;
    - u_bin2.g_lane\[4\].u_lane._2286_ sg13g2_inv_1 + PLACED ( 1001760 608580 ) S ;
    - u_bin2.g_lane\[4\].u_lane._2285_ sg13g2_a22oi_1 + PLACED ( 1003200 608580 ) S ;
    - FILLER_153_2033 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1006080 608580 ) FS ;
    - DECAP_32730_0 sg13g2_fill_4 + PLACED ( 1006560 608580 ) FS ;
    - DECAP_32730_1 sg13g2_fill_2 + PLACED ( 1008480 608580 ) FS ;
    - DECAP_32730_2 sg13g2_fill_1 + PLACED ( 1009440 608580 ) FS ;
    - DECAP_32731_0 sg13g2_fill_4 + PLACED ( 1009920 608580 ) FS ;
    - FILLER_153_2045 sg13g2_fill_2 + SOURCE DIST + PLACED ( 1011840 608580 ) FS ;
    - u_bin2.g_lane\[4\].u_lane.products\[8\]$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( 1012800 608580 ) S ;
    - u_bin2.g_lane\[4\].u_lane._1515_ sg13g2_o21ai_1 + PLACED ( 1029600 608580 ) FS ;
    - FILLER_153_2087 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1032000 608580 ) FS ;
    - u_bin2.g_lane\[4\].u_lane._1514_ sg13g2_nand2_1 + PLACED ( 1032480 608580 ) FS ;
    - u_bin2.g_lane\[4\].u_lane._1527_ sg13g2_o21ai_1 + PLACED ( 1034400 608580 ) FS ;
    - u_bin2.g_lane\[4\].u_lane._1516_ sg13g2_nand2_1 + PLACED ( 1036800 608580 ) FS ;
    - FILLER_153_2101 sg13g2_fill_4 + SOURCE DIST + PLACED ( 1038720 608580 ) FS ;
    - u_bin2.g_lane\[4\].u_lane._1682_ sg13g2_o21ai_1 + PLACED ( 1040640 608580 ) S ;
    - u_bin2.g_lane\[4\].u_lane._1679_ sg13g2_nand2_1 + PLACED ( 1043040 608580 ) FS ;
    - FILLER_153_2114 sg13g2_fill_4 + SOURCE DIST + PLACED ( 1044960 608580 ) FS ;
    - u_bin2.g_lane\[4\].u_lane._1539_ sg13g2_o21ai_1 + PLACED ( 1046880 608580 ) FS ;
    - u_bin2.g_lane\[4\].u_lane._1525_ sg13g2_o21ai_1 + PLACED ( 1049280 608580 ) FS ;
    - u_bin2.g_lane\[4\].u_lane._1526_ sg13g2_nand2_1 + PLACED ( 1051680 608580 ) FS ;
    - u_bin2.g_lane\[4\].u_lane._1540_ sg13g2_xnor2_1 + PLACED ( 1053600 608580 ) FS ;
    - u_bin2.g_lane\[4\].u_lane._1561_ sg13g2_o21ai_1 + PLACED ( 1057440 608580 ) FS ;
    - u_bin2.g_lane\[4\].u_lane._1562_ sg13g2_nand2_1 + PLACED ( 1059840 608580 ) FS ;
    - u_bin2.g_lane\[4\].u_lane._1569_ sg13g2_o21ai_1 + PLACED ( 1061760 608580 ) FS ;
    - u_bin2.g_lane\[4\].u_lane._1570_ sg13g2_xnor2_1 + PLACED ( 1064160 608580 ) FS ;
    - u_bin2.g_lane\[4\].u_lane._1572_ sg13g2_inv_1 + PLACED ( 1068000 608580 ) S ;
    - u_bin2.g_lane\[4\].u_lane._1589_ sg13g2_a21oi_1 + PLACED ( 1069440 608580 ) S ;
    - u_bin2.g_lane\[4\].u_lane._1613_ sg13g2_xnor2_1 + PLACED ( 1071840 608580 ) FS ;
    - FILLER_153_2178 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1075680 608580 ) FS ;
    - DECAP_32732_0 sg13g2_fill_4 + PLACED ( 1076160 608580 ) FS ;
    - DECAP_32732_1 sg13g2_fill_2 + PLACED ( 1078080 608580 ) FS ;
    - DECAP_32732_2 sg13g2_fill_1 + PLACED ( 1079040 608580 ) FS ;
    - DECAP_32733 sg13g2_decap_8 + PLACED ( 1079520 608580 ) FS ;
    - DECAP_32734_0 sg13g2_fill_4 + PLACED ( 1082880 608580 ) FS ;
    - FILLER_153_2197 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1084800 608580 ) FS ;
    - spare_36_gate sg13g2_slgcp_1 + PLACED ( 1085280 608580 ) FS ;
    - spare_36_nand sg13g2_nand2_2 + PLACED ( 1093440 608580 ) FS ;
    - spare_36_nor sg13g2_nor2_2 + PLACED ( 1096320 608580 ) FS ;
    - u_bin2.g_lane\[4\].u_lane._2699_ sg13g2_a22oi_1 + PLACED ( 1099200 608580 ) FS ;
    - u_bin2.g_lane\[4\].u_lane._2659_ sg13g2_o21ai_1 + PLACED ( 1102080 608580 ) S ;
    - spare_36_mux sg13g2_mux2_2 + PLACED ( 1104480 608580 ) FS ;
    - u_bin2.g_lane\[4\].u_lane._2652_ sg13g2_xnor2_1 + PLACED ( 1109760 608580 ) S ;
    - FILLER_153_2257 sg13g2_fill_4 + SOURCE DIST + PLACED ( 1113600 608580 ) FS ;
    - FILLER_153_2261 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1115520 608580 ) FS ;
    - spare_36_aoi sg13g2_a21oi_2 + PLACED ( 1116000 608580 ) FS ;
    - u_bin2.g_lane\[4\].u_lane._2557_ sg13g2_a22oi_1 + PLACED ( 1006560 612360 ) N ;
    - u_bin2.g_lane\[4\].u_lane._2558_ sg13g2_inv_1 + PLACED ( 1009440 612360 ) N ;
    - FILLER_154_2043 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1010880 612360 ) N ;
    - DECAP_32781_0 sg13g2_fill_4 + PLACED ( 1011360 612360 ) N ;
    - DECAP_32781_1 sg13g2_fill_2 + PLACED ( 1013280 612360 ) N ;
    - DECAP_32781_2 sg13g2_fill_1 + PLACED ( 1014240 612360 ) N ;
    - DECAP_32782_0 sg13g2_fill_4 + PLACED ( 1014720 612360 ) N ;
    - DECAP_32782_1 sg13g2_fill_2 + PLACED ( 1016640 612360 ) N ;
    - DECAP_32782_2 sg13g2_fill_1 + PLACED ( 1017600 612360 ) N ;
    - DECAP_32783 sg13g2_decap_8 + PLACED ( 1018080 612360 ) N ;
    - FILLER_154_2065 sg13g2_fill_2 + SOURCE DIST + PLACED ( 1021440 612360 ) N ;
    - u_bin2.g_lane\[4\].u_lane.products\[9\]$_DFFE_PP__680 sg13g2_tiehi + SOURCE TIMING + PLACED ( 1022400 612360 ) N ;
    - FILLER_154_2071 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1024320 612360 ) N ;
    - DECAP_32784_0 sg13g2_fill_4 + PLACED ( 1024800 612360 ) N ;
    - FILLER_154_2076 sg13g2_fill_2 + SOURCE DIST + PLACED ( 1026720 612360 ) N ;
    - FILLER_154_2078 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1027680 612360 ) N ;
    - u_bin2.g_lane\[4\].u_lane._1931_ sg13g2_a22oi_1 + PLACED ( 1028160 612360 ) FN ;
    - FILLER_154_2085 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1031040 612360 ) N ;
    - DECAP_32785_0 sg13g2_fill_4 + PLACED ( 1031520 612360 ) N ;
    - FILLER_154_2090 sg13g2_fill_2 + SOURCE DIST + PLACED ( 1033440 612360 ) N ;
    - u_bin2.g_lane\[4\].u_lane._1528_ sg13g2_xnor2_1 + PLACED ( 1034400 612360 ) N ;
    - FILLER_154_2100 sg13g2_fill_2 + SOURCE DIST + PLACED ( 1038240 612360 ) N ;
    - u_bin2.g_lane\[4\].u_lane._1683_ sg13g2_xnor2_1 + PLACED ( 1039200 612360 ) N ;
    - FILLER_154_2110 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1043040 612360 ) N ;
    - DECAP_32786_0 sg13g2_fill_4 + PLACED ( 1043520 612360 ) N ;
    - DECAP_32786_1 sg13g2_fill_2 + PLACED ( 1045440 612360 ) N ;
    - DECAP_32786_2 sg13g2_fill_1 + PLACED ( 1046400 612360 ) N ;
    - DECAP_32787 sg13g2_decap_8 + PLACED ( 1046880 612360 ) N ;
    - FILLER_154_2125 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1050240 612360 ) N ;
    - u_bin2.g_lane\[4\].u_lane._1563_ sg13g2_nand2_1 + PLACED ( 1050720 612360 ) FN ;
    - spare_36_flop0 sg13g2_sdfrbpq_1 + PLACED ( 1052640 612360 ) N ;
    - u_bin2.g_lane\[4\].u_lane._1612_ sg13g2_a22oi_1 + PLACED ( 1069440 612360 ) FN ;
    - spare_36_flop1 sg13g2_sdfrbpq_1 + PLACED ( 1072320 612360 ) N ;
    - u_bin2.g_lane\[4\].u_lane._2628_ sg13g2_xor2_1 + PLACED ( 1089120 612360 ) N ;
    - u_bin2.g_lane\[2\].u_lane._2608_ sg13g2_inv_2 + PLACED ( 1092960 612360 ) N ;
    - FILLER_154_2218 sg13g2_fill_2 + SOURCE DIST + PLACED ( 1094880 612360 ) N ;
    - u_bin2.g_lane\[4\].u_lane._2641_ sg13g2_o21ai_1 + PLACED ( 1095840 612360 ) N ;
    - spare_36_inv sg13g2_inv_4 + PLACED ( 1098240 612360 ) N ;
    - spare_36_buf sg13g2_buf_4 + PLACED ( 1101120 612360 ) N ;
    - u_bin2.g_lane\[4\].u_lane._2658_ sg13g2_a21o_1 + PLACED ( 1104960 612360 ) N ;
    - u_bin2.g_lane\[4\].u_lane._2644_ sg13g2_and2_1 + PLACED ( 1108320 612360 ) FN ;
    - u_bin2.g_lane\[4\].u_lane._2651_ sg13g2_o21ai_1 + PLACED ( 1110720 612360 ) FN ;
    - FILLER_154_2256 sg13g2_fill_4 + SOURCE DIST + PLACED ( 1113120 612360 ) N ;
    - FILLER_154_2260 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1115040 612360 ) N ;
    - u_bin2.g_lane\[4\].u_lane._2650_ sg13g2_a22oi_1 + PLACED ( 1115520 612360 ) N ;
    - FILLER_155_2024 sg13g2_fill_2 + SOURCE DIST + PLACED ( 1001760 616140 ) FS ;
    - FILLER_155_2026 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1002720 616140 ) FS ;
    - u_bin2.g_lane\[4\].u_lane.products\[29\]$_DFFE_PP__634 sg13g2_tiehi + SOURCE TIMING + PLACED ( 1003200 616140 ) FS ;
    - FILLER_155_2031 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1005120 616140 ) FS ;
    - DECAP_32845_0 sg13g2_fill_4 + PLACED ( 1005600 616140 ) FS ;
    - DECAP_32845_1 sg13g2_fill_2 + PLACED ( 1007520 616140 ) FS ;
    - DECAP_32845_2 sg13g2_fill_1 + PLACED ( 1008480 616140 ) FS ;
    - DECAP_32846_0 sg13g2_fill_4 + PLACED ( 1008960 616140 ) FS ;
    - DECAP_32846_1 sg13g2_fill_2 + PLACED ( 1010880 616140 ) FS ;
    - DECAP_32846_2 sg13g2_fill_1 + PLACED ( 1011840 616140 ) FS ;
    - DECAP_32847_0 sg13g2_fill_4 + PLACED ( 1012320 616140 ) FS ;
    - DECAP_32847_1 sg13g2_fill_2 + PLACED ( 1014240 616140 ) FS ;
    - DECAP_32847_2 sg13g2_fill_1 + PLACED ( 1015200 616140 ) FS ;
    - DECAP_32848 sg13g2_decap_8 + PLACED ( 1015680 616140 ) FS ;
    - DECAP_32849_0 sg13g2_fill_4 + PLACED ( 1019040 616140 ) FS ;
    - DECAP_32849_1 sg13g2_fill_2 + PLACED ( 1020960 616140 ) FS ;
    - DECAP_32849_2 sg13g2_fill_1 + PLACED ( 1021920 616140 ) FS ;
    - FILLER_155_2067 sg13g2_fill_4 + SOURCE DIST + PLACED ( 1022400 616140 ) FS ;
    - rebuffer6007 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 1024320 616140 ) FS ;
    - FILLER_155_2075 sg13g2_fill_4 + SOURCE DIST + PLACED ( 1026240 616140 ) FS ;
    - FILLER_155_2079 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1028160 616140 ) FS ;
    - u_bin2.g_lane\[4\].u_lane._1932_ sg13g2_inv_1 + PLACED ( 1028640 616140 ) S ;
    - FILLER_155_2083 sg13g2_fill_4 + SOURCE DIST + PLACED ( 1030080 616140 ) FS ;
    - FILLER_155_2087 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1032000 616140 ) FS ;
    - clkbuf_leaf_57_u_bin2__0079_ sg13g2_inv_4 + SOURCE TIMING + PLACED ( 1032480 616140 ) FS ;
    - rebuffer10824 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 1035360 616140 ) FS ;
    - u_bin2.g_lane\[4\].u_lane._1684_ sg13g2_o21ai_1 + PLACED ( 1037280 616140 ) S ;
    - u_bin2.g_lane\[4\].u_lane._1692_ sg13g2_o21ai_1 + PLACED ( 1039680 616140 ) FS ;
    - FILLER_155_2108 sg13g2_fill_4 + SOURCE DIST + PLACED ( 1042080 616140 ) FS ;
    - u_bin2.g_lane\[4\].u_lane._1693_ sg13g2_xnor2_1 + PLACED ( 1044000 616140 ) FS ;
    - u_bin2.g_lane\[4\].u_lane.products\[56\]$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( 1047840 616140 ) FS ;
    - FILLER_155_2155 sg13g2_fill_4 + SOURCE DIST + PLACED ( 1064640 616140 ) FS ;
    - FILLER_155_2159 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1066560 616140 ) FS ;
    - u_bin2.g_lane\[4\].u_lane._1571_ sg13g2_inv_1 + PLACED ( 1067040 616140 ) FS ;
    - u_bin2.g_lane\[4\].u_lane._1590_ sg13g2_a21oi_1 + PLACED ( 1068480 616140 ) S ;
    - u_bin2.g_lane\[4\].u_lane.products\[67\]$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( 1070880 616140 ) S ;
    - FILLER_155_2203 sg13g2_fill_2 + SOURCE DIST + PLACED ( 1087680 616140 ) FS ;
    - u_bin2.g_lane\[4\].u_lane._2856_ sg13g2_nand2_1 + PLACED ( 1088640 616140 ) S ;
    - u_bin2.g_lane\[4\].u_lane._2642_ sg13g2_nand2b_1 + PLACED ( 1090560 616140 ) FS ;
    - FILLER_155_2214 sg13g2_fill_2 + SOURCE DIST + PLACED ( 1092960 616140 ) FS ;
    - FILLER_155_2216 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1093920 616140 ) FS ;
    - u_bin2.g_lane\[4\].u_lane._2669_ sg13g2_xor2_1 + PLACED ( 1094400 616140 ) FS ;
    - remap14267 sg13g2_o21ai_1 + SOURCE TIMING + PLACED ( 1098240 616140 ) FS ;
    - remap14268 sg13g2_or2_1 + SOURCE TIMING + PLACED ( 1100640 616140 ) FS ;
    - u_bin2.g_lane\[4\].u_lane._2643_ sg13g2_inv_1 + PLACED ( 1103040 616140 ) FS ;
    - FILLER_155_2238 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1104480 616140 ) FS ;
    - u_bin2.g_lane\[4\].u_lane._2674_ sg13g2_xnor2_1 + PLACED ( 1104960 616140 ) S ;
    - u_bin2.g_lane\[4\].u_lane._2673_ sg13g2_nor2b_1 + PLACED ( 1108800 616140 ) S ;
    - u_bin2.g_lane\[4\].u_lane._2671_ sg13g2_nor3_1 + PLACED ( 1111200 616140 ) FS ;
    - u_bin2.g_lane\[4\].u_lane._2672_ sg13g2_o21ai_1 + PLACED ( 1113600 616140 ) FS ;
    - u_bin2.g_lane\[4\].u_lane._2668_ sg13g2_a221oi_1 + PLACED ( 1116000 616140 ) S ;
    - u_bin2.g_lane\[4\].u_lane.products\[9\]$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( 1014720 619920 ) FN ;
    - u_bin2.g_lane\[4\].u_lane._2216_ sg13g2_a22oi_1 + PLACED ( 1031520 619920 ) N ;
    - u_bin2.g_lane\[4\].u_lane._2217_ sg13g2_inv_1 + PLACED ( 1034400 619920 ) N ;
    - FILLER_156_2095 sg13g2_fill_4 + SOURCE DIST + PLACED ( 1035840 619920 ) N ;
    - u_bin2.g_lane\[4\].u_lane._1686_ sg13g2_and2_1 + PLACED ( 1037760 619920 ) N ;
    - u_bin2.g_lane\[4\].u_lane._1685_ sg13g2_nand2_1 + PLACED ( 1040160 619920 ) FN ;
    - FILLER_156_2108 sg13g2_fill_2 + SOURCE DIST + PLACED ( 1042080 619920 ) N ;
    - u_bin2.g_lane\[4\].u_lane._1688_ sg13g2_a21oi_1 + PLACED ( 1043040 619920 ) FN ;
    - u_bin2.g_lane\[4\].u_lane._1687_ sg13g2_and3_2 + PLACED ( 1045440 619920 ) N ;
    - FILLER_156_2122 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1048800 619920 ) N ;
    - DECAP_32928_0 sg13g2_fill_4 + PLACED ( 1049280 619920 ) N ;
    - DECAP_32928_1 sg13g2_fill_2 + PLACED ( 1051200 619920 ) N ;
    - DECAP_32928_2 sg13g2_fill_1 + PLACED ( 1052160 619920 ) N ;
    - FILLER_156_2130 sg13g2_fill_2 + SOURCE DIST + PLACED ( 1052640 619920 ) N ;
    - u_bin2.g_lane\[4\].u_lane.products\[56\]$_DFFE_PP__664 sg13g2_tiehi + SOURCE TIMING + PLACED ( 1053600 619920 ) N ;
    - FILLER_156_2136 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1055520 619920 ) N ;
    - DECAP_32929_0 sg13g2_fill_4 + PLACED ( 1056000 619920 ) N ;
    - FILLER_156_2141 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1057920 619920 ) N ;
    - u_bin2.g_lane\[4\].u_lane._2702_ sg13g2_inv_1 + PLACED ( 1058400 619920 ) FN ;
    - u_bin2.g_lane\[4\].u_lane._2701_ sg13g2_a22oi_1 + PLACED ( 1059840 619920 ) FN ;
    - u_bin2.g_lane\[4\].u_lane._1565_ sg13g2_xnor2_1 + PLACED ( 1062720 619920 ) N ;
    - u_bin2.g_lane\[4\].u_lane._1591_ sg13g2_nand2_1 + PLACED ( 1066560 619920 ) N ;
    - u_bin2.g_lane\[4\].u_lane._1566_ sg13g2_nor2_1 + PLACED ( 1068480 619920 ) FN ;
    - FILLER_156_2167 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1070400 619920 ) N ;
    - DECAP_32930 sg13g2_decap_8 + PLACED ( 1070880 619920 ) N ;
    - FILLER_156_2175 sg13g2_fill_2 + SOURCE DIST + PLACED ( 1074240 619920 ) N ;
    - FILLER_156_2177 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1075200 619920 ) N ;
    - u_bin2.g_lane\[4\].u_lane._2873_ sg13g2_nand2_1 + PLACED ( 1075680 619920 ) FN ;
    - FILLER_156_2182 sg13g2_fill_4 + SOURCE DIST + PLACED ( 1077600 619920 ) N ;
    - u_bin2.g_lane\[4\].u_lane._2874_ sg13g2_o21ai_1 + PLACED ( 1079520 619920 ) N ;
    - FILLER_156_2191 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1081920 619920 ) N ;
    - DECAP_32931_0 sg13g2_fill_4 + PLACED ( 1082400 619920 ) N ;
    - DECAP_32931_1 sg13g2_fill_2 + PLACED ( 1084320 619920 ) N ;
    - DECAP_32931_2 sg13g2_fill_1 + PLACED ( 1085280 619920 ) N ;
    - DECAP_32932_0 sg13g2_fill_4 + PLACED ( 1085760 619920 ) N ;
    - DECAP_32932_1 sg13g2_fill_2 + PLACED ( 1087680 619920 ) N ;
    - DECAP_32932_2 sg13g2_fill_1 + PLACED ( 1088640 619920 ) N ;
    - DECAP_32933_0 sg13g2_fill_4 + PLACED ( 1089120 619920 ) N ;
    - FILLER_156_2210 sg13g2_fill_2 + SOURCE DIST + PLACED ( 1091040 619920 ) N ;
    - u_bin2.g_lane\[4\].u_lane._2857_ sg13g2_o21ai_1 + PLACED ( 1092000 619920 ) FN ;
    - rebuffer14589 sg13g2_inv_1 + SOURCE TIMING + PLACED ( 1094400 619920 ) N ;
    - rebuffer14588 sg13g2_inv_1 + SOURCE TIMING + PLACED ( 1095840 619920 ) N ;
    - FILLER_156_2223 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1097280 619920 ) N ;
    - u_bin2.g_lane\[4\].u_lane._2794_ sg13g2_and2_1 + PLACED ( 1097760 619920 ) FN ;
    - FILLER_156_2229 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1100160 619920 ) N ;
    - u_bin2.g_lane\[4\].u_lane._2700_ sg13g2_xor2_1 + PLACED ( 1100640 619920 ) N ;
    - rebuffer7093 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 1104480 619920 ) N ;
    - FILLER_156_2242 sg13g2_fill_4 + SOURCE DIST + PLACED ( 1106400 619920 ) N ;
    - u_bin2.g_lane\[4\].u_lane._2680_ sg13g2_o21ai_1 + PLACED ( 1108320 619920 ) FN ;
    - FILLER_156_2251 sg13g2_fill_4 + SOURCE DIST + PLACED ( 1110720 619920 ) N ;
    - FILLER_156_2255 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1112640 619920 ) N ;
    - u_bin2.g_lane\[4\].u_lane._2682_ sg13g2_and2_1 + PLACED ( 1113120 619920 ) N ;
    - FILLER_156_2261 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1115520 619920 ) N ;
    - DECAP_32934 sg13g2_decap_8 + PLACED ( 1116000 619920 ) N ;
    - FILLER_156_2269 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1119360 619920 ) N ;
    - DECAP_33031_0 sg13g2_fill_4 + PLACED ( 1001760 623700 ) FS ;
    - DECAP_33031_1 sg13g2_fill_2 + PLACED ( 1003680 623700 ) FS ;
    - DECAP_33031_2 sg13g2_fill_1 + PLACED ( 1004640 623700 ) FS ;
    - DECAP_33032_0 sg13g2_fill_4 + PLACED ( 1005120 623700 ) FS ;
    - DECAP_33032_1 sg13g2_fill_2 + PLACED ( 1007040 623700 ) FS ;
    - DECAP_33032_2 sg13g2_fill_1 + PLACED ( 1008000 623700 ) FS ;
    - FILLER_157_2038 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1008480 623700 ) FS ;
    - u_bin2.g_lane\[4\].u_lane._1456_ sg13g2_nand2_1 + PLACED ( 1008960 623700 ) FS ;
    - u_bin2.g_lane\[4\].u_lane._1457_ sg13g2_o21ai_1 + PLACED ( 1010880 623700 ) FS ;
    - u_bin2.g_lane\[4\].u_lane._1470_ sg13g2_o21ai_1 + PLACED ( 1013280 623700 ) FS ;
    - FILLER_157_2053 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1015680 623700 ) FS ;
    - u_bin2.g_lane\[4\].u_lane._1471_ sg13g2_xnor2_1 + PLACED ( 1016160 623700 ) FS ;
    - FILLER_157_2062 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1020000 623700 ) FS ;
    - DECAP_33033_0 sg13g2_fill_4 + PLACED ( 1020480 623700 ) FS ;
    - DECAP_33033_1 sg13g2_fill_2 + PLACED ( 1022400 623700 ) FS ;
    - DECAP_33033_2 sg13g2_fill_1 + PLACED ( 1023360 623700 ) FS ;
    - DECAP_33034 sg13g2_decap_8 + PLACED ( 1023840 623700 ) FS ;
    - FILLER_157_2077 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1027200 623700 ) FS ;
    - u_bin2.g_lane\[4\].u_lane._1507_ sg13g2_nand2_1 + PLACED ( 1027680 623700 ) FS ;
    - u_bin2.g_lane\[4\].u_lane._1517_ sg13g2_o21ai_1 + PLACED ( 1029600 623700 ) FS ;
    - u_bin2.g_lane\[4\].u_lane._1508_ sg13g2_o21ai_1 + PLACED ( 1032000 623700 ) FS ;
    - u_bin2.g_lane\[4\].u_lane._1509_ sg13g2_nand2_1 + PLACED ( 1034400 623700 ) FS ;
    - u_bin2.g_lane\[4\].u_lane._1518_ sg13g2_xnor2_1 + PLACED ( 1036320 623700 ) FS ;
    - FILLER_157_2104 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1040160 623700 ) FS ;
    - DECAP_33035_0 sg13g2_fill_4 + PLACED ( 1040640 623700 ) FS ;
    - DECAP_33035_1 sg13g2_fill_2 + PLACED ( 1042560 623700 ) FS ;
    - DECAP_33035_2 sg13g2_fill_1 + PLACED ( 1043520 623700 ) FS ;
    - DECAP_33036_0 sg13g2_fill_4 + PLACED ( 1044000 623700 ) FS ;
    - DECAP_33036_1 sg13g2_fill_2 + PLACED ( 1045920 623700 ) FS ;
    - DECAP_33036_2 sg13g2_fill_1 + PLACED ( 1046880 623700 ) FS ;
    - DECAP_33037_0 sg13g2_fill_4 + PLACED ( 1047360 623700 ) FS ;
    - DECAP_33037_1 sg13g2_fill_2 + PLACED ( 1049280 623700 ) FS ;
    - DECAP_33037_2 sg13g2_fill_1 + PLACED ( 1050240 623700 ) FS ;
    - DECAP_33038 sg13g2_decap_8 + PLACED ( 1050720 623700 ) FS ;
    - DECAP_33039_0 sg13g2_fill_4 + PLACED ( 1054080 623700 ) FS ;
    - DECAP_33039_1 sg13g2_fill_2 + PLACED ( 1056000 623700 ) FS ;
    - DECAP_33039_2 sg13g2_fill_1 + PLACED ( 1056960 623700 ) FS ;
    - FILLER_157_2140 sg13g2_fill_2 + SOURCE DIST + PLACED ( 1057440 623700 ) FS ;
    - FILLER_157_2142 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1058400 623700 ) FS ;
    - u_bin2.g_lane\[4\].u_lane._1554_ sg13g2_nand2_1 + PLACED ( 1058880 623700 ) S ;
    - u_bin2.g_lane\[4\].u_lane._1564_ sg13g2_o21ai_1 + PLACED ( 1060800 623700 ) FS ;
    - u_bin2.g_lane\[4\].u_lane._1553_ sg13g2_o21ai_1 + PLACED ( 1063200 623700 ) FS ;
    - u_bin2.g_lane\[4\].u_lane._1555_ sg13g2_nand2_1 + PLACED ( 1065600 623700 ) FS ;
    - u_bin2.g_lane\[4\].u_lane._1638_ sg13g2_nor2b_1 + PLACED ( 1067520 623700 ) FS ;
    - u_bin2.g_lane\[4\].u_lane._1639_ sg13g2_xnor2_1 + PLACED ( 1069920 623700 ) FS ;
    - FILLER_157_2174 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1073760 623700 ) FS ;
    - DECAP_33040_0 sg13g2_fill_4 + PLACED ( 1074240 623700 ) FS ;
    - FILLER_157_2179 sg13g2_fill_2 + SOURCE DIST + PLACED ( 1076160 623700 ) FS ;
    - u_bin2.g_lane\[4\].u_lane._2872_ sg13g2_xnor2_1 + PLACED ( 1077120 623700 ) FS ;
    - FILLER_157_2189 sg13g2_fill_4 + SOURCE DIST + PLACED ( 1080960 623700 ) FS ;
    - FILLER_157_2193 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1082880 623700 ) FS ;
    - u_bin2.g_lane\[4\].u_lane._2869_ sg13g2_xnor2_1 + PLACED ( 1083360 623700 ) S ;
    - FILLER_157_2202 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1087200 623700 ) FS ;
    - u_bin2.g_lane\[4\].u_lane._2860_ sg13g2_a22oi_1 + PLACED ( 1087680 623700 ) FS ;
    - u_bin2.g_lane\[4\].u_lane._2859_ sg13g2_a22oi_1 + PLACED ( 1090560 623700 ) FS ;
    - u_bin2.g_lane\[4\].u_lane._2868_ sg13g2_nand2_1 + PLACED ( 1093440 623700 ) S ;
    - u_bin2.g_lane\[4\].u_lane._2858_ sg13g2_a22oi_1 + PLACED ( 1095360 623700 ) FS ;
    - u_bin2.g_lane\[4\].u_lane._2670_ sg13g2_inv_1 + PLACED ( 1098240 623700 ) S ;
    - u_bin2.g_lane\[4\].u_lane._2697_ sg13g2_nor2b_1 + PLACED ( 1099680 623700 ) FS ;
    - u_bin2.g_lane\[4\].u_lane._2718_ sg13g2_o21ai_1 + PLACED ( 1102080 623700 ) FS ;
    - u_bin2.g_lane\[4\].u_lane._2695_ sg13g2_nor2_1 + PLACED ( 1104480 623700 ) FS ;
    - u_bin2.g_lane\[4\].u_lane._2696_ sg13g2_nand2_1 + PLACED ( 1106400 623700 ) S ;
    - u_bin2.g_lane\[4\].u_lane._2694_ sg13g2_xnor2_1 + PLACED ( 1108320 623700 ) S ;
    - FILLER_157_2254 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1112160 623700 ) FS ;
    - u_bin2.g_lane\[4\].u_lane._2681_ sg13g2_inv_1 + PLACED ( 1112640 623700 ) FS ;
    - u_bin2.g_lane\[4\].u_lane._2683_ sg13g2_a22oi_1 + PLACED ( 1114080 623700 ) FS ;
    - u_bin2.g_lane\[4\].u_lane._2689_ sg13g2_a22oi_1 + PLACED ( 1116960 623700 ) FS ;
    - rebuffer6004 sg13g2_inv_1 + SOURCE TIMING + PLACED ( 1000800 627480 ) FN ;
    - FILLER_158_2025 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1002240 627480 ) N ;
    - DECAP_33149_0 sg13g2_fill_4 + PLACED ( 1002720 627480 ) N ;
    - DECAP_33149_1 sg13g2_fill_2 + PLACED ( 1004640 627480 ) N ;
    - DECAP_33149_2 sg13g2_fill_1 + PLACED ( 1005600 627480 ) N ;
    - DECAP_33150 sg13g2_decap_8 + PLACED ( 1006080 627480 ) N ;
    - DECAP_33151_0 sg13g2_fill_4 + PLACED ( 1009440 627480 ) N ;
    - FILLER_158_2044 sg13g2_fill_2 + SOURCE DIST + PLACED ( 1011360 627480 ) N ;
    - u_bin2.g_lane\[4\].u_lane._1458_ sg13g2_nand2_1 + PLACED ( 1012320 627480 ) N ;
    - FILLER_158_2050 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1014240 627480 ) N ;
    - DECAP_33152_0 sg13g2_fill_4 + PLACED ( 1014720 627480 ) N ;
    - DECAP_33152_1 sg13g2_fill_2 + PLACED ( 1016640 627480 ) N ;
    - DECAP_33152_2 sg13g2_fill_1 + PLACED ( 1017600 627480 ) N ;
    - DECAP_33153_0 sg13g2_fill_4 + PLACED ( 1018080 627480 ) N ;
    - FILLER_158_2062 sg13g2_fill_2 + SOURCE DIST + PLACED ( 1020000 627480 ) N ;
    - u_bin2.g_lane\[4\].u_lane.products\[26\]$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( 1020960 627480 ) FN ;
    - FILLER_158_2099 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1037760 627480 ) N ;
    - DECAP_33154 sg13g2_decap_8 + PLACED ( 1038240 627480 ) N ;
    - DECAP_33155_0 sg13g2_fill_4 + PLACED ( 1041600 627480 ) N ;
    - DECAP_33155_1 sg13g2_fill_2 + PLACED ( 1043520 627480 ) N ;
    - DECAP_33155_2 sg13g2_fill_1 + PLACED ( 1044480 627480 ) N ;
    - DECAP_33156_0 sg13g2_fill_4 + PLACED ( 1044960 627480 ) N ;
    - FILLER_158_2118 sg13g2_fill_2 + SOURCE DIST + PLACED ( 1046880 627480 ) N ;
    - FILLER_158_2120 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1047840 627480 ) N ;
    - u_bin2.g_lane\[4\].u_lane.products\[57\]$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( 1048320 627480 ) N ;
    - FILLER_158_2156 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1065120 627480 ) N ;
    - DECAP_33157_0 sg13g2_fill_4 + PLACED ( 1065600 627480 ) N ;
    - DECAP_33157_1 sg13g2_fill_2 + PLACED ( 1067520 627480 ) N ;
    - DECAP_33157_2 sg13g2_fill_1 + PLACED ( 1068480 627480 ) N ;
    - FILLER_158_2164 sg13g2_fill_4 + SOURCE DIST + PLACED ( 1068960 627480 ) N ;
    - u_bin2.g_lane\[4\].u_lane._1592_ sg13g2_o21ai_1 + PLACED ( 1070880 627480 ) N ;
    - FILLER_158_2173 sg13g2_fill_4 + SOURCE DIST + PLACED ( 1073280 627480 ) N ;
    - FILLER_158_2177 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1075200 627480 ) N ;
    - u_bin2.g_lane\[4\].u_lane._2863_ sg13g2_xnor2_1 + PLACED ( 1075680 627480 ) FN ;
    - FILLER_158_2186 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1079520 627480 ) N ;
    - DECAP_33158 sg13g2_decap_8 + PLACED ( 1080000 627480 ) N ;
    - DECAP_33159_0 sg13g2_fill_4 + PLACED ( 1083360 627480 ) N ;
    - DECAP_33159_1 sg13g2_fill_2 + PLACED ( 1085280 627480 ) N ;
    - DECAP_33159_2 sg13g2_fill_1 + PLACED ( 1086240 627480 ) N ;
    - FILLER_158_2201 sg13g2_fill_2 + SOURCE DIST + PLACED ( 1086720 627480 ) N ;
    - FILLER_158_2203 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1087680 627480 ) N ;
    - u_bin2.g_lane\[4\].u_lane._2862_ sg13g2_a22oi_1 + PLACED ( 1088160 627480 ) N ;
    - u_bin2.g_lane\[4\].u_lane._2861_ sg13g2_or2_1 + PLACED ( 1091040 627480 ) FN ;
    - FILLER_158_2215 sg13g2_fill_4 + SOURCE DIST + PLACED ( 1093440 627480 ) N ;
    - u_bin2.g_lane\[4\].u_lane._2845_ sg13g2_a22oi_1 + PLACED ( 1095360 627480 ) N ;
    - rebuffer14992 sg13g2_inv_1 + SOURCE TIMING + PLACED ( 1098240 627480 ) N ;
    - rebuffer13896 sg13g2_inv_1 + SOURCE TIMING + PLACED ( 1099680 627480 ) N ;
    - FILLER_158_2231 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1101120 627480 ) N ;
    - DECAP_33160_0 sg13g2_fill_4 + PLACED ( 1101600 627480 ) N ;
    - DECAP_33160_1 sg13g2_fill_2 + PLACED ( 1103520 627480 ) N ;
    - DECAP_33160_2 sg13g2_fill_1 + PLACED ( 1104480 627480 ) N ;
    - FILLER_158_2239 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1104960 627480 ) N ;
    - u_bin2.g_lane\[4\].u_lane._2846_ sg13g2_a21oi_1 + PLACED ( 1105440 627480 ) N ;
    - FILLER_158_2245 sg13g2_fill_2 + SOURCE DIST + PLACED ( 1107840 627480 ) N ;
    - FILLER_158_2247 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1108800 627480 ) N ;
    - u_bin2.g_lane\[4\].u_lane._2814_ sg13g2_a21oi_1 + PLACED ( 1109280 627480 ) N ;
    - FILLER_158_2253 sg13g2_fill_2 + SOURCE DIST + PLACED ( 1111680 627480 ) N ;
    - FILLER_158_2255 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1112640 627480 ) N ;
    - u_bin2.g_lane\[4\].u_lane._2688_ sg13g2_inv_1 + PLACED ( 1113120 627480 ) N ;
    - u_bin2.g_lane\[4\].u_lane._2690_ sg13g2_o21ai_1 + PLACED ( 1114560 627480 ) FN ;
    - u_bin2.g_lane\[4\].u_lane._2708_ sg13g2_o21ai_1 + PLACED ( 1116960 627480 ) FN ;
    - DECAP_33255_0 sg13g2_fill_4 + PLACED ( 1000320 631260 ) FS ;
    - FILLER_159_2025 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1002240 631260 ) FS ;
    - u_bin2.g_lane\[5\].u_lane._2254_ sg13g2_nor2_1 + PLACED ( 1002720 631260 ) FS ;
    - u_bin2.g_lane\[5\].u_lane._2253_ sg13g2_nand2_1 + PLACED ( 1004640 631260 ) FS ;
    - u_bin2.g_lane\[5\].u_lane._2271_ sg13g2_nor2b_1 + PLACED ( 1006560 631260 ) FS ;
    - u_bin2.g_lane\[5\].u_lane._2272_ sg13g2_nand2b_1 + PLACED ( 1008960 631260 ) FS ;
    - FILLER_159_2044 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1011360 631260 ) FS ;
    - DECAP_33256 sg13g2_decap_8 + PLACED ( 1011840 631260 ) FS ;
    - DECAP_33257_0 sg13g2_fill_4 + PLACED ( 1015200 631260 ) FS ;
    - DECAP_33257_1 sg13g2_fill_2 + PLACED ( 1017120 631260 ) FS ;
    - DECAP_33257_2 sg13g2_fill_1 + PLACED ( 1018080 631260 ) FS ;
    - DECAP_33258_0 sg13g2_fill_4 + PLACED ( 1018560 631260 ) FS ;
    - DECAP_33258_1 sg13g2_fill_2 + PLACED ( 1020480 631260 ) FS ;
    - DECAP_33258_2 sg13g2_fill_1 + PLACED ( 1021440 631260 ) FS ;
    - DECAP_33259_0 sg13g2_fill_4 + PLACED ( 1021920 631260 ) FS ;
    - DECAP_33259_1 sg13g2_fill_2 + PLACED ( 1023840 631260 ) FS ;
    - DECAP_33259_2 sg13g2_fill_1 + PLACED ( 1024800 631260 ) FS ;
    - DECAP_33260 sg13g2_decap_8 + PLACED ( 1025280 631260 ) FS ;
    - DECAP_33261_0 sg13g2_fill_4 + PLACED ( 1028640 631260 ) FS ;
    - DECAP_33261_1 sg13g2_fill_2 + PLACED ( 1030560 631260 ) FS ;
    - DECAP_33261_2 sg13g2_fill_1 + PLACED ( 1031520 631260 ) FS ;
    - FILLER_159_2087 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1032000 631260 ) FS ;
    - u_bin2.g_lane\[4\].u_lane._2254_ sg13g2_a22oi_1 + PLACED ( 1032480 631260 ) FS ;
    - FILLER_159_2094 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1035360 631260 ) FS ;
    - DECAP_33262_0 sg13g2_fill_4 + PLACED ( 1035840 631260 ) FS ;
    - DECAP_33262_1 sg13g2_fill_2 + PLACED ( 1037760 631260 ) FS ;
    - DECAP_33262_2 sg13g2_fill_1 + PLACED ( 1038720 631260 ) FS ;
    - DECAP_33263_0 sg13g2_fill_4 + PLACED ( 1039200 631260 ) FS ;
    - DECAP_33263_1 sg13g2_fill_2 + PLACED ( 1041120 631260 ) FS ;
    - DECAP_33263_2 sg13g2_fill_1 + PLACED ( 1042080 631260 ) FS ;
    - DECAP_33264 sg13g2_decap_8 + PLACED ( 1042560 631260 ) FS ;
    - FILLER_159_2116 sg13g2_fill_2 + SOURCE DIST + PLACED ( 1045920 631260 ) FS ;
    - u_bin2.g_lane\[4\].u_lane._1690_ sg13g2_o21ai_1 + PLACED ( 1046880 631260 ) FS ;
    - FILLER_159_2123 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1049280 631260 ) FS ;
    - DECAP_33265_0 sg13g2_fill_4 + PLACED ( 1049760 631260 ) FS ;
    - DECAP_33265_1 sg13g2_fill_2 + PLACED ( 1051680 631260 ) FS ;
    - DECAP_33265_2 sg13g2_fill_1 + PLACED ( 1052640 631260 ) FS ;
    - FILLER_159_2131 sg13g2_fill_2 + SOURCE DIST + PLACED ( 1053120 631260 ) FS ;
    - u_bin2.g_lane\[4\].u_lane._2721_ sg13g2_inv_1 + PLACED ( 1054080 631260 ) S ;
    - FILLER_159_2136 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1055520 631260 ) FS ;
    - DECAP_33266_0 sg13g2_fill_4 + PLACED ( 1056000 631260 ) FS ;
    - DECAP_33266_1 sg13g2_fill_2 + PLACED ( 1057920 631260 ) FS ;
    - DECAP_33266_2 sg13g2_fill_1 + PLACED ( 1058880 631260 ) FS ;
    - FILLER_159_2144 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1059360 631260 ) FS ;
    - u_bin2.g_lane\[4\].u_lane._2720_ sg13g2_a22oi_1 + PLACED ( 1059840 631260 ) S ;
    - FILLER_159_2151 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1062720 631260 ) FS ;
    - u_bin2.g_lane\[4\].u_lane._1547_ sg13g2_xnor2_1 + PLACED ( 1063200 631260 ) FS ;
    - u_bin2.g_lane\[4\].u_lane._1594_ sg13g2_nand2_1 + PLACED ( 1067040 631260 ) FS ;
    - u_bin2.g_lane\[4\].u_lane._1643_ sg13g2_o21ai_1 + PLACED ( 1068960 631260 ) FS ;
    - u_bin2.g_lane\[4\].u_lane._1593_ sg13g2_o21ai_1 + PLACED ( 1071360 631260 ) FS ;
    - u_bin2.g_lane\[4\].u_lane._1595_ sg13g2_nand2_1 + PLACED ( 1073760 631260 ) S ;
    - FILLER_159_2178 sg13g2_fill_4 + SOURCE DIST + PLACED ( 1075680 631260 ) FS ;
    - u_bin2.g_lane\[4\].u_lane._2871_ sg13g2_a22oi_1 + PLACED ( 1077600 631260 ) S ;
    - u_bin2.g_lane\[4\].u_lane._2870_ sg13g2_or2_1 + PLACED ( 1080480 631260 ) S ;
    - FILLER_159_2193 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1082880 631260 ) FS ;
    - u_bin2.g_lane\[4\].u_lane._2848_ sg13g2_xnor2_1 + PLACED ( 1083360 631260 ) S ;
    - u_bin2.g_lane\[4\].u_lane._2847_ sg13g2_xnor2_1 + PLACED ( 1087200 631260 ) S ;
    - FILLER_159_2210 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1091040 631260 ) FS ;
    - u_bin2.g_lane\[4\].u_lane._2833_ sg13g2_nor2_1 + PLACED ( 1091520 631260 ) FS ;
    - u_bin2.g_lane\[4\].u_lane._2834_ sg13g2_nand2_1 + PLACED ( 1093440 631260 ) S ;
    - FILLER_159_2219 sg13g2_fill_4 + SOURCE DIST + PLACED ( 1095360 631260 ) FS ;
    - u_bin2.g_lane\[4\].u_lane._2830_ sg13g2_a22oi_1 + PLACED ( 1097280 631260 ) FS ;
    - FILLER_159_2229 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1100160 631260 ) FS ;
    - DECAP_33267_0 sg13g2_fill_4 + PLACED ( 1100640 631260 ) FS ;
    - DECAP_33267_1 sg13g2_fill_2 + PLACED ( 1102560 631260 ) FS ;
    - DECAP_33267_2 sg13g2_fill_1 + PLACED ( 1103520 631260 ) FS ;
    - DECAP_33268 sg13g2_decap_4 + PLACED ( 1104000 631260 ) FS ;
    - FILLER_159_2241 sg13g2_fill_2 + SOURCE DIST + PLACED ( 1105920 631260 ) FS ;
    - FILLER_159_2243 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1106880 631260 ) FS ;
    - u_bin2.g_lane\[4\].u_lane._2714_ sg13g2_o21ai_1 + PLACED ( 1107360 631260 ) S ;
    - u_bin2.g_lane\[4\].u_lane._2693_ sg13g2_nand2b_1 + PLACED ( 1109760 631260 ) S ;
    - FILLER_159_2254 sg13g2_fill_2 + SOURCE DIST + PLACED ( 1112160 631260 ) FS ;
    - u_bin2.g_lane\[4\].u_lane._2692_ sg13g2_nand2_1 + PLACED ( 1113120 631260 ) S ;
    - u_bin2.g_lane\[4\].u_lane._2691_ sg13g2_nor2_1 + PLACED ( 1115040 631260 ) S ;
    - u_bin2.g_lane\[4\].u_lane._2703_ sg13g2_a22oi_1 + PLACED ( 1116960 631260 ) FS ;
    - u_bin2.g_lane\[5\].u_lane._2252_ sg13g2_a21oi_1 + PLACED ( 1001280 635040 ) FN ;
    - FILLER_160_2028 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1003680 635040 ) N ;
    - DECAP_33362_0 sg13g2_fill_4 + PLACED ( 1004160 635040 ) N ;
    - DECAP_33362_1 sg13g2_fill_2 + PLACED ( 1006080 635040 ) N ;
    - DECAP_33362_2 sg13g2_fill_1 + PLACED ( 1007040 635040 ) N ;
    - DECAP_33363_0 sg13g2_fill_4 + PLACED ( 1007520 635040 ) N ;
    - DECAP_33363_1 sg13g2_fill_2 + PLACED ( 1009440 635040 ) N ;
    - DECAP_33363_2 sg13g2_fill_1 + PLACED ( 1010400 635040 ) N ;
    - DECAP_33364_0 sg13g2_fill_4 + PLACED ( 1010880 635040 ) N ;
    - DECAP_33364_1 sg13g2_fill_2 + PLACED ( 1012800 635040 ) N ;
    - DECAP_33364_2 sg13g2_fill_1 + PLACED ( 1013760 635040 ) N ;
    - DECAP_33365 sg13g2_decap_8 + PLACED ( 1014240 635040 ) N ;
    - DECAP_33366_0 sg13g2_fill_4 + PLACED ( 1017600 635040 ) N ;
    - DECAP_33366_1 sg13g2_fill_2 + PLACED ( 1019520 635040 ) N ;
    - DECAP_33366_2 sg13g2_fill_1 + PLACED ( 1020480 635040 ) N ;
    - DECAP_33367_0 sg13g2_fill_4 + PLACED ( 1020960 635040 ) N ;
    - FILLER_160_2068 sg13g2_fill_2 + SOURCE DIST + PLACED ( 1022880 635040 ) N ;
    - FILLER_160_2070 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1023840 635040 ) N ;
    - u_bin2.g_lane\[5\].u_lane._2273_ sg13g2_nand2b_1 + PLACED ( 1024320 635040 ) N ;
    - FILLER_160_2076 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1026720 635040 ) N ;
    - DECAP_33368_0 sg13g2_fill_4 + PLACED ( 1027200 635040 ) N ;
    - FILLER_160_2081 sg13g2_fill_2 + SOURCE DIST + PLACED ( 1029120 635040 ) N ;
    - u_bin2.g_lane\[4\].u_lane.products\[66\]$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( 1030080 635040 ) FN ;
    - u_bin2.g_lane\[4\].u_lane._1453_ sg13g2_nand2_1 + PLACED ( 1046880 635040 ) N ;
    - u_bin2.g_lane\[4\].u_lane._1691_ sg13g2_nand2_1 + PLACED ( 1048800 635040 ) FN ;
    - u_bin2.g_lane\[4\].u_lane._1454_ sg13g2_o21ai_1 + PLACED ( 1050720 635040 ) FN ;
    - FILLER_160_2131 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1053120 635040 ) N ;
    - DECAP_33369 sg13g2_decap_4 + PLACED ( 1053600 635040 ) N ;
    - FILLER_160_2136 sg13g2_fill_2 + SOURCE DIST + PLACED ( 1055520 635040 ) N ;
    - FILLER_160_2138 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1056480 635040 ) N ;
    - remap14468 sg13g2_inv_1 + SOURCE TIMING + PLACED ( 1056960 635040 ) N ;
    - remap14467 sg13g2_a22oi_1 + SOURCE TIMING + PLACED ( 1058400 635040 ) N ;
    - FILLER_160_2148 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1061280 635040 ) N ;
    - u_bin2.g_lane\[4\].u_lane._1542_ sg13g2_nand2_1 + PLACED ( 1061760 635040 ) N ;
    - u_bin2.g_lane\[4\].u_lane._1546_ sg13g2_o21ai_1 + PLACED ( 1063680 635040 ) N ;
    - u_bin2.g_lane\[4\].u_lane._1541_ sg13g2_o21ai_1 + PLACED ( 1066080 635040 ) N ;
    - u_bin2.g_lane\[4\].u_lane._1543_ sg13g2_nand2_1 + PLACED ( 1068480 635040 ) N ;
    - u_bin2.g_lane\[4\].u_lane._1644_ sg13g2_xor2_1 + PLACED ( 1070400 635040 ) N ;
    - u_bin2.g_lane\[4\].u_lane._2865_ sg13g2_xnor2_1 + PLACED ( 1074240 635040 ) FN ;
    - u_bin2.g_lane\[4\].u_lane._2864_ sg13g2_a21oi_1 + PLACED ( 1078080 635040 ) N ;
    - FILLER_160_2188 sg13g2_fill_2 + SOURCE DIST + PLACED ( 1080480 635040 ) N ;
    - FILLER_160_2190 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1081440 635040 ) N ;
    - u_bin2.g_lane\[4\].u_lane._2850_ sg13g2_nand2_1 + PLACED ( 1081920 635040 ) FN ;
    - u_bin2.g_lane\[4\].u_lane._2849_ sg13g2_nor2_1 + PLACED ( 1083840 635040 ) FN ;
    - FILLER_160_2199 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1085760 635040 ) N ;
    - DECAP_33370_0 sg13g2_fill_4 + PLACED ( 1086240 635040 ) N ;
    - DECAP_33370_1 sg13g2_fill_2 + PLACED ( 1088160 635040 ) N ;
    - DECAP_33370_2 sg13g2_fill_1 + PLACED ( 1089120 635040 ) N ;
    - FILLER_160_2207 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1089600 635040 ) N ;
    - u_bin2.g_lane\[4\].u_lane._2844_ sg13g2_o21ai_1 + PLACED ( 1090080 635040 ) FN ;
    - u_bin2.g_lane\[4\].u_lane._2835_ sg13g2_nor2b_1 + PLACED ( 1092480 635040 ) FN ;
    - FILLER_160_2218 sg13g2_fill_4 + SOURCE DIST + PLACED ( 1094880 635040 ) N ;
    - FILLER_160_2222 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1096800 635040 ) N ;
    - u_bin2.g_lane\[4\].u_lane._2813_ sg13g2_a22oi_1 + PLACED ( 1097280 635040 ) N ;
    - u_bin2.g_lane\[4\].u_lane._2795_ sg13g2_a22oi_1 + PLACED ( 1100160 635040 ) FN ;
    - u_bin2.g_lane\[4\].u_lane._2719_ sg13g2_xnor2_1 + PLACED ( 1103040 635040 ) FN ;
    - rebuffer6946 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 1106880 635040 ) N ;
    - FILLER_160_2247 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1108800 635040 ) N ;
    - DECAP_33371_0 sg13g2_fill_4 + PLACED ( 1109280 635040 ) N ;
    - DECAP_33371_1 sg13g2_fill_2 + PLACED ( 1111200 635040 ) N ;
    - DECAP_33371_2 sg13g2_fill_1 + PLACED ( 1112160 635040 ) N ;
    - DECAP_33372_0 sg13g2_fill_4 + PLACED ( 1112640 635040 ) N ;
    - DECAP_33372_1 sg13g2_fill_2 + PLACED ( 1114560 635040 ) N ;
    - DECAP_33372_2 sg13g2_fill_1 + PLACED ( 1115520 635040 ) N ;
    - FILLER_160_2262 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1116000 635040 ) N ;
    - u_bin2.g_lane\[4\].u_lane._2722_ sg13g2_a22oi_1 + PLACED ( 1116480 635040 ) N ;
END COMPONENTS
END DESIGN
