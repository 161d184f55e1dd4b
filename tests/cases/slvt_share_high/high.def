VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_share_high ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12000 3000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 180 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_rvt INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_slvt_0 INVx1_ASAP7_75t_SL + PLACED ( 2080 1080 ) N ;
    - u_slvt_1 NAND2x1_ASAP7_75t_SL + PLACED ( 3080 1080 ) N ;
    - u_slvt_2 BUFx2_ASAP7_75t_SL + PLACED ( 4080 1350 ) FS ;
    - u_tap TAPCELL_ASAP7_75t_R + PLACED ( 5080 1350 ) FS ;
END COMPONENTS
END DESIGN
