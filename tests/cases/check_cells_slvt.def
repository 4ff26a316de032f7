VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rob_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2214 756 ) ;
ROW ROW_0 asap7sc7p5t 108 108 N DO 37 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 108 378 FS DO 37 BY 1 STEP 54 0 ;
COMPONENTS 13 ;
    - TAP_TAPCELL_ROW_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 108 108 ) N ;
    - TAP_TAPCELL_ROW_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 108 378 ) FS ;
    - _101_ INVx1_ASAP7_75t_SL + PLACED ( 216 108 ) N ;
    - _102_ INVx1_ASAP7_75t_SL + PLACED ( 378 108 ) N ;
    - _103_ INVx1_ASAP7_75t_SL + PLACED ( 540 108 ) N ;
    - _104_ INVx1_ASAP7_75t_SL + PLACED ( 702 108 ) N ;
    - _105_ INVx1_ASAP7_75t_R + PLACED ( 864 108 ) N ;
    - _106_ INVx1_ASAP7_75t_R + PLACED ( 1026 108 ) N ;
    - _107_ NAND2x1_ASAP7_75t_L + PLACED ( 1188 108 ) N ;
    - _108_ NAND2x1_ASAP7_75t_L + PLACED ( 216 378 ) FS ;
    - _109_ NAND2x1_ASAP7_75t_L + PLACED ( 540 378 ) FS ;
    - hold17 BUFx2_ASAP7_75t_R + PLACED ( 864 378 ) FS ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 1134 378 ) FS ;
END COMPONENTS
END DESIGN
