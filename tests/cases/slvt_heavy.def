# four of ten logic cells are SLVT, and the two taps and the filler count for neither side
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN texel_cache ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 4320 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 360 BY 1 STEP 54 0 ;
COMPONENTS 13 ;
- tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
- tap_1 TAPCELL_ASAP7_75t_R + PLACED ( 19440 1080 ) N ;
- filler_0 FILLER_ASAP7_75t_R + PLACED ( 18900 1080 ) N ;
- fast_0 INVx1_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
- fast_1 NAND2x1_ASAP7_75t_SL + PLACED ( 3240 1080 ) N ;
- fast_2 BUFx2_ASAP7_75t_SL + PLACED ( 4320 1080 ) N ;
- fast_3 SDFHx1_ASAP7_75t_SL + PLACED ( 5400 1080 ) N ;
- regular_0 INVx1_ASAP7_75t_R + PLACED ( 10800 1080 ) N ;
- regular_1 NAND2x1_ASAP7_75t_R + PLACED ( 11880 1080 ) N ;
- regular_2 BUFx2_ASAP7_75t_R + PLACED ( 12960 1080 ) N ;
- regular_3 SDFHx1_ASAP7_75t_R + PLACED ( 14040 1080 ) N ;
- low_0 INVx1_ASAP7_75t_L + PLACED ( 16200 1080 ) N ;
- low_1 BUFx2_ASAP7_75t_L + PLACED ( 17280 1080 ) N ;
END COMPONENTS
END DESIGN
