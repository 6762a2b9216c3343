# The same floorplan with four more node-bank macros placed, 15.8 points of the core over its start
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN halley_dec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 236520 157680 ) ;
COMPONENTS 12 ;
    - gen_lane\[0\].u_post_bank.u_ram fakeram_256x64 + FIXED ( 2160 2160 ) FN ;
    - gen_lane\[1\].u_post_bank.u_ram fakeram_256x64 + FIXED ( 2160 115680 ) FN ;
    - gen_lane\[2\].u_post_bank.u_ram fakeram_256x64 + FIXED ( 62316 2160 ) FN ;
    - gen_lane\[3\].u_post_bank.u_ram fakeram_256x64 + FIXED ( 62316 115680 ) FN ;
    - u_history_control.u_hist_bank.u_ram fakeram7_256x256 + FIXED ( 101196 2160 ) FN ;
    - u_match_engine.u_node_bank0.u_ram fakeram_256x128 + FIXED ( 154818 73680 ) FN ;
    - u_match_engine.u_node_bank1.u_ram fakeram_256x128 + FIXED ( 193158 73680 ) N ;
    - u_match_engine.u_weight_bank.u_ram fakeram_256x64 + FIXED ( 196506 2160 ) N ;
    - spare_bank0.u_ram fakeram_256x128 + FIXED ( 2160 60000 ) N ;
    - spare_bank1.u_ram fakeram_256x128 + FIXED ( 22160 60000 ) N ;
    - spare_bank2.u_ram fakeram_256x128 + FIXED ( 42160 60000 ) N ;
    - spare_bank3.u_ram fakeram_256x128 + FIXED ( 62160 60000 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
