# two registers and a clock gate, the cells the flow adds around them, a spare, a tap and a filler
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN texel_cache ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 4320 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 360 BY 1 STEP 54 0 ;
COMPONENTS 15 ;
- tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
- u_tag_array.hit_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 1620 1080 ) N ;
- u_tag_array.u_gate.u_cell ICGx1_ASAP7_75t_R + PLACED ( 3024 1080 ) N ;
- u_hit_fifo.count\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 4050 1080 ) N ;
- _1_ NAND2x1_ASAP7_75t_R + PLACED ( 5454 1080 ) N ;
- _2_ INVx1_ASAP7_75t_R + PLACED ( 5832 1080 ) N ;
- hold3 HB1xp67_ASAP7_75t_R + PLACED ( 6048 1080 ) N ;
- port_buffer5 BUFx2_ASAP7_75t_R + PLACED ( 6318 1080 ) N ;
- rebuffer6 BUFx2_ASAP7_75t_R + PLACED ( 6642 1080 ) N ;
- port_buffer7 BUFx2_ASAP7_75t_R + PLACED ( 6966 1080 ) N ;
- clkbuf_0_clk BUFx4_ASAP7_75t_R + PLACED ( 7290 1080 ) N ;
- spare_0_inv_0 INVx1_ASAP7_75t_R + PLACED ( 7722 1080 ) N ;
- tie_spare_0_inv_0 TIELOx1_ASAP7_75t_R + PLACED ( 7938 1080 ) N ;
- filler_0 FILLER_ASAP7_75t_R + PLACED ( 8154 1080 ) N ;
- tap_1 TAPCELL_ASAP7_75t_R + PLACED ( 19440 1080 ) N ;
END COMPONENTS
PINS 3 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK ;
- req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL ;
- rsp_valid + NET rsp_valid + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 11 ;
- clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
- clknet_0_clk ( clkbuf_0_clk Y ) ( u_tag_array.hit_q\[0\]$_DFF_P_ CLK ) ( u_hit_fifo.count\[0\]$_DFF_P_ CLK )
  ( u_tag_array.u_gate.u_cell CLK ) + USE CLOCK ;
- req_valid ( PIN req_valid ) ( port_buffer5 A ) + USE SIGNAL ;
- port_net5 ( port_buffer5 Y ) ( _2_ A ) ( hold3 A ) + USE SIGNAL ;
- _3_ ( _2_ Y ) ( _1_ A ) ( rebuffer6 A ) + USE SIGNAL ;
- _4_ ( _1_ Y ) ( u_tag_array.hit_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
- net8 ( hold3 Y ) ( u_hit_fifo.count\[0\]$_DFF_P_ D ) + USE SIGNAL ;
- net9 ( rebuffer6 Y ) ( u_tag_array.u_gate.u_cell ENA ) + USE SIGNAL ;
- _5_ ( u_tag_array.hit_q\[0\]$_DFF_P_ QN ) ( port_buffer7 A ) ( _1_ B ) + USE SIGNAL ;
- rsp_valid ( port_buffer7 Y ) ( PIN rsp_valid ) + USE SIGNAL ;
- spare_0_inv_0_low ( tie_spare_0_inv_0 L ) ( spare_0_inv_0 A ) + USE SIGNAL ;
END NETS
END DESIGN
