# Bad input for check_macro_depth: the abstract of a withdrawn 256-word memory.
VERSION 5.7 ;
BUSBITCHARS "[]" ;
MACRO fakeram_256x64
  FOREIGN fakeram_256x64 0 0 ;
  SYMMETRY X Y R90 ;
  SIZE 20.900 BY 36.000 ;
  CLASS BLOCK ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 0.024 0.024 0.048 ;
    END
  END clk
END fakeram_256x64
END LIBRARY
