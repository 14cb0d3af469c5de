VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rules_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12000 8000 ) ;

ROW ROW_0 asap7sc7p5t 2160 2160 N DO 140 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 140 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 140 BY 1 STEP 54 0 ;

TRACKS X 16 DO 187 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 125 STEP 64 LAYER M7 ;
TRACKS X 60 DO 249 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 125 STEP 64 LAYER M6 ;
TRACKS X 12 DO 250 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 166 STEP 48 LAYER M5 ;

NONDEFAULTRULES 1 ;
    - clock_trunk
      + LAYER M5 WIDTH 24 SPACING 48
      + LAYER M6 WIDTH 32 SPACING 64 ;
END NONDEFAULTRULES

COMPONENTS 2 ;
    - clkbuf BUFx4_ASAP7_75t_L + PLACED ( 3024 2160 ) N ;
    - flop SDFHx1_ASAP7_75t_L + PLACED ( 5994 2700 ) N ;
END COMPONENTS

PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 2172 ) N ;
    - data + NET data + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 11958 3276 ) N ;
END PINS

NETS 3 ;
    - clk ( PIN clk ) ( clkbuf A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED M5 ( 3996 2500 ) ( * 7000 ) ;
    - clk_leaf ( clkbuf Y ) ( flop CLK ) + USE CLOCK ;
    - data ( flop QN ) ( PIN data ) + USE SIGNAL
      + ROUTED M6 ( 7000 3280 ) ( 11900 * ) ;
END NETS

END DESIGN
