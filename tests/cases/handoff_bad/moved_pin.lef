VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO etsch_niu
  FOREIGN etsch_niu 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1.000 0.000 1.024 0.084 ;
    END
  END clk_core
  PIN noc_rsp_tag[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 19.916 2.000 20.000 2.024 ;
    END
  END noc_rsp_tag[0]
  PIN noc_rsp_tag[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 19.916 3.000 20.000 3.024 ;
    END
  END noc_rsp_tag[1]
  PIN noc_rsp_tag[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 19.916 4.000 20.000 4.024 ;
    END
  END noc_rsp_tag[2]
  PIN noc_rsp_tag[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 19.916 5.000 20.000 5.024 ;
    END
  END noc_rsp_tag[3]
  PIN pa_rdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.000 9.916 5.024 10.000 ;
    END
  END pa_rdata[0]
  PIN pa_rdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 19.916 8.000 20.000 8.024 ;
    END
  END pa_rdata[1]
  PIN ring_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 5.000 0.084 5.024 ;
    END
  END ring_out_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 8.000 1.000 9.500 9.000 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT 12.000 1.000 13.500 9.000 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 20.000 10.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 20.000 10.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 20.000 10.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 20.000 10.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 20.000 10.000 ;
    LAYER M6 ;
      RECT 0.000 0.000 20.000 10.000 ;
    LAYER M7 ;
      RECT 0.000 0.000 20.000 10.000 ;
    LAYER M8 ;
      RECT 0.000 0.000 20.000 10.000 ;
  END
END etsch_niu
END LIBRARY
