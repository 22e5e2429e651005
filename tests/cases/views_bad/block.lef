# Written by make_case.py
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO gavelo_bin
  CLASS BLOCK ;
  SIZE 100 BY 50 ;
  PIN pix_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 10.00 0 10.20 0.72 ;
    END
  END pix_clk
  PIN px_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 20.00 0 20.20 0.72 ;
    END
  END px_valid
  PIN px_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 30.00 0 30.20 0.72 ;
    END
  END px_data[0]
  PIN px_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 40.00 0 40.20 0.72 ;
    END
  END px_data[1]
  PIN px_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 50.00 0 50.20 0.72 ;
    END
  END px_ready
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 60.00 0 60.20 0.72 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 70.00 0 70.20 0.72 ;
    END
  END scan_out[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT 10 40 20 48 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT 10 30 20 38 ;
    END
  END VSS
  OBS
    LAYER Metal2 ;
     RECT 0 0 100 50 ;
  END
END gavelo_bin
END LIBRARY
