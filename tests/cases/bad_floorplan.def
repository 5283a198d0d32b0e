# a bank of column A facing west, the metadata macro turned a quarter, a cell in the notch, no notch blockage, clk on the north edge and rsp_valid on the east edge
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN texel_cache ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 140400 224640 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2560 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
- u_banks.bank_0 fakeram_256x64 + FIXED ( 48440 1104 ) N ;
- u_metadata.macro fakeram7_64x256 + FIXED ( 92000 180000 ) W ;
- stray INVx1_ASAP7_75t_R + PLACED ( 10000 200000 ) N ;
END COMPONENTS
PINS 2 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 96 ) + FIXED ( 78012 224544 ) N ;
- rsp_valid + NET rsp_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 96 12 ) + FIXED ( 140304 100020 ) N ;
END PINS
NETS 2 ;
- clk ( PIN clk ) ;
- rsp_valid ( PIN rsp_valid ) ;
END NETS
END DESIGN
