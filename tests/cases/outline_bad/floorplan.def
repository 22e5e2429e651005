# Written by make_case.py from 2_4_floorplan_pdn.def: 140 rows added at the top, 200 standard cells kept.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gavelo_bin ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2185920 1916460 ) ;
ROW ROW_1_2 CoreSite 628800 34020 FS DO 1933 BY 1 STEP 480 0 ;
ROW ROW_2_2 CoreSite 628800 37800 N DO 1933 BY 1 STEP 480 0 ;
ROW ROW_3_2 CoreSite 628800 41580 FS DO 1933 BY 1 STEP 480 0 ;
ROW ROW_4_2 CoreSite 628800 45360 N DO 1933 BY 1 STEP 480 0 ;
ROW ROW_5_2 CoreSite 628800 49140 FS DO 1933 BY 1 STEP 480 0 ;
ROW ROW_6_2 CoreSite 628800 52920 N DO 1933 BY 1 STEP 480 0 ;
ROW ROW_7_2 CoreSite 628800 56700 FS DO 1933 BY 1 STEP 480 0 ;
ROW ROW_8_2 CoreSite 628800 60480 N DO 1933 BY 1 STEP 480 0 ;
ROW ROW_9_2 CoreSite 628800 64260 FS DO 1933 BY 1 STEP 480 0 ;
ROW ROW_10_2 CoreSite 628800 68040 N DO 1933 BY 1 STEP 480 0 ;
ROW ROW_11_2 CoreSite 628800 71820 FS DO 1933 BY 1 STEP 480 0 ;
ROW ROW_12_2 CoreSite 628800 75600 N DO 1933 BY 1 STEP 480 0 ;
ROW ROW_13_2 CoreSite 628800 79380 FS DO 1933 BY 1 STEP 480 0 ;
ROW ROW_14_2 CoreSite 628800 83160 N DO 1933 BY 1 STEP 480 0 ;
ROW ROW_15_2 CoreSite 628800 86940 FS DO 1933 BY 1 STEP 480 0 ;
ROW ROW_16_2 CoreSite 628800 90720 N DO 1933 BY 1 STEP 480 0 ;
ROW ROW_17_2 CoreSite 628800 94500 FS DO 1933 BY 1 STEP 480 0 ;
ROW ROW_18_2 CoreSite 628800 98280 N DO 1933 BY 1 STEP 480 0 ;
ROW ROW_19_2 CoreSite 628800 102060 FS DO 1933 BY 1 STEP 480 0 ;
ROW ROW_20_2 CoreSite 628800 105840 N DO 1933 BY 1 STEP 480 0 ;
ROW ROW_21_2 CoreSite 628800 109620 FS DO 1933 BY 1 STEP 480 0 ;
ROW ROW_22_2 CoreSite 628800 113400 N DO 1933 BY 1 STEP 480 0 ;
ROW ROW_23_2 CoreSite 628800 117180 FS DO 1933 BY 1 STEP 480 0 ;
ROW ROW_24_2 CoreSite 628800 120960 N DO 1933 BY 1 STEP 480 0 ;
ROW ROW_25_2 CoreSite 628800 124740 FS DO 1933 BY 1 STEP 480 0 ;
ROW ROW_26_2 CoreSite 628800 128520 N DO 1933 BY 1 STEP 480 0 ;
ROW ROW_27_2 CoreSite 628800 132300 FS DO 1933 BY 1 STEP 480 0 ;
ROW ROW_28_2 CoreSite 628800 136080 N DO 1933 BY 1 STEP 480 0 ;
ROW ROW_29_2 CoreSite 628800 139860 FS DO 1933 BY 1 STEP 480 0 ;
ROW ROW_30_2 CoreSite 628800 143640 N DO 1933 BY 1 STEP 480 0 ;
ROW ROW_31_2 CoreSite 628800 147420 FS DO 1933 BY 1 STEP 480 0 ;
ROW ROW_52_2 CoreSite 628800 226800 N DO 1933 BY 1 STEP 480 0 ;
ROW ROW_32 CoreSite 30240 151200 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_33 CoreSite 30240 154980 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_34 CoreSite 30240 158760 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_35 CoreSite 30240 162540 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_36 CoreSite 30240 166320 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_37 CoreSite 30240 170100 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_38 CoreSite 30240 173880 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_39 CoreSite 30240 177660 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_40 CoreSite 30240 181440 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_41 CoreSite 30240 185220 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_42 CoreSite 30240 189000 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_43 CoreSite 30240 192780 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_44 CoreSite 30240 196560 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_45 CoreSite 30240 200340 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_46 CoreSite 30240 204120 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_47 CoreSite 30240 207900 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_48 CoreSite 30240 211680 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_49 CoreSite 30240 215460 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_50 CoreSite 30240 219240 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_51 CoreSite 30240 223020 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_53_2 CoreSite 628800 230580 FS DO 1933 BY 1 STEP 480 0 ;
ROW ROW_54_2 CoreSite 628800 234360 N DO 1933 BY 1 STEP 480 0 ;
ROW ROW_55_2 CoreSite 628800 238140 FS DO 1933 BY 1 STEP 480 0 ;
ROW ROW_56_2 CoreSite 628800 241920 N DO 1933 BY 1 STEP 480 0 ;
ROW ROW_57_2 CoreSite 628800 245700 FS DO 1933 BY 1 STEP 480 0 ;
ROW ROW_58_2 CoreSite 628800 249480 N DO 1933 BY 1 STEP 480 0 ;
ROW ROW_59_2 CoreSite 628800 253260 FS DO 1933 BY 1 STEP 480 0 ;
ROW ROW_60_2 CoreSite 628800 257040 N DO 1933 BY 1 STEP 480 0 ;
ROW ROW_61_2 CoreSite 628800 260820 FS DO 1933 BY 1 STEP 480 0 ;
ROW ROW_62_2 CoreSite 628800 264600 N DO 1933 BY 1 STEP 480 0 ;
ROW ROW_63_2 CoreSite 628800 268380 FS DO 1933 BY 1 STEP 480 0 ;
ROW ROW_64_2 CoreSite 628800 272160 N DO 1933 BY 1 STEP 480 0 ;
ROW ROW_65_2 CoreSite 628800 275940 FS DO 1933 BY 1 STEP 480 0 ;
ROW ROW_66_2 CoreSite 628800 279720 N DO 1933 BY 1 STEP 480 0 ;
ROW ROW_67_2 CoreSite 628800 283500 FS DO 1933 BY 1 STEP 480 0 ;
ROW ROW_68_2 CoreSite 628800 287280 N DO 1933 BY 1 STEP 480 0 ;
ROW ROW_69_2 CoreSite 628800 291060 FS DO 1933 BY 1 STEP 480 0 ;
ROW ROW_70_2 CoreSite 628800 294840 N DO 1933 BY 1 STEP 480 0 ;
ROW ROW_71_2 CoreSite 628800 298620 FS DO 1933 BY 1 STEP 480 0 ;
ROW ROW_72_2 CoreSite 628800 302400 N DO 1933 BY 1 STEP 480 0 ;
ROW ROW_73_2 CoreSite 628800 306180 FS DO 1933 BY 1 STEP 480 0 ;
ROW ROW_74_2 CoreSite 628800 309960 N DO 1933 BY 1 STEP 480 0 ;
ROW ROW_75_2 CoreSite 628800 313740 FS DO 1933 BY 1 STEP 480 0 ;
ROW ROW_76_2 CoreSite 628800 317520 N DO 1933 BY 1 STEP 480 0 ;
ROW ROW_77_2 CoreSite 628800 321300 FS DO 1933 BY 1 STEP 480 0 ;
ROW ROW_78_2 CoreSite 628800 325080 N DO 1933 BY 1 STEP 480 0 ;
ROW ROW_79_2 CoreSite 628800 328860 FS DO 1933 BY 1 STEP 480 0 ;
ROW ROW_80_2 CoreSite 628800 332640 N DO 1933 BY 1 STEP 480 0 ;
ROW ROW_81_2 CoreSite 628800 336420 FS DO 1933 BY 1 STEP 480 0 ;
ROW ROW_82_2 CoreSite 628800 340200 N DO 1933 BY 1 STEP 480 0 ;
ROW ROW_83_2 CoreSite 628800 343980 FS DO 1933 BY 1 STEP 480 0 ;
ROW ROW_84_2 CoreSite 628800 347760 N DO 1933 BY 1 STEP 480 0 ;
ROW ROW_89_2 CoreSite 628800 366660 FS DO 1933 BY 1 STEP 480 0 ;
ROW ROW_85 CoreSite 30240 351540 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_86 CoreSite 30240 355320 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_87 CoreSite 30240 359100 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_88 CoreSite 30240 362880 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_90_2 CoreSite 628800 370440 N DO 1933 BY 1 STEP 480 0 ;
ROW ROW_91_2 CoreSite 628800 374220 FS DO 1933 BY 1 STEP 480 0 ;
ROW ROW_92_2 CoreSite 628800 378000 N DO 1933 BY 1 STEP 480 0 ;
ROW ROW_93_2 CoreSite 628800 381780 FS DO 1933 BY 1 STEP 480 0 ;
ROW ROW_94_2 CoreSite 628800 385560 N DO 1933 BY 1 STEP 480 0 ;
ROW ROW_95_2 CoreSite 628800 389340 FS DO 1933 BY 1 STEP 480 0 ;
ROW ROW_96_2 CoreSite 628800 393120 N DO 1933 BY 1 STEP 480 0 ;
ROW ROW_97_2 CoreSite 628800 396900 FS DO 1933 BY 1 STEP 480 0 ;
ROW ROW_98_2 CoreSite 628800 400680 N DO 1933 BY 1 STEP 480 0 ;
ROW ROW_99_2 CoreSite 628800 404460 FS DO 1933 BY 1 STEP 480 0 ;
ROW ROW_100_2 CoreSite 628800 408240 N DO 1933 BY 1 STEP 480 0 ;
ROW ROW_101_2 CoreSite 628800 412020 FS DO 1933 BY 1 STEP 480 0 ;
ROW ROW_102_2 CoreSite 628800 415800 N DO 1933 BY 1 STEP 480 0 ;
ROW ROW_103_2 CoreSite 628800 419580 FS DO 1933 BY 1 STEP 480 0 ;
ROW ROW_104_2 CoreSite 628800 423360 N DO 1933 BY 1 STEP 480 0 ;
ROW ROW_105_2 CoreSite 628800 427140 FS DO 1933 BY 1 STEP 480 0 ;
ROW ROW_106_2 CoreSite 628800 430920 N DO 1933 BY 1 STEP 480 0 ;
ROW ROW_107_2 CoreSite 628800 434700 FS DO 1933 BY 1 STEP 480 0 ;
ROW ROW_108_2 CoreSite 628800 438480 N DO 1933 BY 1 STEP 480 0 ;
ROW ROW_109_2 CoreSite 628800 442260 FS DO 1933 BY 1 STEP 480 0 ;
ROW ROW_110_2 CoreSite 628800 446040 N DO 1933 BY 1 STEP 480 0 ;
ROW ROW_111_2 CoreSite 628800 449820 FS DO 1933 BY 1 STEP 480 0 ;
ROW ROW_112_2 CoreSite 628800 453600 N DO 1933 BY 1 STEP 480 0 ;
ROW ROW_113_2 CoreSite 628800 457380 FS DO 1933 BY 1 STEP 480 0 ;
ROW ROW_114_2 CoreSite 628800 461160 N DO 1933 BY 1 STEP 480 0 ;
ROW ROW_115_2 CoreSite 628800 464940 FS DO 1933 BY 1 STEP 480 0 ;
ROW ROW_116_2 CoreSite 628800 468720 N DO 1933 BY 1 STEP 480 0 ;
ROW ROW_117_2 CoreSite 628800 472500 FS DO 1933 BY 1 STEP 480 0 ;
ROW ROW_118_2 CoreSite 628800 476280 N DO 1933 BY 1 STEP 480 0 ;
ROW ROW_119_2 CoreSite 628800 480060 FS DO 1933 BY 1 STEP 480 0 ;
ROW ROW_120_2 CoreSite 628800 483840 N DO 1933 BY 1 STEP 480 0 ;
ROW ROW_121_2 CoreSite 628800 487620 FS DO 1933 BY 1 STEP 480 0 ;
ROW ROW_142_2 CoreSite 628800 567000 N DO 1933 BY 1 STEP 480 0 ;
ROW ROW_122 CoreSite 30240 491400 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_123 CoreSite 30240 495180 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_124 CoreSite 30240 498960 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_125 CoreSite 30240 502740 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_126 CoreSite 30240 506520 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_127 CoreSite 30240 510300 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_128 CoreSite 30240 514080 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_129 CoreSite 30240 517860 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_130 CoreSite 30240 521640 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_131 CoreSite 30240 525420 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_132 CoreSite 30240 529200 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_133 CoreSite 30240 532980 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_134 CoreSite 30240 536760 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_135 CoreSite 30240 540540 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_136 CoreSite 30240 544320 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_137 CoreSite 30240 548100 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_138 CoreSite 30240 551880 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_139 CoreSite 30240 555660 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_140 CoreSite 30240 559440 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_141 CoreSite 30240 563220 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_143_2 CoreSite 628800 570780 FS DO 1933 BY 1 STEP 480 0 ;
ROW ROW_144_2 CoreSite 628800 574560 N DO 1933 BY 1 STEP 480 0 ;
ROW ROW_145_2 CoreSite 628800 578340 FS DO 1933 BY 1 STEP 480 0 ;
ROW ROW_146_2 CoreSite 628800 582120 N DO 1933 BY 1 STEP 480 0 ;
ROW ROW_147_2 CoreSite 628800 585900 FS DO 1933 BY 1 STEP 480 0 ;
ROW ROW_148_2 CoreSite 628800 589680 N DO 1933 BY 1 STEP 480 0 ;
ROW ROW_149_2 CoreSite 628800 593460 FS DO 1933 BY 1 STEP 480 0 ;
ROW ROW_150_2 CoreSite 628800 597240 N DO 1933 BY 1 STEP 480 0 ;
ROW ROW_151_2 CoreSite 628800 601020 FS DO 1933 BY 1 STEP 480 0 ;
ROW ROW_152_2 CoreSite 628800 604800 N DO 1933 BY 1 STEP 480 0 ;
ROW ROW_153_2 CoreSite 628800 608580 FS DO 1933 BY 1 STEP 480 0 ;
ROW ROW_154_2 CoreSite 628800 612360 N DO 1933 BY 1 STEP 480 0 ;
ROW ROW_155_2 CoreSite 628800 616140 FS DO 1933 BY 1 STEP 480 0 ;
ROW ROW_156_2 CoreSite 628800 619920 N DO 1933 BY 1 STEP 480 0 ;
ROW ROW_157_2 CoreSite 628800 623700 FS DO 1933 BY 1 STEP 480 0 ;
ROW ROW_158_2 CoreSite 628800 627480 N DO 1933 BY 1 STEP 480 0 ;
ROW ROW_159_2 CoreSite 628800 631260 FS DO 1933 BY 1 STEP 480 0 ;
ROW ROW_160_2 CoreSite 628800 635040 N DO 1933 BY 1 STEP 480 0 ;
ROW ROW_161_2 CoreSite 628800 638820 FS DO 1933 BY 1 STEP 480 0 ;
ROW ROW_162_2 CoreSite 628800 642600 N DO 1933 BY 1 STEP 480 0 ;
ROW ROW_163_2 CoreSite 628800 646380 FS DO 1933 BY 1 STEP 480 0 ;
ROW ROW_164_2 CoreSite 628800 650160 N DO 1933 BY 1 STEP 480 0 ;
ROW ROW_165_2 CoreSite 628800 653940 FS DO 1933 BY 1 STEP 480 0 ;
ROW ROW_166_2 CoreSite 628800 657720 N DO 1933 BY 1 STEP 480 0 ;
ROW ROW_167_2 CoreSite 628800 661500 FS DO 1933 BY 1 STEP 480 0 ;
ROW ROW_168_2 CoreSite 628800 665280 N DO 1933 BY 1 STEP 480 0 ;
ROW ROW_169_2 CoreSite 628800 669060 FS DO 1933 BY 1 STEP 480 0 ;
ROW ROW_170_2 CoreSite 628800 672840 N DO 1933 BY 1 STEP 480 0 ;
ROW ROW_171_2 CoreSite 628800 676620 FS DO 1933 BY 1 STEP 480 0 ;
ROW ROW_172_2 CoreSite 628800 680400 N DO 1933 BY 1 STEP 480 0 ;
ROW ROW_173_2 CoreSite 628800 684180 FS DO 1933 BY 1 STEP 480 0 ;
ROW ROW_174_2 CoreSite 628800 687960 N DO 1933 BY 1 STEP 480 0 ;
ROW ROW_265_2 CoreSite 816960 1031940 FS DO 1541 BY 1 STEP 480 0 ;
ROW ROW_175 CoreSite 30240 691740 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_176 CoreSite 30240 695520 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_177 CoreSite 30240 699300 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_178 CoreSite 30240 703080 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_179 CoreSite 30240 706860 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_180 CoreSite 30240 710640 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_181 CoreSite 30240 714420 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_182 CoreSite 30240 718200 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_183 CoreSite 30240 721980 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_184 CoreSite 30240 725760 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_185 CoreSite 30240 729540 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_186 CoreSite 30240 733320 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_187 CoreSite 30240 737100 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_188 CoreSite 30240 740880 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_189 CoreSite 30240 744660 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_190 CoreSite 30240 748440 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_191 CoreSite 30240 752220 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_192 CoreSite 30240 756000 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_193 CoreSite 30240 759780 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_194 CoreSite 30240 763560 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_195 CoreSite 30240 767340 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_196 CoreSite 30240 771120 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_197 CoreSite 30240 774900 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_198 CoreSite 30240 778680 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_199 CoreSite 30240 782460 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_200 CoreSite 30240 786240 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_201 CoreSite 30240 790020 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_202 CoreSite 30240 793800 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_203 CoreSite 30240 797580 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_204 CoreSite 30240 801360 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_205 CoreSite 30240 805140 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_206 CoreSite 30240 808920 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_207 CoreSite 30240 812700 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_208 CoreSite 30240 816480 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_209 CoreSite 30240 820260 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_210 CoreSite 30240 824040 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_211 CoreSite 30240 827820 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_212 CoreSite 30240 831600 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_213 CoreSite 30240 835380 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_214 CoreSite 30240 839160 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_215 CoreSite 30240 842940 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_216 CoreSite 30240 846720 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_217 CoreSite 30240 850500 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_218 CoreSite 30240 854280 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_219 CoreSite 30240 858060 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_220 CoreSite 30240 861840 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_221 CoreSite 30240 865620 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_222 CoreSite 30240 869400 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_223 CoreSite 30240 873180 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_224 CoreSite 30240 876960 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_225 CoreSite 30240 880740 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_226 CoreSite 30240 884520 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_227 CoreSite 30240 888300 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_228 CoreSite 30240 892080 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_229 CoreSite 30240 895860 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_230 CoreSite 30240 899640 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_231 CoreSite 30240 903420 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_232 CoreSite 30240 907200 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_233 CoreSite 30240 910980 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_234 CoreSite 30240 914760 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_235 CoreSite 30240 918540 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_236 CoreSite 30240 922320 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_237 CoreSite 30240 926100 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_238 CoreSite 30240 929880 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_239 CoreSite 30240 933660 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_240 CoreSite 30240 937440 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_241 CoreSite 30240 941220 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_242 CoreSite 30240 945000 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_243 CoreSite 30240 948780 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_244 CoreSite 30240 952560 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_245 CoreSite 30240 956340 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_246 CoreSite 30240 960120 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_247 CoreSite 30240 963900 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_248 CoreSite 30240 967680 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_249 CoreSite 30240 971460 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_250 CoreSite 30240 975240 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_251 CoreSite 30240 979020 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_252 CoreSite 30240 982800 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_253 CoreSite 30240 986580 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_254 CoreSite 30240 990360 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_255 CoreSite 30240 994140 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_256 CoreSite 30240 997920 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_257 CoreSite 30240 1001700 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_258 CoreSite 30240 1005480 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_259 CoreSite 30240 1009260 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_260 CoreSite 30240 1013040 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_261 CoreSite 30240 1016820 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_262 CoreSite 30240 1020600 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_263 CoreSite 30240 1024380 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_264 CoreSite 30240 1028160 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_266_2 CoreSite 816960 1035720 N DO 1541 BY 1 STEP 480 0 ;
ROW ROW_267_2 CoreSite 816960 1039500 FS DO 1541 BY 1 STEP 480 0 ;
ROW ROW_268_2 CoreSite 816960 1043280 N DO 1541 BY 1 STEP 480 0 ;
ROW ROW_269_2 CoreSite 816960 1047060 FS DO 1541 BY 1 STEP 480 0 ;
ROW ROW_270_2 CoreSite 816960 1050840 N DO 1541 BY 1 STEP 480 0 ;
ROW ROW_271_2 CoreSite 816960 1054620 FS DO 1541 BY 1 STEP 480 0 ;
ROW ROW_272_2 CoreSite 816960 1058400 N DO 1541 BY 1 STEP 480 0 ;
ROW ROW_273_2 CoreSite 816960 1062180 FS DO 1541 BY 1 STEP 480 0 ;
ROW ROW_274_2 CoreSite 816960 1065960 N DO 1541 BY 1 STEP 480 0 ;
ROW ROW_275_2 CoreSite 816960 1069740 FS DO 1541 BY 1 STEP 480 0 ;
ROW ROW_276_2 CoreSite 816960 1073520 N DO 1541 BY 1 STEP 480 0 ;
ROW ROW_277_2 CoreSite 816960 1077300 FS DO 1541 BY 1 STEP 480 0 ;
ROW ROW_278_2 CoreSite 816960 1081080 N DO 1541 BY 1 STEP 480 0 ;
ROW ROW_279_2 CoreSite 816960 1084860 FS DO 1541 BY 1 STEP 480 0 ;
ROW ROW_280_2 CoreSite 816960 1088640 N DO 1541 BY 1 STEP 480 0 ;
ROW ROW_281_2 CoreSite 816960 1092420 FS DO 1541 BY 1 STEP 480 0 ;
ROW ROW_282_2 CoreSite 816960 1096200 N DO 1541 BY 1 STEP 480 0 ;
ROW ROW_283_2 CoreSite 816960 1099980 FS DO 1541 BY 1 STEP 480 0 ;
ROW ROW_284_2 CoreSite 816960 1103760 N DO 1541 BY 1 STEP 480 0 ;
ROW ROW_285_2 CoreSite 816960 1107540 FS DO 1541 BY 1 STEP 480 0 ;
ROW ROW_286_2 CoreSite 816960 1111320 N DO 1541 BY 1 STEP 480 0 ;
ROW ROW_287_2 CoreSite 816960 1115100 FS DO 1541 BY 1 STEP 480 0 ;
ROW ROW_288_2 CoreSite 816960 1118880 N DO 1541 BY 1 STEP 480 0 ;
ROW ROW_289_2 CoreSite 816960 1122660 FS DO 1541 BY 1 STEP 480 0 ;
ROW ROW_290_2 CoreSite 816960 1126440 N DO 1541 BY 1 STEP 480 0 ;
ROW ROW_291_2 CoreSite 816960 1130220 FS DO 1541 BY 1 STEP 480 0 ;
ROW ROW_292_2 CoreSite 816960 1134000 N DO 1541 BY 1 STEP 480 0 ;
ROW ROW_293_2 CoreSite 816960 1137780 FS DO 1541 BY 1 STEP 480 0 ;
ROW ROW_294_2 CoreSite 816960 1141560 N DO 1541 BY 1 STEP 480 0 ;
ROW ROW_295_2 CoreSite 816960 1145340 FS DO 1541 BY 1 STEP 480 0 ;
ROW ROW_296_2 CoreSite 816960 1149120 N DO 1541 BY 1 STEP 480 0 ;
ROW ROW_297_2 CoreSite 816960 1152900 FS DO 1541 BY 1 STEP 480 0 ;
ROW ROW_318_2 CoreSite 816960 1232280 N DO 1541 BY 1 STEP 480 0 ;
ROW ROW_298 CoreSite 30240 1156680 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_299 CoreSite 30240 1160460 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_300 CoreSite 30240 1164240 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_301 CoreSite 30240 1168020 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_302 CoreSite 30240 1171800 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_303 CoreSite 30240 1175580 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_304 CoreSite 30240 1179360 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_305 CoreSite 30240 1183140 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_306 CoreSite 30240 1186920 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_307 CoreSite 30240 1190700 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_308 CoreSite 30240 1194480 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_309 CoreSite 30240 1198260 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_310 CoreSite 30240 1202040 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_311 CoreSite 30240 1205820 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_312 CoreSite 30240 1209600 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_313 CoreSite 30240 1213380 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_314 CoreSite 30240 1217160 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_315 CoreSite 30240 1220940 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_316 CoreSite 30240 1224720 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_317 CoreSite 30240 1228500 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_319_2 CoreSite 816960 1236060 FS DO 1541 BY 1 STEP 480 0 ;
ROW ROW_320_2 CoreSite 816960 1239840 N DO 1541 BY 1 STEP 480 0 ;
ROW ROW_321_2 CoreSite 816960 1243620 FS DO 1541 BY 1 STEP 480 0 ;
ROW ROW_322_2 CoreSite 816960 1247400 N DO 1541 BY 1 STEP 480 0 ;
ROW ROW_323_2 CoreSite 816960 1251180 FS DO 1541 BY 1 STEP 480 0 ;
ROW ROW_324_2 CoreSite 816960 1254960 N DO 1541 BY 1 STEP 480 0 ;
ROW ROW_325_2 CoreSite 816960 1258740 FS DO 1541 BY 1 STEP 480 0 ;
ROW ROW_326_2 CoreSite 816960 1262520 N DO 1541 BY 1 STEP 480 0 ;
ROW ROW_327_2 CoreSite 816960 1266300 FS DO 1541 BY 1 STEP 480 0 ;
ROW ROW_328_2 CoreSite 816960 1270080 N DO 1541 BY 1 STEP 480 0 ;
ROW ROW_329_2 CoreSite 816960 1273860 FS DO 1541 BY 1 STEP 480 0 ;
ROW ROW_330_2 CoreSite 816960 1277640 N DO 1541 BY 1 STEP 480 0 ;
ROW ROW_331_2 CoreSite 816960 1281420 FS DO 1541 BY 1 STEP 480 0 ;
ROW ROW_332_2 CoreSite 816960 1285200 N DO 1541 BY 1 STEP 480 0 ;
ROW ROW_333_2 CoreSite 816960 1288980 FS DO 1541 BY 1 STEP 480 0 ;
ROW ROW_334_2 CoreSite 816960 1292760 N DO 1541 BY 1 STEP 480 0 ;
ROW ROW_335_2 CoreSite 816960 1296540 FS DO 1541 BY 1 STEP 480 0 ;
ROW ROW_336_2 CoreSite 816960 1300320 N DO 1541 BY 1 STEP 480 0 ;
ROW ROW_337_2 CoreSite 816960 1304100 FS DO 1541 BY 1 STEP 480 0 ;
ROW ROW_338_2 CoreSite 816960 1307880 N DO 1541 BY 1 STEP 480 0 ;
ROW ROW_339_2 CoreSite 816960 1311660 FS DO 1541 BY 1 STEP 480 0 ;
ROW ROW_340_2 CoreSite 816960 1315440 N DO 1541 BY 1 STEP 480 0 ;
ROW ROW_341_2 CoreSite 816960 1319220 FS DO 1541 BY 1 STEP 480 0 ;
ROW ROW_342_2 CoreSite 816960 1323000 N DO 1541 BY 1 STEP 480 0 ;
ROW ROW_343_2 CoreSite 816960 1326780 FS DO 1541 BY 1 STEP 480 0 ;
ROW ROW_344_2 CoreSite 816960 1330560 N DO 1541 BY 1 STEP 480 0 ;
ROW ROW_345_2 CoreSite 816960 1334340 FS DO 1541 BY 1 STEP 480 0 ;
ROW ROW_346_2 CoreSite 816960 1338120 N DO 1541 BY 1 STEP 480 0 ;
ROW ROW_347_2 CoreSite 816960 1341900 FS DO 1541 BY 1 STEP 480 0 ;
ROW ROW_348_2 CoreSite 816960 1345680 N DO 1541 BY 1 STEP 480 0 ;
ROW ROW_349_2 CoreSite 816960 1349460 FS DO 1541 BY 1 STEP 480 0 ;
ROW ROW_350_3 CoreSite 816960 1353240 N DO 1541 BY 1 STEP 480 0 ;
ROW ROW_0_2 CoreSite 628800 30240 N DO 1933 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_1 CoreSite 30240 1357020 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_2 CoreSite 30240 1360800 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_3 CoreSite 30240 1364580 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_4 CoreSite 30240 1368360 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_5 CoreSite 30240 1372140 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_6 CoreSite 30240 1375920 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_7 CoreSite 30240 1379700 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_8 CoreSite 30240 1383480 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_9 CoreSite 30240 1387260 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_10 CoreSite 30240 1391040 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_11 CoreSite 30240 1394820 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_12 CoreSite 30240 1398600 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_13 CoreSite 30240 1402380 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_14 CoreSite 30240 1406160 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_15 CoreSite 30240 1409940 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_16 CoreSite 30240 1413720 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_17 CoreSite 30240 1417500 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_18 CoreSite 30240 1421280 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_19 CoreSite 30240 1425060 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_20 CoreSite 30240 1428840 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_21 CoreSite 30240 1432620 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_22 CoreSite 30240 1436400 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_23 CoreSite 30240 1440180 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_24 CoreSite 30240 1443960 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_25 CoreSite 30240 1447740 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_26 CoreSite 30240 1451520 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_27 CoreSite 30240 1455300 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_28 CoreSite 30240 1459080 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_29 CoreSite 30240 1462860 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_30 CoreSite 30240 1466640 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_31 CoreSite 30240 1470420 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_32 CoreSite 30240 1474200 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_33 CoreSite 30240 1477980 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_34 CoreSite 30240 1481760 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_35 CoreSite 30240 1485540 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_36 CoreSite 30240 1489320 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_37 CoreSite 30240 1493100 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_38 CoreSite 30240 1496880 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_39 CoreSite 30240 1500660 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_40 CoreSite 30240 1504440 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_41 CoreSite 30240 1508220 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_42 CoreSite 30240 1512000 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_43 CoreSite 30240 1515780 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_44 CoreSite 30240 1519560 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_45 CoreSite 30240 1523340 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_46 CoreSite 30240 1527120 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_47 CoreSite 30240 1530900 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_48 CoreSite 30240 1534680 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_49 CoreSite 30240 1538460 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_50 CoreSite 30240 1542240 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_51 CoreSite 30240 1546020 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_52 CoreSite 30240 1549800 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_53 CoreSite 30240 1553580 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_54 CoreSite 30240 1557360 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_55 CoreSite 30240 1561140 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_56 CoreSite 30240 1564920 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_57 CoreSite 30240 1568700 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_58 CoreSite 30240 1572480 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_59 CoreSite 30240 1576260 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_60 CoreSite 30240 1580040 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_61 CoreSite 30240 1583820 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_62 CoreSite 30240 1587600 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_63 CoreSite 30240 1591380 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_64 CoreSite 30240 1595160 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_65 CoreSite 30240 1598940 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_66 CoreSite 30240 1602720 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_67 CoreSite 30240 1606500 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_68 CoreSite 30240 1610280 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_69 CoreSite 30240 1614060 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_70 CoreSite 30240 1617840 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_71 CoreSite 30240 1621620 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_72 CoreSite 30240 1625400 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_73 CoreSite 30240 1629180 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_74 CoreSite 30240 1632960 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_75 CoreSite 30240 1636740 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_76 CoreSite 30240 1640520 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_77 CoreSite 30240 1644300 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_78 CoreSite 30240 1648080 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_79 CoreSite 30240 1651860 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_80 CoreSite 30240 1655640 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_81 CoreSite 30240 1659420 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_82 CoreSite 30240 1663200 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_83 CoreSite 30240 1666980 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_84 CoreSite 30240 1670760 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_85 CoreSite 30240 1674540 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_86 CoreSite 30240 1678320 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_87 CoreSite 30240 1682100 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_88 CoreSite 30240 1685880 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_89 CoreSite 30240 1689660 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_90 CoreSite 30240 1693440 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_91 CoreSite 30240 1697220 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_92 CoreSite 30240 1701000 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_93 CoreSite 30240 1704780 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_94 CoreSite 30240 1708560 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_95 CoreSite 30240 1712340 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_96 CoreSite 30240 1716120 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_97 CoreSite 30240 1719900 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_98 CoreSite 30240 1723680 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_99 CoreSite 30240 1727460 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_100 CoreSite 30240 1731240 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_101 CoreSite 30240 1735020 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_102 CoreSite 30240 1738800 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_103 CoreSite 30240 1742580 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_104 CoreSite 30240 1746360 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_105 CoreSite 30240 1750140 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_106 CoreSite 30240 1753920 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_107 CoreSite 30240 1757700 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_108 CoreSite 30240 1761480 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_109 CoreSite 30240 1765260 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_110 CoreSite 30240 1769040 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_111 CoreSite 30240 1772820 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_112 CoreSite 30240 1776600 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_113 CoreSite 30240 1780380 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_114 CoreSite 30240 1784160 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_115 CoreSite 30240 1787940 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_116 CoreSite 30240 1791720 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_117 CoreSite 30240 1795500 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_118 CoreSite 30240 1799280 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_119 CoreSite 30240 1803060 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_120 CoreSite 30240 1806840 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_121 CoreSite 30240 1810620 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_122 CoreSite 30240 1814400 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_123 CoreSite 30240 1818180 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_124 CoreSite 30240 1821960 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_125 CoreSite 30240 1825740 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_126 CoreSite 30240 1829520 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_127 CoreSite 30240 1833300 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_128 CoreSite 30240 1837080 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_129 CoreSite 30240 1840860 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_130 CoreSite 30240 1844640 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_131 CoreSite 30240 1848420 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_132 CoreSite 30240 1852200 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_133 CoreSite 30240 1855980 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_134 CoreSite 30240 1859760 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_135 CoreSite 30240 1863540 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_136 CoreSite 30240 1867320 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_137 CoreSite 30240 1871100 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_138 CoreSite 30240 1874880 N DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_139 CoreSite 30240 1878660 FS DO 4428 BY 1 STEP 480 0 ;
ROW ROW_EXTRA_140 CoreSite 30240 1882440 N DO 4428 BY 1 STEP 480 0 ;
COMPONENTS 212 ;
- u_acc4.g_acc\[0\].u_sram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 30240 1035720 ) FS ;
- u_acc4.g_acc\[1\].u_sram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 30240 1236060 ) N ;
- u_linebuf.g_lb\[0\].u_sram.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 30240 30240 ) FS ;
- u_linebuf.g_lb\[1\].u_sram.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 30240 230580 ) N ;
- u_linebuf.g_lb\[2\].u_sram.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 30240 370440 ) FS ;
- u_linebuf.g_lb\[3\].u_sram.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 30240 570780 ) N ;
- u_linebuf.g_lb\[4\].u_sram.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 1559040 30240 ) S ;
- u_linebuf.g_lb\[5\].u_sram.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 1559040 230580 ) FN ;
- u_linebuf.g_lb\[6\].u_sram.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 1559040 370440 ) S ;
- u_linebuf.g_lb\[7\].u_sram.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 1559040 570780 ) FN ;
- u_packer.g_stg\[0\].u_sram.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 1559040 1035720 ) S ;
- u_packer.g_stg\[1\].u_sram.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 1559040 1236060 ) FN ;
- _0959_ sg13g2_inv_1 ;
- _0960_ sg13g2_inv_2 ;
- _0961_ sg13g2_mux2_1 ;
- _0962_ sg13g2_inv_1 ;
- _0963_ sg13g2_inv_4 ;
- _0964_ sg13g2_mux2_1 ;
- _0965_ sg13g2_inv_1 ;
- _0966_ sg13g2_inv_1 ;
- _0967_ sg13g2_or2_1 ;
- _0969_ sg13g2_inv_1 ;
- _0970_ sg13g2_inv_1 ;
- _0976_ sg13g2_inv_1 ;
- _0977_ sg13g2_inv_1 ;
- _0980__1 sg13g2_tielo + SOURCE TIMING ;
- _0981__2 sg13g2_tielo + SOURCE TIMING ;
- _0982__3 sg13g2_tielo + SOURCE TIMING ;
- _0983__4 sg13g2_tielo + SOURCE TIMING ;
- _0984__5 sg13g2_tielo + SOURCE TIMING ;
- _0985__6 sg13g2_tielo + SOURCE TIMING ;
- _0986__7 sg13g2_tielo + SOURCE TIMING ;
- _0987__8 sg13g2_tielo + SOURCE TIMING ;
- u_acc4._0921_ sg13g2_nor2b_1 ;
- u_acc4._0922_ sg13g2_nor2b_1 ;
- u_acc4._0923_ sg13g2_or3_1 ;
- u_acc4._0924_ sg13g2_or4_1 ;
- u_acc4._0925_ sg13g2_or3_1 ;
- u_acc4._0926_ sg13g2_nor2_1 ;
- u_acc4._0927_ sg13g2_and2_1 ;
- u_acc4._0928_ sg13g2_nand2_1 ;
- u_acc4._0929_ sg13g2_inv_1 ;
- u_acc4._0931_ sg13g2_a22oi_1 ;
- u_acc4._0932_ sg13g2_nand2_1 ;
- u_acc4._0935_ sg13g2_inv_1 ;
- u_acc4._0936_ sg13g2_nor2_1 ;
- u_acc4._0937_ sg13g2_or2_1 ;
- u_acc4._0938_ sg13g2_inv_1 ;
- u_acc4._0940_ sg13g2_nand2_1 ;
- u_acc4._0941_ sg13g2_o21ai_1 ;
- u_acc4._0942_ sg13g2_a22oi_1 ;
- u_acc4._0943_ sg13g2_nand2_1 ;
- u_acc4._0944_ sg13g2_o21ai_1 ;
- u_acc4._0946_ sg13g2_a22oi_1 ;
- u_acc4._0948_ sg13g2_nand2_1 ;
- u_acc4._0949_ sg13g2_o21ai_1 ;
- u_acc4._0950_ sg13g2_a22oi_1 ;
- u_acc4._0951_ sg13g2_nand2_1 ;
- u_acc4._0952_ sg13g2_o21ai_1 ;
- u_acc4._0953_ sg13g2_a22oi_1 ;
- u_acc4._0954_ sg13g2_nand2_1 ;
- u_acc4._0955_ sg13g2_o21ai_1 ;
- u_acc4._0956_ sg13g2_a22oi_1 ;
- u_acc4._0957_ sg13g2_nand2_1 ;
- u_acc4._0958_ sg13g2_o21ai_1 ;
- u_acc4._0959_ sg13g2_a22oi_1 ;
- u_acc4._0960_ sg13g2_nand2_1 ;
- u_acc4._0961_ sg13g2_o21ai_1 ;
- u_acc4._0962_ sg13g2_a22oi_1 ;
- u_acc4._0963_ sg13g2_nand2_1 ;
- u_acc4._0964_ sg13g2_o21ai_1 ;
- u_acc4._0965_ sg13g2_nand2b_1 ;
- u_acc4._0966_ sg13g2_or2_2 ;
- u_acc4._0967_ sg13g2_inv_1 ;
- u_acc4._0968_ sg13g2_nand2_1 ;
- u_acc4._0969_ sg13g2_or2_1 ;
- u_acc4._0970_ sg13g2_inv_1 ;
- u_acc4._0971_ sg13g2_inv_1 ;
- u_acc4._0972_ sg13g2_inv_1 ;
- u_acc4._0973_ sg13g2_a22oi_1 ;
- u_acc4._0974_ sg13g2_and3_2 ;
- u_acc4._0975_ sg13g2_inv_2 ;
- u_acc4._0976_ sg13g2_inv_1 ;
- u_acc4._0977_ sg13g2_nor2b_1 ;
- u_acc4._0978_ sg13g2_inv_2 ;
- u_acc4._0979_ sg13g2_inv_1 ;
- u_acc4._0980_ sg13g2_inv_1 ;
- u_acc4._0981_ sg13g2_a22oi_1 ;
- u_acc4._0982_ sg13g2_nand2_1 ;
- u_acc4._0983_ sg13g2_xor2_1 ;
- u_acc4._0984_ sg13g2_nand2b_1 ;
- u_acc4._0985_ sg13g2_inv_1 ;
- u_acc4._0990_ sg13g2_a22oi_1 ;
- u_acc4._0991_ sg13g2_inv_1 ;
- u_acc4._0992_ sg13g2_and2_1 ;
- u_acc4._0993_ sg13g2_a22oi_1 ;
- u_acc4._0994_ sg13g2_inv_1 ;
- u_acc4._0995_ sg13g2_inv_1 ;
- u_acc4._0996_ sg13g2_inv_1 ;
- u_acc4._0997_ sg13g2_a22oi_1 ;
- u_acc4._0998_ sg13g2_nand2_1 ;
- u_acc4._0999_ sg13g2_xor2_1 ;
- u_acc4._1000_ sg13g2_xor2_1 ;
- u_acc4._1003_ sg13g2_a22oi_1 ;
- u_acc4._1004_ sg13g2_inv_1 ;
- u_acc4._1005_ sg13g2_a22oi_1 ;
- u_acc4._1006_ sg13g2_a22oi_1 ;
- u_acc4._1008_ sg13g2_inv_1 ;
- u_acc4._1009_ sg13g2_a22oi_1 ;
- u_acc4._1010_ sg13g2_and2_1 ;
- u_acc4._1011_ sg13g2_nand2_1 ;
- u_acc4._1012_ sg13g2_o21ai_1 ;
- u_acc4._1013_ sg13g2_xor2_1 ;
- u_acc4._1015_ sg13g2_a22oi_1 ;
- u_acc4._1016_ sg13g2_inv_1 ;
- u_acc4._1017_ sg13g2_inv_1 ;
- u_acc4._1018_ sg13g2_inv_1 ;
- u_acc4._1019_ sg13g2_a22oi_1 ;
- u_acc4._1020_ sg13g2_a22oi_1 ;
- u_acc4._1021_ sg13g2_inv_1 ;
- u_acc4._1022_ sg13g2_and2_1 ;
- u_acc4._1023_ sg13g2_nor2_1 ;
- u_acc4._1024_ sg13g2_a21oi_1 ;
- u_acc4._1025_ sg13g2_o21ai_1 ;
- u_acc4._1026_ sg13g2_nand2_1 ;
- u_acc4._1027_ sg13g2_xnor2_1 ;
- u_acc4._1028_ sg13g2_a22oi_1 ;
- u_acc4._1029_ sg13g2_inv_1 ;
- u_acc4._1030_ sg13g2_a22oi_1 ;
- u_acc4._1031_ sg13g2_a22oi_1 ;
- u_acc4._1032_ sg13g2_nand2_1 ;
- u_acc4._1033_ sg13g2_nand2_1 ;
- u_acc4._1034_ sg13g2_o21ai_1 ;
- u_acc4._1035_ sg13g2_a21oi_1 ;
- u_acc4._1036_ sg13g2_nor2_1 ;
- u_acc4._1037_ sg13g2_xor2_1 ;
- u_acc4._1038_ sg13g2_nor2b_1 ;
- u_acc4._1039_ sg13g2_a21o_1 ;
- u_acc4._1040_ sg13g2_a22oi_1 ;
- u_acc4._1041_ sg13g2_a22oi_1 ;
- u_acc4._1042_ sg13g2_nand2_1 ;
- u_acc4._1043_ sg13g2_o21ai_1 ;
- u_acc4._1046_ sg13g2_inv_1 ;
- u_acc4._1047_ sg13g2_and2_1 ;
- u_acc4._1048_ sg13g2_nand2_1 ;
- u_acc4._1049_ sg13g2_o21ai_1 ;
- u_acc4._1050_ sg13g2_xor2_1 ;
- u_acc4._1051_ sg13g2_a22oi_1 ;
- u_acc4._1052_ sg13g2_inv_1 ;
- u_acc4._1053_ sg13g2_a22oi_1 ;
- u_acc4._1054_ sg13g2_inv_1 ;
- u_acc4._1055_ sg13g2_a22oi_1 ;
- u_acc4._1056_ sg13g2_and2_1 ;
- u_acc4._1057_ sg13g2_nor2_1 ;
- u_acc4._1058_ sg13g2_a21oi_1 ;
- u_acc4._1059_ sg13g2_o21ai_1 ;
- u_acc4._1060_ sg13g2_nand2_1 ;
- u_acc4._1061_ sg13g2_xnor2_1 ;
- u_acc4._1062_ sg13g2_a22oi_1 ;
- u_acc4._1063_ sg13g2_inv_1 ;
- u_acc4._1064_ sg13g2_a22oi_1 ;
- u_acc4._1065_ sg13g2_inv_1 ;
- u_acc4._1066_ sg13g2_a22oi_1 ;
- u_acc4._1067_ sg13g2_and2_1 ;
- u_acc4._1068_ sg13g2_nor2_1 ;
- u_acc4._1069_ sg13g2_a21oi_1 ;
- u_acc4._1070_ sg13g2_a21oi_1 ;
- u_acc4._1071_ sg13g2_nor2_1 ;
- u_acc4._1072_ sg13g2_xnor2_1 ;
- u_acc4._1073_ sg13g2_a22oi_1 ;
- u_acc4._1074_ sg13g2_inv_1 ;
- u_acc4._1075_ sg13g2_a22oi_1 ;
- u_acc4._1076_ sg13g2_a22oi_1 ;
- u_acc4._1077_ sg13g2_nand2_1 ;
- u_acc4._1078_ sg13g2_nand2_1 ;
- u_acc4._1079_ sg13g2_o21ai_1 ;
- u_acc4._1080_ sg13g2_inv_1 ;
- u_acc4._1081_ sg13g2_a22oi_1 ;
- u_acc4._1082_ sg13g2_xnor2_1 ;
- u_acc4._1083_ sg13g2_a22oi_1 ;
- u_acc4._1084_ sg13g2_inv_1 ;
- u_acc4._1085_ sg13g2_a22oi_1 ;
- u_acc4._1086_ sg13g2_nor2b_1 ;
- u_acc4._1087_ sg13g2_inv_1 ;
- u_acc4._1088_ sg13g2_a22oi_1 ;
- u_acc4._1089_ sg13g2_and2_1 ;
- u_acc4._1090_ sg13g2_nor2_1 ;
- u_acc4._1091_ sg13g2_a21oi_1 ;
- u_acc4._1092_ sg13g2_nand2b_1 ;
- u_acc4._1093_ sg13g2_and2_1 ;
- u_acc4._1094_ sg13g2_xnor2_1 ;
- u_acc4._1095_ sg13g2_a22oi_1 ;
- u_acc4._1096_ sg13g2_inv_1 ;
- u_acc4._1097_ sg13g2_a22oi_1 ;
- u_acc4._1098_ sg13g2_inv_2 ;
- u_acc4._1099_ sg13g2_inv_2 ;
- u_acc4._1100_ sg13g2_a22oi_1 ;
- u_acc4._1101_ sg13g2_nand2_1 ;
- u_acc4._1102_ sg13g2_xor2_1 ;
- u_acc4._1103_ sg13g2_a21oi_1 ;
- u_acc4._1104_ sg13g2_or2_1 ;
- u_acc4._1105_ sg13g2_xor2_1 ;
- u_acc4._1106_ sg13g2_a22oi_1 ;
- u_acc4._1107_ sg13g2_inv_1 ;
- u_acc4._1108_ sg13g2_a22oi_1 ;
- u_acc4._1109_ sg13g2_and2_1 ;
- u_acc4._1110_ sg13g2_a21oi_1 ;
- u_acc4._1111_ sg13g2_inv_1 ;
- u_acc4._1112_ sg13g2_a22oi_1 ;
- u_acc4._1113_ sg13g2_and2_1 ;
- u_acc4._1114_ sg13g2_nand2_1 ;
- u_acc4._1115_ sg13g2_o21ai_1 ;
END COMPONENTS
END DESIGN
