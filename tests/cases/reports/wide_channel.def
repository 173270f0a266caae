VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wide_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 30000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 27000 N DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_slice0 fakeram7_128x64 + FIXED ( 2000 2000 ) N ;
    - u_slice1 fakeram7_128x64 + FIXED ( 38720 2000 ) N ;
END COMPONENTS
END DESIGN
