VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO ingress_pipe
  FOREIGN ingress_pipe 0 0 ;
  CLASS BLOCK ;
  SIZE 14.4 BY 32.4 ;
  PIN arb_demand[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.188 32.208 7.212 32.4 ;
    END
  END arb_demand[0]
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 16.188 0.192 16.212 ;
    END
  END core_clk
  PIN in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.388 0 2.412 0.192 ;
    END
  END in_data[0]
  PIN in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.436 0 2.46 0.192 ;
    END
  END in_data[1]
  PIN out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.388 32.208 2.412 32.4 ;
    END
  END out_data[0]
  PIN out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.436 32.208 2.46 32.4 ;
    END
  END out_data[1]
  PIN out_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.484 32.208 2.508 32.4 ;
    END
  END out_ready
  PIN pfc_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.188 0 7.212 0.192 ;
    END
  END pfc_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 16.236 0.192 16.26 ;
    END
  END rst_n
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 16.284 0.192 16.308 ;
    END
  END scan_in[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT  3.372 0.531 3.492 31.869 ;
        RECT  8.772 0.531 8.892 31.869 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT  3.564 0.531 3.684 31.869 ;
        RECT  8.964 0.531 9.084 31.869 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 14.4 32.4 ;
    LAYER M4 ;
     RECT  0.3 0.3 14.1 32.1 ;
  END
END ingress_pipe

END LIBRARY
