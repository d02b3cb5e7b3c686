VERSION 5.8 ;
MACRO ecmp_classifier
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 648 BY 324 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 161.988 0.084 162.012 ;
    END
  END clk_core
  PIN key0_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  20 172.644 20.084 172.668 ;
    END
  END key0_valid
END ecmp_classifier
END LIBRARY
