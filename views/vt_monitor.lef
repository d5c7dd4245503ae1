VERSION 5.7 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO vt_monitor
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN vt_monitor 0 0 ;
  SIZE 180 BY 60 ;
  # antenna areas are those of one kit input or output stage, since the datasheet gives none
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.18 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 70.43 59 70.69 60 ;
    END
  END clk
  PIN start
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.18 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 67.07 59 67.33 60 ;
    END
  END start
  PIN select[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.18 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 60.35 59 60.61 60 ;
    END
  END select[1]
  PIN select[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.18 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 63.71 59 63.97 60 ;
    END
  END select[0]
  PIN code[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 117.47 59 117.73 60 ;
    END
  END code[11]
  PIN code[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 114.11 59 114.37 60 ;
    END
  END code[10]
  PIN code[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 110.75 59 111.01 60 ;
    END
  END code[9]
  PIN code[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 107.39 59 107.65 60 ;
    END
  END code[8]
  PIN code[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 104.03 59 104.29 60 ;
    END
  END code[7]
  PIN code[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 100.67 59 100.93 60 ;
    END
  END code[6]
  PIN code[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 97.31 59 97.57 60 ;
    END
  END code[5]
  PIN code[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 93.95 59 94.21 60 ;
    END
  END code[4]
  PIN code[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 90.59 59 90.85 60 ;
    END
  END code[3]
  PIN code[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 87.23 59 87.49 60 ;
    END
  END code[2]
  PIN code[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 83.87 59 84.13 60 ;
    END
  END code[1]
  PIN code[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 80.51 59 80.77 60 ;
    END
  END code[0]
  PIN valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 77.15 59 77.41 60 ;
    END
  END valid
  PIN alarm
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 73.79 59 74.05 60 ;
    END
  END alarm
  PIN VDDA
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT 8 8 172 12 ;
    END
  END VDDA
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT 8 48 172 52 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
      RECT 0 0 180 60 ;
    LAYER Metal2 ;
      RECT 0 0 180 58.6 ;
      RECT 0 58.6 59.95 60 ;
      RECT 61.01 58.6 63.31 60 ;
      RECT 64.37 58.6 66.67 60 ;
      RECT 67.73 58.6 70.03 60 ;
      RECT 71.09 58.6 73.39 60 ;
      RECT 74.45 58.6 76.75 60 ;
      RECT 77.81 58.6 80.11 60 ;
      RECT 81.17 58.6 83.47 60 ;
      RECT 84.53 58.6 86.83 60 ;
      RECT 87.89 58.6 90.19 60 ;
      RECT 91.25 58.6 93.55 60 ;
      RECT 94.61 58.6 96.91 60 ;
      RECT 97.97 58.6 100.27 60 ;
      RECT 101.33 58.6 103.63 60 ;
      RECT 104.69 58.6 106.99 60 ;
      RECT 108.05 58.6 110.35 60 ;
      RECT 111.41 58.6 113.71 60 ;
      RECT 114.77 58.6 117.07 60 ;
      RECT 118.13 58.6 180 60 ;
    LAYER Metal3 ;
      RECT 0 0 180 60 ;
    LAYER Metal4 ;
      RECT 0 0 180 60 ;
    LAYER Metal5 ;
      RECT 0 0 180 60 ;
    LAYER TopMetal1 ;
      RECT 0 0 180 60 ;
  END
END vt_monitor

END LIBRARY
