VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO rfc_tsensor
  CLASS BLOCK ;
  FOREIGN rfc_tsensor 0 0 ;
  ORIGIN 0 0 ;
  SIZE 30.000 BY 24.000 ;
  SYMMETRY X Y ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 2.688 23.520 2.712 24.000 ;
    END
  END clk
  PIN en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.224 23.520 4.248 24.000 ;
    END
  END en
  PIN chan[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.760 23.520 5.784 24.000 ;
    END
  END chan[0]
  PIN chan[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 7.296 23.520 7.320 24.000 ;
    END
  END chan[1]
  PIN valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 8.832 23.520 8.856 24.000 ;
    END
  END valid
  PIN code[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.368 23.520 10.392 24.000 ;
    END
  END code[0]
  PIN code[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 11.904 23.520 11.928 24.000 ;
    END
  END code[1]
  PIN code[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 13.440 23.520 13.464 24.000 ;
    END
  END code[2]
  PIN code[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 14.976 23.520 15.000 24.000 ;
    END
  END code[3]
  PIN code[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 16.512 23.520 16.536 24.000 ;
    END
  END code[4]
  PIN code[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 18.048 23.520 18.072 24.000 ;
    END
  END code[5]
  PIN code[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 19.584 23.520 19.608 24.000 ;
    END
  END code[6]
  PIN code[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 21.120 23.520 21.144 24.000 ;
    END
  END code[7]
  PIN code[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 22.656 23.520 22.680 24.000 ;
    END
  END code[8]
  PIN code[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 24.192 23.520 24.216 24.000 ;
    END
  END code[9]
  PIN code[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 25.728 23.520 25.752 24.000 ;
    END
  END code[10]
  PIN code[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 27.264 23.520 27.288 24.000 ;
    END
  END code[11]
  PIN VDD_SNS
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0.500 4.016 29.500 5.040 ;
    END
    PORT
      LAYER M6 ;
        RECT 0.500 12.016 29.500 13.040 ;
    END
  END VDD_SNS
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 0.500 8.016 29.500 9.040 ;
    END
    PORT
      LAYER M6 ;
        RECT 0.500 16.016 29.500 17.040 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 30.000 24.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 30.000 24.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 30.000 24.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 30.000 24.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 30.000 23.472 ;
      RECT 0.000 23.472 2.664 24.000 ;
      RECT 2.736 23.472 4.200 24.000 ;
      RECT 4.272 23.472 5.736 24.000 ;
      RECT 5.808 23.472 7.272 24.000 ;
      RECT 7.344 23.472 8.808 24.000 ;
      RECT 8.880 23.472 10.344 24.000 ;
      RECT 10.416 23.472 11.880 24.000 ;
      RECT 11.952 23.472 13.416 24.000 ;
      RECT 13.488 23.472 14.952 24.000 ;
      RECT 15.024 23.472 16.488 24.000 ;
      RECT 16.560 23.472 18.024 24.000 ;
      RECT 18.096 23.472 19.560 24.000 ;
      RECT 19.632 23.472 21.096 24.000 ;
      RECT 21.168 23.472 22.632 24.000 ;
      RECT 22.704 23.472 24.168 24.000 ;
      RECT 24.240 23.472 25.704 24.000 ;
      RECT 25.776 23.472 27.240 24.000 ;
      RECT 27.312 23.472 30.000 24.000 ;
  END
END rfc_tsensor

END LIBRARY
