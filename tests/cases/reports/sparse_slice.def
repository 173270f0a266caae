VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sparse_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12960 3240 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1080 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1350 ) FS ;
    - tap_2 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1620 ) N ;
    - tap_3 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1890 ) FS ;
    - u_buf_0 BUFx2_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - u_buf_1 BUFx2_ASAP7_75t_SL + PLACED ( 2160 1350 ) FS ;
    - u_buf_2 BUFx2_ASAP7_75t_SL + PLACED ( 2160 1620 ) N ;
    - u_inv_0 INVx1_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
    - u_inv_1 INVx1_ASAP7_75t_L + PLACED ( 3240 1350 ) FS ;
    - fill_0 FILLERxp5_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
END COMPONENTS
END DESIGN
