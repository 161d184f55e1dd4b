VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN floorplan_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 62160 52380 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 51030 FS DO 1111 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_check fakeram7_256x32 + FIRM ( 20000 5000 ) W ;
    - u_data fakeram_256x64 + FIRM ( 2000 5000 ) N ;
    - u_near INVx1_ASAP7_75t_R + PLACED ( 19500 10000 ) N ;
END COMPONENTS
PINS 3 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 30000 0 ) N ;
    - noc_rsp_valid + NET noc_rsp_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 48 12 )
        + PLACED ( 0 20000 ) N ;
    - pa_rvalid + NET pa_rvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M9 ( -12 0 ) ( 12 48 )
        + PLACED ( 10000 52380 ) N ;
END PINS
NETS 1 ;
    - noc_rsp_valid ( PIN noc_rsp_valid ) ( u_near A )
      + ROUTED M8 ( 0 20000 ) ( 19500 * ) ;
END NETS
END DESIGN
