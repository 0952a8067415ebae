# ============================================================================
# stack_via78_port.lef - abstract whose pin places the kit's VIA78
# ============================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO stack_via78_port
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10.000 BY 10.000 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 1.000 0.000 1.032 10.000 ;
      VIA 1.016 5.000 VIA78 ;
    END
  END VDD
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 10.000 10.000 ;
  END
END stack_via78_port

END LIBRARY
