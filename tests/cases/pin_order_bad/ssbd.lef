VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO ssbd
  FOREIGN ssbd 0 0 ;
  CLASS BLOCK ;
  SIZE 21.6 BY 10.8 ;
  PIN cand_credit
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.024 10.716 9.048 10.8 ;
    END
  END cand_credit
  PIN fe_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.004 0.068 2.028 ;
    END
  END fe_clk
  PIN res_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  21.532 5.364 21.6 5.388 ;
    END
  END res_valid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.032 0 10.056 0.084 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  11.984 0 12.016 0.084 ;
    END
  END scan_in[0]
  PIN smp_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 4 0.068 4.032 ;
    END
  END smp_data[0]
  PIN smp_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 4.128 0.068 4.16 ;
    END
  END smp_data[1]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT  5.2 1.4 6.8 9.4 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  14.8 1.4 16.4 9.4 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 21.6 10.8 ;
  END
END ssbd

END LIBRARY
