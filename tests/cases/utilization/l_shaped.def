VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN l_shaped ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 0 ) ( 100000 100000 ) ( 50000 100000 ) ( 50000 50000 ) ( 0 50000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
- left_ram fakeregfile_128x64 + FIXED ( 10000 40000 ) N ;
- right_ram fakeregfile_128x64 + FIXED ( 38400 40000 ) N ;
- fast_inverter INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- plain_buffer BUFx2_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
END COMPONENTS
END DESIGN
