VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN halley_dec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 90000 ) ;
COMPONENTS 35 ;
    - u_match_engine.u_node_bank0.u_ram fakeram_256x128 + PLACED ( 1000 2000 ) N ;
    - u_match_engine.u_node_bank1.u_ram fakeram_256x128 + PLACED ( 40000 2000 ) N ;
    - register_0_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 22000 2160 ) N ;
    - select_0_0 AND2x2_ASAP7_75t_R + PLACED ( 30000 2160 ) N ;
    - register_0_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 22000 4320 ) N ;
    - select_0_1 AND2x2_ASAP7_75t_R + PLACED ( 30000 4320 ) N ;
    - register_0_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 22000 6480 ) N ;
    - select_0_2 AND2x2_ASAP7_75t_R + PLACED ( 30000 6480 ) N ;
    - register_0_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 22000 8640 ) N ;
    - select_0_3 AND2x2_ASAP7_75t_R + PLACED ( 30000 8640 ) N ;
    - register_0_4 DFFHQNx1_ASAP7_75t_R + PLACED ( 22000 10800 ) N ;
    - select_0_4 AND2x2_ASAP7_75t_R + PLACED ( 30000 10800 ) N ;
    - register_0_5 DFFHQNx1_ASAP7_75t_R + PLACED ( 22000 12960 ) N ;
    - select_0_5 AND2x2_ASAP7_75t_R + PLACED ( 30000 12960 ) N ;
    - register_0_6 DFFHQNx1_ASAP7_75t_R + PLACED ( 22000 15120 ) N ;
    - select_0_6 AND2x2_ASAP7_75t_R + PLACED ( 30000 15120 ) N ;
    - register_0_7 DFFHQNx1_ASAP7_75t_R + PLACED ( 22000 17280 ) N ;
    - select_0_7 AND2x2_ASAP7_75t_R + PLACED ( 30000 17280 ) N ;
    - register_1_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 22000 19440 ) N ;
    - select_1_0 AND2x2_ASAP7_75t_R + PLACED ( 30000 19440 ) N ;
    - register_1_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 22000 21600 ) N ;
    - select_1_1 AND2x2_ASAP7_75t_R + PLACED ( 30000 21600 ) N ;
    - register_1_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 22000 23760 ) N ;
    - select_1_2 AND2x2_ASAP7_75t_R + PLACED ( 30000 23760 ) N ;
    - register_1_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 22000 25920 ) N ;
    - select_1_3 AND2x2_ASAP7_75t_R + PLACED ( 30000 25920 ) N ;
    - register_1_4 DFFHQNx1_ASAP7_75t_R + PLACED ( 22000 28080 ) N ;
    - select_1_4 AND2x2_ASAP7_75t_R + PLACED ( 30000 28080 ) N ;
    - register_1_5 DFFHQNx1_ASAP7_75t_R + PLACED ( 22000 30240 ) N ;
    - select_1_5 AND2x2_ASAP7_75t_R + PLACED ( 30000 30240 ) N ;
    - register_1_6 DFFHQNx1_ASAP7_75t_R + PLACED ( 22000 32400 ) N ;
    - select_1_6 AND2x2_ASAP7_75t_R + PLACED ( 30000 32400 ) N ;
    - register_1_7 DFFHQNx1_ASAP7_75t_R + PLACED ( 22000 34560 ) N ;
    - select_1_7 AND2x2_ASAP7_75t_R + PLACED ( 30000 34560 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 34000 2160 ) N ;
END COMPONENTS
PINS 1 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -9 ) ( 12 9 )
        + PLACED ( 30000 9 ) N ;
