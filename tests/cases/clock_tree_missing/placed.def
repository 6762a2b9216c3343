VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN halley_dec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 8640 4860 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 80 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 N DO 80 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - register_0 SDFHx1_ASAP7_75t_R + PLACED ( 2376 2160 ) FS ;
    - register_1 SDFHx1_ASAP7_75t_R + PLACED ( 2376 2430 ) N ;
END COMPONENTS
PINS 1 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -9 ) ( 12 9 )
        + PLACED ( 4320 9 ) N ;
END PINS
NETS 1 ;
    - clk_core ( PIN clk_core ) ( register_0 CLK ) ( register_1 CLK ) + USE SIGNAL ;
END NETS
END DESIGN
