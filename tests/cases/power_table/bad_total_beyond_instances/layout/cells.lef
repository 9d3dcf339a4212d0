VERSION 5.8 ;

MACRO INVx1
  CLASS CORE ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END INVx1

MACRO DFFx1
  CLASS CORE ;
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN D
    DIRECTION INPUT ;
  END D
  PIN QN
    DIRECTION OUTPUT ;
  END QN
END DFFx1

MACRO part
  CLASS BLOCK ;
  PIN clk
    DIRECTION INPUT ;
  END clk
  PIN data_in
    DIRECTION INPUT ;
  END data_in
  PIN data_out
    DIRECTION OUTPUT ;
  END data_out
END part

END LIBRARY
