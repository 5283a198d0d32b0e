VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN texel_cache ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 20000 ) ;
COMPONENTS 26 ;
    - delay_0 BUFx2_ASAP7_75t_R + PLACED ( 2000 10260 ) N ;
    - delay_1 BUFx2_ASAP7_75t_R + PLACED ( 4000 10260 ) N ;
    - delay_2 BUFx2_ASAP7_75t_R + PLACED ( 6000 10260 ) N ;
    - delay_3 BUFx2_ASAP7_75t_R + PLACED ( 8000 10260 ) N ;
    - delay_4 BUFx2_ASAP7_75t_R + PLACED ( 10000 10260 ) N ;
    - delay_5 BUFx2_ASAP7_75t_R + PLACED ( 12000 10260 ) N ;
    - delay_6 BUFx2_ASAP7_75t_R + PLACED ( 14000 10260 ) N ;
    - delay_7 BUFx2_ASAP7_75t_R + PLACED ( 16000 10260 ) N ;
    - delay_8 BUFx2_ASAP7_75t_R + PLACED ( 18000 10260 ) N ;
    - delay_9 BUFx2_ASAP7_75t_R + PLACED ( 20000 10260 ) N ;
    - delay_10 BUFx2_ASAP7_75t_R + PLACED ( 22000 10260 ) N ;
    - delay_11 BUFx2_ASAP7_75t_R + PLACED ( 24000 10260 ) N ;
    - delay_12 BUFx2_ASAP7_75t_R + PLACED ( 26000 10260 ) N ;
    - delay_13 BUFx2_ASAP7_75t_R + PLACED ( 28000 10260 ) N ;
    - delay_14 BUFx2_ASAP7_75t_R + PLACED ( 30000 10260 ) N ;
    - delay_15 BUFx2_ASAP7_75t_R + PLACED ( 32000 10260 ) N ;
    - delay_16 BUFx2_ASAP7_75t_R + PLACED ( 34000 10260 ) N ;
    - delay_17 BUFx2_ASAP7_75t_R + PLACED ( 36000 10260 ) N ;
    - delay_18 BUFx2_ASAP7_75t_R + PLACED ( 38000 10260 ) N ;
    - delay_19 BUFx2_ASAP7_75t_R + PLACED ( 40000 10260 ) N ;
    - delay_20 BUFx2_ASAP7_75t_R + PLACED ( 42000 10260 ) N ;
    - delay_21 BUFx2_ASAP7_75t_R + PLACED ( 44000 10260 ) N ;
    - delay_22 BUFx2_ASAP7_75t_R + PLACED ( 46000 10260 ) N ;
    - delay_23 BUFx2_ASAP7_75t_R + PLACED ( 48000 10260 ) N ;
    - near_register SDFHx1_ASAP7_75t_R + PLACED ( 2000 2160 ) N ;
    - far_register SDFHx1_ASAP7_75t_R + PLACED ( 52000 2160 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 10000 ) N ;
END PINS
NETS 25 ;
    - clk ( PIN clk ) ( delay_0 A ) ( near_register CLK ) + USE SIGNAL ;
    - chain_0 ( delay_0 Y ) ( delay_1 A ) + USE SIGNAL ;
    - chain_1 ( delay_1 Y ) ( delay_2 A ) + USE SIGNAL ;
    - chain_2 ( delay_2 Y ) ( delay_3 A ) + USE SIGNAL ;
    - chain_3 ( delay_3 Y ) ( delay_4 A ) + USE SIGNAL ;
    - chain_4 ( delay_4 Y ) ( delay_5 A ) + USE SIGNAL ;
    - chain_5 ( delay_5 Y ) ( delay_6 A ) + USE SIGNAL ;
    - chain_6 ( delay_6 Y ) ( delay_7 A ) + USE SIGNAL ;
    - chain_7 ( delay_7 Y ) ( delay_8 A ) + USE SIGNAL ;
    - chain_8 ( delay_8 Y ) ( delay_9 A ) + USE SIGNAL ;
    - chain_9 ( delay_9 Y ) ( delay_10 A ) + USE SIGNAL ;
    - chain_10 ( delay_10 Y ) ( delay_11 A ) + USE SIGNAL ;
    - chain_11 ( delay_11 Y ) ( delay_12 A ) + USE SIGNAL ;
    - chain_12 ( delay_12 Y ) ( delay_13 A ) + USE SIGNAL ;
    - chain_13 ( delay_13 Y ) ( delay_14 A ) + USE SIGNAL ;
    - chain_14 ( delay_14 Y ) ( delay_15 A ) + USE SIGNAL ;
    - chain_15 ( delay_15 Y ) ( delay_16 A ) + USE SIGNAL ;
    - chain_16 ( delay_16 Y ) ( delay_17 A ) + USE SIGNAL ;
    - chain_17 ( delay_17 Y ) ( delay_18 A ) + USE SIGNAL ;
    - chain_18 ( delay_18 Y ) ( delay_19 A ) + USE SIGNAL ;
    - chain_19 ( delay_19 Y ) ( delay_20 A ) + USE SIGNAL ;
    - chain_20 ( delay_20 Y ) ( delay_21 A ) + USE SIGNAL ;
    - chain_21 ( delay_21 Y ) ( delay_22 A ) + USE SIGNAL ;
    - chain_22 ( delay_22 Y ) ( delay_23 A ) + USE SIGNAL ;
    - far_clock ( delay_23 Y ) ( far_register CLK ) + USE SIGNAL ;
END NETS
END DESIGN
