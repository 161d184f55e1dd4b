VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utilization_low ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 62160 52380 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 51030 FS DO 1111 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_data fakeram_256x64 + FIRM ( 2000 5000 ) N ;
    - u_near INVx1_ASAP7_75t_R + PLACED ( 19500 10000 ) N ;
END COMPONENTS
END DESIGN
