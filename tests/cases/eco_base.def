VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rob_bank ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 40000 8640 ) ;
COMPONENTS 10 ;
    - u_logic_0 NAND2xp33_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_logic_1 NAND2xp33_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - u_logic_2 NAND2xp33_ASAP7_75t_R + PLACED ( 4320 2160 ) N ;
    - u_logic_3 NAND2xp33_ASAP7_75t_R + PLACED ( 6480 3240 ) N ;
    - u_logic_4 NAND2xp33_ASAP7_75t_R + PLACED ( 8640 0 ) N ;
    - u_logic_5 NAND2xp33_ASAP7_75t_R + PLACED ( 10800 1080 ) N ;
    - u_logic_6 NAND2xp33_ASAP7_75t_R + PLACED ( 12960 2160 ) N ;
    - u_logic_7 NAND2xp33_ASAP7_75t_R + PLACED ( 15120 3240 ) N ;
    - u_logic_8 NAND2xp33_ASAP7_75t_R + PLACED ( 17280 0 ) N ;
    - u_logic_9 NAND2xp33_ASAP7_75t_R + PLACED ( 19440 1080 ) N ;
END COMPONENTS
END DESIGN
