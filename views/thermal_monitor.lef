VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS
MACRO thermal_monitor
  CLASS BLOCK ;
  FOREIGN thermal_monitor 0 0 ;
  ORIGIN 0 0 ;
  SIZE 24.000 BY 30.000 ;
  SYMMETRY X Y ;
  PIN temperature[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.608 29.616 10.632 30.000 ;
    END
  END temperature[9]
  PIN temperature[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.800 29.616 10.824 30.000 ;
    END
  END temperature[8]
  PIN temperature[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.992 29.616 11.016 30.000 ;
    END
  END temperature[7]
  PIN temperature[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 11.184 29.616 11.208 30.000 ;
    END
  END temperature[6]
  PIN temperature[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 11.376 29.616 11.400 30.000 ;
    END
  END temperature[5]
  PIN temperature[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 11.568 29.616 11.592 30.000 ;
    END
  END temperature[4]
  PIN temperature[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 11.760 29.616 11.784 30.000 ;
    END
  END temperature[3]
  PIN temperature[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 11.952 29.616 11.976 30.000 ;
    END
  END temperature[2]
  PIN temperature[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 12.144 29.616 12.168 30.000 ;
    END
  END temperature[1]
  PIN temperature[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 12.336 29.616 12.360 30.000 ;
    END
  END temperature[0]
  PIN ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 12.528 29.616 12.552 30.000 ;
    END
  END ready
  PIN start
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 12.720 29.616 12.744 30.000 ;
    END
  END start
  PIN enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 12.912 29.616 12.936 30.000 ;
    END
  END enable
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 13.104 29.616 13.128 30.000 ;
    END
  END clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 1.728 0.000 2.272 30.000 ;
        RECT 7.744 0.000 8.288 30.000 ;
        RECT 13.760 0.000 14.304 30.000 ;
        RECT 19.776 0.000 20.320 30.000 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT 4.736 0.000 5.280 30.000 ;
        RECT 10.752 0.000 11.296 30.000 ;
        RECT 16.768 0.000 17.312 30.000 ;
        RECT 22.784 0.000 23.328 30.000 ;
    END
  END VSS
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
      RECT 0.000 0.000 24.000 29.500 ;
    LAYER M6 ;
      RECT 0.000 0.000 24.000 30.000 ;
  END
END thermal_monitor

END LIBRARY
