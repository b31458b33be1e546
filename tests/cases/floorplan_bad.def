# Bad input for the floorplan check, which must exit 1 on it: an SRAM turned R180 with no halo
# and a row beneath it, a primitive pin on the south edge, and scan chain 0 ending on no port.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN jeannette_bin ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 45000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_group0.u_list0.u_macro fakeram_256x64 + FIXED ( 1080 1080 ) S ;
    - flop_a SDFHx1_ASAP7_75t_R + PLACED ( 30000 1080 ) N ;
    - flop_b SDFHx1_ASAP7_75t_R + PLACED ( 32000 1080 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 3000 42 ) N ;
    - prim_valid + NET prim_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20000 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 25000 42 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( flop_a CLK ) ( flop_b CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) + USE SIGNAL ;
    - hop ( flop_a QN ) ( flop_b SI ) + USE SIGNAL ;
END NETS
END DESIGN
