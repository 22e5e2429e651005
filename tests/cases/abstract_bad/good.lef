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
        RECT  1081.34 0 1081.54 0.72 ;
    END
  END px_ready
  PIN m_axis_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 6.101000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 27.634500 LAYER Metal2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  1360.7 1375.2 1360.9 1375.92 ;
    END
  END m_axis_tvalid
  PIN m_axis_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 6.302000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 28.539000 LAYER Metal2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  1447.1 1375.2 1447.3 1375.92 ;
    END
  END m_axis_tdata[0]
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.002900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 16.524900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 34.793000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.531000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 74.538000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 156.928500 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 195.672662 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 885.403985 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal3 ;
        RECT  0 762.2 0.72 762.4 ;
    END
  END scan_in[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  225.24 1362.68 235.24 1375.92 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  647.48 1362.68 657.48 1375.92 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1075.64 1362.68 1085.64 1375.92 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1503.8 1362.68 1513.8 1375.92 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1931.96 1362.68 1941.96 1375.92 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  225.24 0 235.24 13.24 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  647.48 0 657.48 13.24 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1075.64 0 1085.64 13.24 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1503.8 0 1513.8 13.24 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1931.96 0 1941.96 13.24 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT  245.24 1349.68 255.24 1375.92 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  667.48 1349.68 677.48 1375.92 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1095.64 1349.68 1105.64 1375.92 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1523.8 1349.68 1533.8 1375.92 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1951.96 1349.68 1961.96 1375.92 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  245.24 0 255.24 26.24 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  667.48 0 677.48 26.24 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1095.64 0 1105.64 26.24 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1523.8 0 1533.8 26.24 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1951.96 0 1961.96 26.24 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 2201.28 1375.92 ;
    LAYER Metal2 ;
     RECT  0 0 2201.28 1375.92 ;
    LAYER Metal3 ;
     RECT  0 0 2201.28 1375.92 ;
    LAYER Metal4 ;
     RECT  0 0 2201.28 1375.92 ;
    LAYER Metal5 ;
     RECT  0 0 2201.28 1375.92 ;
    LAYER TopMetal1 ;
     RECT  0 0 2201.28 1375.92 ;
    LAYER TopMetal2 ;
     RECT  0 0 2201.28 1375.92 ;
  END
END gavelo_bin
END LIBRARY
