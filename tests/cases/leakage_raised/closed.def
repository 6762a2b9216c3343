VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN halley_dec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2160 1080 ) ;
COMPONENTS 4 ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_nand NAND2x1_ASAP7_75t_R + PLACED ( 216 0 ) N ;
    - u_flop SDFHx1_ASAP7_75t_R + PLACED ( 540 0 ) N ;
    - u_tap TAPCELL_ASAP7_75t_R + PLACED ( 1944 0 ) N ;
END COMPONENTS
END DESIGN
