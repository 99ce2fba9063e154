VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO ingress_pipe
  FOREIGN ingress_pipe 0 0 ;
  CLASS BLOCK ;
  SIZE 14.4 BY 31.104 ;
  PIN arb_demand[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.188 30.912 7.212 31.104 ;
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
        RECT  2.388 30.912 2.412 31.104 ;
    END
  END out_data[0]
  PIN out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.988 30.912 4.012 31.104 ;
    END
  END out_data[1]
  PIN out_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.588 30.912 5.612 31.104 ;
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
        RECT  0 16.236 0.192 ;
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
        RECT  3.372 0.531 3.492 30.573 ;
        RECT  8.772 0.531 8.892 30.573 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT  3.564 0.531 3.684 30.573 ;
        RECT  8.964 0.531 9.084 30.573 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 14.4 31.104 ;
    LAYER M4 ;
     RECT  0.3 0.3 14.1 30.804 ;
  END
END ingress_pipe

END LIBRARY
