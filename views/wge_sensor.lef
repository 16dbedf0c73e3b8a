# ============================================================================
# wge_sensor.lef    Abstract of the thermal and supply sensor macro
# ============================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO wge_sensor
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN wge_sensor 0 0 ;
  SIZE 24.000 BY 30.000 ;
  SYMMETRY X Y ;
  PIN CODE[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 6.708 0.000 6.756 0.072 ;
    END
  END CODE[0]
  PIN CODE[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 7.668 0.000 7.716 0.072 ;
    END
  END CODE[1]
  PIN CODE[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 8.628 0.000 8.676 0.072 ;
    END
  END CODE[2]
  PIN CODE[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 9.588 0.000 9.636 0.072 ;
    END
  END CODE[3]
  PIN CODE[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 10.548 0.000 10.596 0.072 ;
    END
  END CODE[4]
  PIN CODE[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 11.508 0.000 11.556 0.072 ;
    END
  END CODE[5]
  PIN CODE[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 12.468 0.000 12.516 0.072 ;
    END
  END CODE[6]
  PIN CODE[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 13.428 0.000 13.476 0.072 ;
    END
  END CODE[7]
  PIN DONE
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 14.388 0.000 14.436 0.072 ;
    END
  END DONE
  PIN CLK
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 15.348 0.000 15.396 0.072 ;
    END
  END CLK
  PIN EN
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 16.308 0.000 16.356 0.072 ;
    END
  END EN
  PIN SEL
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 17.268 0.000 17.316 0.072 ;
    END
  END SEL
  PIN VDDA
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 1.000 5.500 23.000 6.500 ;
        RECT 1.000 17.500 23.000 18.500 ;
    END
  END VDDA
  PIN VSSA
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 1.000 11.500 23.000 12.500 ;
        RECT 1.000 23.500 23.000 24.500 ;
    END
  END VSSA
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 24.000 30.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 24.000 30.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 24.000 30.000 ;
    LAYER M4 ;
      RECT 0.000 0.216 24.000 30.000 ;
      RECT 0.000 0.000 6.636 0.216 ;
      RECT 6.828 0.000 7.596 0.216 ;
      RECT 7.788 0.000 8.556 0.216 ;
      RECT 8.748 0.000 9.516 0.216 ;
      RECT 9.708 0.000 10.476 0.216 ;
      RECT 10.668 0.000 11.436 0.216 ;
      RECT 11.628 0.000 12.396 0.216 ;
      RECT 12.588 0.000 13.356 0.216 ;
      RECT 13.548 0.000 14.316 0.216 ;
      RECT 14.508 0.000 15.276 0.216 ;
      RECT 15.468 0.000 16.236 0.216 ;
      RECT 16.428 0.000 17.196 0.216 ;
      RECT 17.388 0.000 24.000 0.216 ;
    LAYER M5 ;
      RECT 0.000 0.216 24.000 30.000 ;
      RECT 0.000 0.000 6.636 0.216 ;
      RECT 6.828 0.000 7.596 0.216 ;
      RECT 7.788 0.000 8.556 0.216 ;
      RECT 8.748 0.000 9.516 0.216 ;
      RECT 9.708 0.000 10.476 0.216 ;
      RECT 10.668 0.000 11.436 0.216 ;
      RECT 11.628 0.000 12.396 0.216 ;
      RECT 12.588 0.000 13.356 0.216 ;
      RECT 13.548 0.000 14.316 0.216 ;
      RECT 14.508 0.000 15.276 0.216 ;
      RECT 15.468 0.000 16.236 0.216 ;
      RECT 16.428 0.000 17.196 0.216 ;
      RECT 17.388 0.000 24.000 0.216 ;
  END
END wge_sensor

END LIBRARY
