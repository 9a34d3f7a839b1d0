VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO campion_mwpm
  FOREIGN campion_mwpm 0 0 ;
  CLASS BLOCK ;
  SIZE 237.6 BY 237.6 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.232 0 107.256 0.24 ;
    END
  END clk
  PIN corr_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.072 0 15.096 0.24 ;
    END
  END corr_data[0]
  PIN ovf_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  118.56 121.728 118.8 121.752 ;
    END
  END ovf_data[0]
  PIN ovf_data[103]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.96 118.56 120.984 118.8 ;
    END
  END ovf_data[103]
  PIN prob_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 30.528 0.24 30.552 ;
    END
  END prob_data[0]
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  221.36 2.151 222.96 117.8 ;
        RECT  113.36 2.151 114.96 235.449 ;
        RECT  5.36 2.151 6.96 235.449 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  223.36 2.151 224.96 117.8 ;
        RECT  115.36 2.151 116.96 235.449 ;
        RECT  7.36 2.151 8.96 235.449 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  0 0 237.6 237.6 ;
    LAYER LVTP ;
     RECT  0 0 237.6 237.6 ;
    LAYER RVTN ;
     RECT  0 0 237.6 237.6 ;
    LAYER RVTP ;
     RECT  0 0 237.6 237.6 ;
    LAYER SLVTN ;
     RECT  0 0 237.6 237.6 ;
    LAYER SLVTP ;
     RECT  0 0 237.6 237.6 ;
    LAYER M1 ;
     RECT  0 0 237.6 237.6 ;
    LAYER M2 ;
     RECT  0 0 237.6 237.6 ;
    LAYER M3 ;
     RECT  0 0 237.6 237.6 ;
    LAYER M4 ;
     RECT  0 0 237.6 237.6 ;
    LAYER M5 ;
     RECT  0 0 237.6 237.6 ;
    LAYER M6 ;
     RECT  0 0 237.6 237.6 ;
    LAYER M7 ;
     RECT  0 0 237.6 237.6 ;
    LAYER M8 ;
     RECT  0 0 237.6 237.6 ;
    LAYER M9 ;
     RECT  0 0 237.6 237.6 ;
    LAYER Pad ;
     RECT  0 0 237.6 237.6 ;
  END
END campion_mwpm
END LIBRARY
