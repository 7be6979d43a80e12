# A small abstract of pimc with one pin of each kind that mutate.py damages, for the LEF check's own test.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO pimc
  FOREIGN pimc 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 200 ;
  PIN ul_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 93.408 0.2 93.432 ;
    END
  END ul_in[5]
  PIN ul_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  19.8 93.408 20 93.432 ;
    END
  END ul_out[5]
  PIN bas_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.016 199.8 5.04 200 ;
    END
  END bas_valid
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.744 0 9.768 0.2 ;
    END
  END clk
  PIN ahb_hsel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.04 0 11.064 0.2 ;
    END
  END ahb_hsel
  PIN ahb_hresp
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.048 0 12.072 0.2 ;
    END
  END ahb_hresp
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.056 0 13.08 0.2 ;
    END
  END scan_out[3]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  4 0.531 4.544 199.469 ;
        RECT  14 0.531 14.544 199.469 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT  9 0.531 9.544 199.469 ;
        RECT  19 0.531 19.544 199.469 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0.3 0.3 19.7 199.7 ;
    LAYER M2 ;
     RECT  0.3 0.3 19.7 199.7 ;
    LAYER M3 ;
     RECT  0.3 0.3 19.7 199.7 ;
    LAYER M4 ;
     RECT  0.3 0.3 19.7 199.7 ;
    LAYER M5 ;
     RECT  0.3 0.3 19.7 199.7 ;
    LAYER M6 ;
     RECT  0.3 0.3 19.7 199.7 ;
    LAYER M7 ;
     RECT  0.3 0.3 19.7 199.7 ;
  END
END pimc

END LIBRARY