END PINS
NETS 50 ;
    - clk_core ( PIN clk_core ) ( u_match_engine.u_node_bank0.u_ram clk ) ( u_match_engine.u_node_bank1.u_ram clk ) ( register_0_0 CLK ) ( register_0_1 CLK ) ( register_0_2 CLK ) ( register_0_3 CLK ) ( register_0_4 CLK ) ( register_0_5 CLK ) ( register_0_6 CLK ) ( register_0_7 CLK ) ( register_1_0 CLK ) ( register_1_1 CLK ) ( register_1_2 CLK ) ( register_1_3 CLK ) ( register_1_4 CLK ) ( register_1_5 CLK ) ( register_1_6 CLK ) ( register_1_7 CLK ) + USE SIGNAL ;
    - q_0_0 ( register_0_0 QN ) ( select_0_0 A ) ( select_0_0 B ) + USE SIGNAL ;
    - s_0_0 ( select_0_0 Y ) ( hold1 A ) + USE SIGNAL ;
    - a_0_0 ( hold1 Y ) ( u_match_engine.u_node_bank0.u_ram addr_in[0] ) + USE SIGNAL ;
    - q_0_1 ( register_0_1 QN ) ( select_0_1 A ) ( select_0_1 B ) + USE SIGNAL ;
    - s_0_1 ( select_0_1 Y ) ( u_match_engine.u_node_bank0.u_ram addr_in[1] ) + USE SIGNAL ;
    - q_0_2 ( register_0_2 QN ) ( select_0_2 A ) ( select_0_2 B ) + USE SIGNAL ;
    - s_0_2 ( select_0_2 Y ) ( u_match_engine.u_node_bank0.u_ram addr_in[2] ) + USE SIGNAL ;
    - q_0_3 ( register_0_3 QN ) ( select_0_3 A ) ( select_0_3 B ) + USE SIGNAL ;
    - s_0_3 ( select_0_3 Y ) ( u_match_engine.u_node_bank0.u_ram addr_in[3] ) + USE SIGNAL ;
    - q_0_4 ( register_0_4 QN ) ( select_0_4 A ) ( select_0_4 B ) + USE SIGNAL ;
    - s_0_4 ( select_0_4 Y ) ( u_match_engine.u_node_bank0.u_ram addr_in[4] ) + USE SIGNAL ;
    - q_0_5 ( register_0_5 QN ) ( select_0_5 A ) ( select_0_5 B ) + USE SIGNAL ;
    - s_0_5 ( select_0_5 Y ) ( u_match_engine.u_node_bank0.u_ram addr_in[5] ) + USE SIGNAL ;
    - q_0_6 ( register_0_6 QN ) ( select_0_6 A ) ( select_0_6 B ) + USE SIGNAL ;
    - s_0_6 ( select_0_6 Y ) ( u_match_engine.u_node_bank0.u_ram addr_in[6] ) + USE SIGNAL ;
    - q_0_7 ( register_0_7 QN ) ( select_0_7 A ) ( select_0_7 B ) + USE SIGNAL ;
    - s_0_7 ( select_0_7 Y ) ( u_match_engine.u_node_bank0.u_ram addr_in[7] ) + USE SIGNAL ;
    - q_1_0 ( register_1_0 QN ) ( select_1_0 A ) ( select_1_0 B ) + USE SIGNAL ;
    - s_1_0 ( select_1_0 Y ) ( u_match_engine.u_node_bank1.u_ram addr_in[0] ) + USE SIGNAL ;
    - q_1_1 ( register_1_1 QN ) ( select_1_1 A ) ( select_1_1 B ) + USE SIGNAL ;
    - s_1_1 ( select_1_1 Y ) ( u_match_engine.u_node_bank1.u_ram addr_in[1] ) + USE SIGNAL ;
    - q_1_2 ( register_1_2 QN ) ( select_1_2 A ) ( select_1_2 B ) + USE SIGNAL ;
    - s_1_2 ( select_1_2 Y ) ( u_match_engine.u_node_bank1.u_ram addr_in[2] ) + USE SIGNAL ;
    - q_1_3 ( register_1_3 QN ) ( select_1_3 A ) ( select_1_3 B ) + USE SIGNAL ;
    - s_1_3 ( select_1_3 Y ) ( u_match_engine.u_node_bank1.u_ram addr_in[3] ) + USE SIGNAL ;
    - q_1_4 ( register_1_4 QN ) ( select_1_4 A ) ( select_1_4 B ) + USE SIGNAL ;
    - s_1_4 ( select_1_4 Y ) ( u_match_engine.u_node_bank1.u_ram addr_in[4] ) + USE SIGNAL ;
    - q_1_5 ( register_1_5 QN ) ( select_1_5 A ) ( select_1_5 B ) + USE SIGNAL ;
    - s_1_5 ( select_1_5 Y ) ( u_match_engine.u_node_bank1.u_ram addr_in[5] ) + USE SIGNAL ;
    - q_1_6 ( register_1_6 QN ) ( select_1_6 A ) ( select_1_6 B ) + USE SIGNAL ;
    - s_1_6 ( select_1_6 Y ) ( u_match_engine.u_node_bank1.u_ram addr_in[6] ) + USE SIGNAL ;
    - q_1_7 ( register_1_7 QN ) ( select_1_7 A ) ( select_1_7 B ) + USE SIGNAL ;
    - s_1_7 ( select_1_7 Y ) ( u_match_engine.u_node_bank1.u_ram addr_in[7] ) + USE SIGNAL ;
END NETS
END DESIGN
