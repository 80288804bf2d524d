VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO ordesa_mce
  FOREIGN ordesa_mce 0 0 ;
  CLASS BLOCK ;
  SIZE 100 BY 30 ;
  PIN pose_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  9.9 29 10.1 30 ;
    END
  END pose_in_valid
  PIN pose_in_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  18.06 29 18.26 30 ;
    END
  END pose_in_ready
  PIN pose_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  26.22 29 26.42 30 ;
    END
  END pose_in_data[0]
  PIN pose_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  34.38 29 34.58 30 ;
    END
  END pose_in_data[1]
  PIN pose_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  59.9 0 60.1 1 ;
    END
  END pose_out_valid
  PIN pose_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  68.06 0 68.26 1 ;
    END
  END pose_out_data[0]
  PIN pose_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  76.22 0 76.42 1 ;
    END
  END pose_out_data[1]
  PIN ring_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 12.5 1 12.7 ;
    END
  END ring_in_valid
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 13.34 1 13.54 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 14.18 1 14.38 ;
    END
  END scan_in[1]
  PIN ring_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 15.02 1 15.22 ;
    END
  END ring_clk
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 15.86 1 16.06 ;
    END
  END clk
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 16.7 1 16.9 ;
    END
  END scan_en
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 17.54 1 17.74 ;
    END
  END test_mode
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 18.38 1 18.58 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 19.22 1 19.42 ;
    END
  END scan_out[1]
  PIN ring_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 20.06 1 20.26 ;
    END
  END ring_out_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  20 1 22.2 29 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  40 1 42.2 29 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 98 30 ;
    LAYER Metal2 ;
     RECT  0 0 98 30 ;
    LAYER Metal3 ;
     RECT  0 0 98 30 ;
    LAYER Metal4 ;
     RECT  0 0 98 30 ;
    LAYER Metal5 ;
     RECT  0 0 98 30 ;
  END
END ordesa_mce
END LIBRARY
