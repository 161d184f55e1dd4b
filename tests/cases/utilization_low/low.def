VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utilization_low ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 28998 44820 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 497 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 43470 FS DO 497 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_data fakeram_256x64 + FIRM ( 2000 1104 ) N ;
    - u_near INVx1_ASAP7_75t_R + PLACED ( 19500 10000 ) N ;
END COMPONENTS
END DESIGN
