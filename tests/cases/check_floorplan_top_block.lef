# Block outline and pins for the top floorplan check's bad case, at the partition's first size
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO check_block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN check_block 0 0 ;
  SIZE 1199.52 BY 1134 ;
  PIN low_pin
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0 12.08 0.72 12.28 ;
    END
  END low_pin
  PIN high_pin
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0 332.12 0.72 332.32 ;
    END
  END high_pin
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT 20 0 22.2 1134 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
      RECT 0 0 1199.52 1134 ;
  END
END check_block

END LIBRARY
