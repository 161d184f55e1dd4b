VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN high ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 57726 52650 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1029 BY 1 STEP 54 0 ;
ROW ROW_186 asap7sc7p5t 1080 51300 FS DO 1029 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - u_data_0 fakeram_256x64 + FIRM ( 2080 2080 ) N ;
    - u_data_1 fakeram_256x64 + FIRM ( 22080 2080 ) N ;
    - u_check fakeram7_256x32 + FIRM ( 42080 2080 ) N ;
    - u_tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 52940 1080 ) N ;
    - u_inv_0 INVx1_ASAP7_75t_R + PLACED ( 53480 1080 ) N ;
    - u_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 54020 1080 ) N ;
    - u_fill_0 FILLER_ASAP7_75t_R + PLACED ( 54560 1080 ) N ;
END COMPONENTS
END DESIGN
