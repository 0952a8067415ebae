# ============================================================================
# stack_m8_pin.lef - abstract with one pin on M8
# ============================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO stack_m8_pin
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10.000 BY 10.000 ;
  PIN data_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 0.000 1.000 0.032 1.200 ;
    END
  END data_in
  PIN data_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M8 ;
        RECT 0.000 3.000 0.040 3.200 ;
    END
  END data_out
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 10.000 10.000 ;
  END
END stack_m8_pin

END LIBRARY
