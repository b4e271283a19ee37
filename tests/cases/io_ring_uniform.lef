# Pad ring cells with one rail layer each: iovdd on TopMetal2, iovss on Metal3

VERSION 5.7 ;

MACRO sg13g2_Corner
  CLASS PAD SPACER ;
  ORIGIN 0.000 0.000 ;
  SIZE 180.000 BY 180.000 ;
  PIN iovdd
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT 178.000 67.500 180.000 90.000 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 67.500 178.000 90.000 180.000 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 178.000 95.000 180.000 117.500 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 95.000 178.000 117.500 180.000 ;
    END
  END iovdd
  PIN iovss
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER Metal3 ;
        RECT 178.000 7.000 180.000 32.500 ;
    END
    PORT
      LAYER Metal3 ;
        RECT 7.000 178.000 32.500 180.000 ;
    END
    PORT
      LAYER Metal3 ;
        RECT 178.000 34.500 180.000 60.000 ;
    END
    PORT
      LAYER Metal3 ;
        RECT 34.500 178.000 60.000 180.000 ;
    END
    PORT
      LAYER Metal3 ;
        RECT 178.000 126.000 180.000 134.000 ;
    END
    PORT
      LAYER Metal3 ;
        RECT 126.000 178.000 134.000 180.000 ;
    END
  END iovss
END sg13g2_Corner

MACRO sg13g2_IOPadIOVdd
  CLASS PAD POWER ;
  ORIGIN 0.000 0.000 ;
  SIZE 80.000 BY 180.000 ;
  PIN iovdd
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT 5.000 0.000 75.000 3.000 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 0.000 67.500 80.000 90.000 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 0.000 95.000 80.000 117.500 ;
    END
  END iovdd
  PIN iovss
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER Metal3 ;
        RECT 0.000 7.000 80.000 32.500 ;
    END
    PORT
      LAYER Metal3 ;
        RECT 0.000 34.500 80.000 60.000 ;
    END
    PORT
      LAYER Metal3 ;
        RECT 0.000 126.000 80.000 134.000 ;
    END
  END iovss
END sg13g2_IOPadIOVdd

MACRO sg13g2_IOPadIOVss
  CLASS PAD POWER ;
  ORIGIN 0.000 0.000 ;
  SIZE 80.000 BY 180.000 ;
  PIN iovdd
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT 0.000 67.500 80.000 90.000 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 0.000 95.000 80.000 117.500 ;
    END
  END iovdd
  PIN iovss
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT 5.000 0.000 75.000 3.000 ;
    END
    PORT
      LAYER Metal3 ;
        RECT 0.000 7.000 80.000 32.500 ;
    END
    PORT
      LAYER Metal3 ;
        RECT 0.000 34.500 80.000 60.000 ;
    END
    PORT
      LAYER Metal3 ;
        RECT 0.000 126.000 80.000 134.000 ;
    END
  END iovss
END sg13g2_IOPadIOVss

MACRO sg13g2_IOPadIn
  CLASS PAD INPUT ;
  ORIGIN 0.000 0.000 ;
  SIZE 80.000 BY 180.000 ;
  PIN iovdd
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT 0.000 67.500 80.000 90.000 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 0.000 95.000 80.000 117.500 ;
    END
  END iovdd
  PIN iovss
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER Metal3 ;
        RECT 0.000 7.000 80.000 32.500 ;
    END
    PORT
      LAYER Metal3 ;
        RECT 0.000 34.500 80.000 60.000 ;
    END
    PORT
      LAYER Metal3 ;
        RECT 0.000 126.000 80.000 134.000 ;
    END
  END iovss
END sg13g2_IOPadIn

MACRO sg13g2_IOPadOut16mA
  CLASS PAD OUTPUT ;
  ORIGIN 0.000 0.000 ;
  SIZE 80.000 BY 180.000 ;
  PIN iovdd
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT 0.000 67.500 80.000 90.000 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 0.000 95.000 80.000 117.500 ;
    END
  END iovdd
  PIN iovss
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER Metal3 ;
        RECT 0.000 7.000 80.000 32.500 ;
    END
    PORT
      LAYER Metal3 ;
        RECT 0.000 34.500 80.000 60.000 ;
    END
    PORT
      LAYER Metal3 ;
        RECT 0.000 126.000 80.000 134.000 ;
    END
  END iovss
END sg13g2_IOPadOut16mA

END LIBRARY
