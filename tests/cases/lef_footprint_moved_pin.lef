# Small abstract of dgr with reg_ack one M5 track east
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO dgr
  FOREIGN dgr 0 0 ;
  CLASS BLOCK ;
  SIZE 10.8 BY 10.8 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.28 0 5.304 0.084 ;
    END
  END clk
  PIN reg_ack
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.616 0 5.64 0.084 ;
    END
  END reg_ack
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 2.48 1.071 4.08 9.729 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT 6.08 1.071 7.68 9.729 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0 0 10.8 10.8 ;
    LAYER M2 ;
      RECT 0 0 10.8 10.8 ;
  END
END dgr

END LIBRARY
