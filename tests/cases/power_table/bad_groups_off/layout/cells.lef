VERSION 5.8 ;

MACRO INVx1
  CLASS CORE ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
  END VSS
END INVx1

MACRO BUFx2
  CLASS CORE ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END BUFx2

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

MACRO FILLER
  CLASS CORE SPACER ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
  END VSS
END FILLER

MACRO ram
  CLASS BLOCK ;
  PIN clk
    DIRECTION INPUT ;
  END clk
  PIN d[0]
    DIRECTION INPUT ;
  END d[0]
  PIN d[1]
    DIRECTION INPUT ;
  END d[1]
  PIN q[0]
    DIRECTION OUTPUT ;
  END q[0]
END ram

END LIBRARY
