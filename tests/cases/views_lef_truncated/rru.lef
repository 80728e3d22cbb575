# write_abstract_lef of rru from route-2, cut short in the third pin
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO rru
  FOREIGN rru 0 0 ;
  CLASS BLOCK ;
  SIZE 261.684 BY 174.42 ;
  PIN ck_channel[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 173.248 0.256 173.28 ;
    END
  END ck_channel[0]
  PIN ck_channel[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 173.04 0.192 173.064 ;
    END
  END ck_channel[1]
  PIN ck_channel[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 172.864 0.256 172.896 ;
