# Written by make_cases.py from good.lef
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO gavelo_bin
  FOREIGN gavelo_bin 0 0 ;
  CLASS BLOCK ;
  SIZE 2201.28 BY 1375.92 ;
  PIN apb_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.002900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 0.480900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 24.377000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.531000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 2.340000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 109.876500 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.226200 LAYER Metal5 ;
    ANTENNAMAXAREACAR 110.445182 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 499.683909 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.638374 LAYER TopVia1 ;
    PORT
      LAYER Metal3 ;
        RECT  0 983.12 0.72 983.32 ;
    END
  END apb_clk
  PIN pix_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.055900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 0.144900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 6.444900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 2.357000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.472500 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 0.828000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 29.178000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 10.966500 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 2.659800 LAYER Metal5 ;
    ANTENNAMAXAREACAR 12.647582 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 56.858270 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.199063 LAYER TopVia1 ;
    PORT
      LAYER Metal2 ;
        RECT  1136.06 0 1136.26 0.72 ;
    END
  END pix_clk
  PIN px_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.055900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 0.161900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 2.496900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 15.161000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.472500 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 0.904500 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 11.412000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 68.584500 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 88.461816 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 402.955175 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal2 ;
        RECT  1073.66 0 1073.86 0.72 ;
    END
  END px_valid
  PIN px_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.055900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 0.263900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 28.198000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.472500 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 1.363500 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 127.071000 LAYER Metal4 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 159.973160 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 722.786387 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal2 ;
        RECT  1206.14 0 1206.34 0.72 ;
    END
  END px_data[3]
  PIN px_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.055900 LAYER Metal2 ;
    ANTENNAPARTIALMETALAREA 0.348900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 48.358000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.472500 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 1.746000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 217.791000 LAYER Metal4 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via2 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal2 ;
