VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN halley_dec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 4860 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 20 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 N DO 20 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 2160 2160 ) FS ;
    - tap_1 TAPCELL_ASAP7_75t_R + FIXED ( 2160 2430 ) N ;
    - inverter_0 INVx1_ASAP7_75t_SL + PLACED ( 2376 2160 ) FS ;
    - inverter_1 INVx1_ASAP7_75t_SL + PLACED ( 2538 2160 ) FS ;
    - inverter_2 INVx1_ASAP7_75t_SL + PLACED ( 2700 2160 ) FS ;
    - inverter_3 INVx1_ASAP7_75t_SL + PLACED ( 2862 2160 ) FS ;
    - inverter_4 INVx1_ASAP7_75t_SL + PLACED ( 2376 2430 ) N ;
    - inverter_5 INVx1_ASAP7_75t_SL + PLACED ( 2538 2430 ) N ;
    - inverter_6 INVx1_ASAP7_75t_R + PLACED ( 2700 2430 ) N ;
    - inverter_7 INVx1_ASAP7_75t_R + PLACED ( 2862 2430 ) N ;
    - inverter_8 INVx1_ASAP7_75t_L + PLACED ( 3024 2430 ) N ;
    - inverter_9 INVx1_ASAP7_75t_L + PLACED ( 3186 2430 ) N ;
END COMPONENTS
END DESIGN
