# The abstract of quartzite_puc with one pin kept and the M5 obstruction
# ending 1.111 um short of the north edge. scripts/check_abstract.py must fail on it.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO quartzite_puc
  FOREIGN quartzite_puc 0 0 ;
  CLASS BLOCK ;
  SIZE 235.656 BY 118.8 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  117.824 0 117.856 0.12 ;
    END
  END clk
  OBS
    LAYER LVTN ;
     RECT  0 0 235.656 118.8 ;
    LAYER LVTP ;
     RECT  0 0 235.656 118.8 ;
    LAYER RVTN ;
     RECT  0 0 235.656 118.8 ;
    LAYER RVTP ;
     RECT  0 0 235.656 118.8 ;
    LAYER SLVTN ;
     RECT  0 0 235.656 118.8 ;
    LAYER SLVTP ;
     RECT  0 0 235.656 118.8 ;
    LAYER M1 ;
     RECT  0 0 235.656 118.8 ;
    LAYER M2 ;
     RECT  0 0 235.656 118.8 ;
    LAYER M3 ;
     RECT  0 0 235.656 118.8 ;
    LAYER M4 ;
     RECT  0 0 235.656 118.8 ;
    LAYER M5 ;
     RECT  0 0 235.656 117.689 ;
    LAYER M6 ;
     RECT  0 0 235.656 118.8 ;
    LAYER M7 ;
     RECT  0 0 235.656 118.8 ;
    LAYER M8 ;
     RECT  0 0 235.656 118.8 ;
    LAYER M9 ;
     RECT  0 0 235.656 118.8 ;
  END
END quartzite_puc
END LIBRARY
