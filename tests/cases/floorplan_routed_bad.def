VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rob_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40176 70200 ) ;
ROW ROW_0 asap7sc7p5t 1296 2160 N DO 696 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1296 65610 FS DO 696 BY 1 STEP 54 0 ;
TRACKS Y 80 DO 365 STEP 192 LAYER M6 ;
TRACKS Y 144 DO 365 STEP 192 LAYER M6 ;
COMPONENTS 4 ;
    - u_expected.u_macro fakeregfile_128x64 + FIRM ( 1296 8640 ) N ;
    - u_slot.u_macro fakeregfile_128x64 + FIRM ( 30240 8640 ) N ;
    - flop_a SDFHx1_ASAP7_75t_R + PLACED ( 15000 5000 ) N ;
    - flop_b SDFHx1_ASAP7_75t_R + PLACED ( 16000 5000 ) N ;
END COMPONENTS
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 20000 0 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 21000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 22000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 23000 0 ) N ;
    - fp_valid + NET fp_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 40176 35000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M6 ( -18792 -16 ) ( 18792 16 ) + FIXED ( 20088 5456 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER M6 ( -18792 -16 ) ( 18792 16 ) + FIXED ( 20088 5520 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M6 32 + SHAPE STRIPE ( 1296 5456 ) ( 38880 5456 ) ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED M6 32 + SHAPE STRIPE ( 1296 5520 ) ( 38880 5520 ) ;
END SPECIALNETS
NETS 5 ;
    - clk ( PIN clk ) ( flop_a CLK ) ;
    - ring_clk ( PIN ring_clk ) ( flop_b CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) ;
    - chain_ab ( flop_a QN ) ( flop_b SI )
      + ROUTED M5 ( 15500 5200 ) ( * 6160 ) VIA56
      NEW M6 ( 15500 6160 ) ( 16400 * )
      NEW M5 ( 16400 6160 ) ( * 5200 ) ;
    - chain_end ( flop_b QN ) ( PIN scan_out[0] ) ;
END NETS
END DESIGN
