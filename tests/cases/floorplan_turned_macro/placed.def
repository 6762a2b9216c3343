# A placed outline whose history bank is turned a quarter and whose readout valid pin is on the east edge
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN halley_dec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 207576 138240 ) ;
COMPONENTS 8 ;
    - gen_lane\[0\].u_post_bank.u_ram fakeram_256x64 + FIXED ( 2160 2160 ) FN ;
    - gen_lane\[1\].u_post_bank.u_ram fakeram_256x64 + FIXED ( 2160 94080 ) FN ;
    - gen_lane\[2\].u_post_bank.u_ram fakeram_256x64 + FIXED ( 55026 2160 ) FN ;
    - gen_lane\[3\].u_post_bank.u_ram fakeram_256x64 + FIXED ( 55026 94080 ) FN ;
    - u_history_control.u_hist_bank.u_ram fakeram7_256x256 + FIXED ( 87156 2160 ) W ;
    - u_match_engine.u_node_bank0.u_ram fakeram_256x128 + FIXED ( 136296 52080 ) FN ;
    - u_match_engine.u_node_bank1.u_ram fakeram_256x128 + FIXED ( 174636 52080 ) N ;
    - u_match_engine.u_weight_bank.u_ram fakeram_256x64 + FIXED ( 172908 2160 ) N ;
END COMPONENTS
PINS 2 ;
    - ro_valid + NET ro_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 207534 60000 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 -240 ) ( 24 240 )
        + FIXED ( 84516 0 ) N ;
END PINS
NETS 0 ;
END NETS
END DESIGN
