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
      LAYER M5 ;
        RECT 6.720 0.000 6.744 0.240 ;
    END
  END CODE[0]
  PIN CODE[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 7.680 0.000 7.704 0.240 ;
    END
  END CODE[1]
  PIN CODE[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 8.640 0.000 8.664 0.240 ;
    END
  END CODE[2]
  PIN CODE[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.600 0.000 9.624 0.240 ;
    END
  END CODE[3]
  PIN CODE[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.560 0.000 10.584 0.240 ;
    END
  END CODE[4]
  PIN CODE[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 11.520 0.000 11.544 0.240 ;
    END
  END CODE[5]
  PIN CODE[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 12.480 0.000 12.504 0.240 ;
    END
  END CODE[6]
  PIN CODE[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 13.440 0.000 13.464 0.240 ;
    END
  END CODE[7]
  PIN DONE
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 14.400 0.000 14.424 0.240 ;
    END
  END DONE
  PIN CLK
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 15.360 0.000 15.384 0.240 ;
    END
  END CLK
  PIN EN
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 16.320 0.000 16.344 0.240 ;
    END
  END EN
  PIN SEL
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 17.280 0.000 17.304 0.240 ;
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
      RECT 0.000 0.000 24.000 30.000 ;
    LAYER M5 ;
      RECT 0.000 0.336 24.000 30.000 ;
      RECT 0.000 0.000 6.636 0.336 ;
      RECT 6.828 0.000 7.596 0.336 ;
      RECT 7.788 0.000 8.556 0.336 ;
      RECT 8.748 0.000 9.516 0.336 ;
      RECT 9.708 0.000 10.476 0.336 ;
      RECT 10.668 0.000 11.436 0.336 ;
      RECT 11.628 0.000 12.396 0.336 ;
      RECT 12.588 0.000 13.356 0.336 ;
      RECT 13.548 0.000 14.316 0.336 ;
      RECT 14.508 0.000 15.276 0.336 ;
      RECT 15.468 0.000 16.236 0.336 ;
      RECT 16.428 0.000 17.196 0.336 ;
      RECT 17.388 0.000 24.000 0.336 ;
  END
END wge_sensor

END LIBRARY
