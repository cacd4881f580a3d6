# Slice abstract with the clock and reset pins only
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO pre_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 125.28 BY 164.16 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 0 80.0 0.24 80.024 ;
    END
  END clk_core
  PIN rst_core_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 81.0 0.24 81.024 ;
    END
  END rst_core_n
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 4.344 10.0 4.632 150.0 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 9.4 10.0 9.688 150.0 ;
    END
  END VSS
END pre_slice

END LIBRARY
