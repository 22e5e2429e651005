VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO gavelo_bin
  FOREIGN gavelo_bin 0 0 ;
  CLASS BLOCK ;
  SIZE 201.6 BY 100.8 ;
  PIN pix_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 50.30 0.00 50.50 0.72 ;
    END
  END pix_clk
  PIN px_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 59.90 0.00 60.10 0.72 ;
    END
  END px_valid
  PIN px_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 69.50 0.00 69.70 0.72 ;
    END
  END px_data[0]
  PIN px_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 79.10 0.00 79.30 0.72 ;
    END
  END px_data[1]
  PIN px_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 88.70 0.00 88.90 0.72 ;
    END
  END px_ready
  PIN m_axis_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 100.70 100.08 100.90 100.80 ;
    END
  END m_axis_tvalid
  PIN m_axis_tready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 110.30 100.08 110.50 100.80 ;
    END
  END m_axis_tready
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 50.30 0.72 50.50 ;
    END
  END test_mode
  PIN irq
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 60.80 0.72 61.00 ;
    END
  END irq
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT 40.00 87.56 50.00 100.80 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 40.00 0.00 50.00 13.24 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 140.00 87.56 150.00 100.80 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 140.00 0.00 150.00 13.24 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT 60.00 74.56 70.00 100.80 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 60.00 0.00 70.00 26.24 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 160.00 74.56 170.00 100.80 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 190.00 0.00 200.00 26.24 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT 0 0 201.6 100.8 ;
    LAYER Metal2 ;
     RECT 0 0 201.6 100.8 ;
    LAYER Metal3 ;
     RECT 0 0 201.6 100.8 ;
    LAYER Metal4 ;
     RECT 0 0 201.6 100.8 ;
    LAYER Metal5 ;
     RECT 0 0 201.6 100.8 ;
    LAYER TopMetal1 ;
     RECT 0 0 201.6 100.8 ;
    LAYER TopMetal2 ;
     RECT 0 0 201.6 100.8 ;
  END
END gavelo_bin
END LIBRARY
