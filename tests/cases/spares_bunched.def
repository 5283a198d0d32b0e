# eight spares bunched in the southwest corner among 700 inverters, one of each kind but XOR2
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_bunched ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 30000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 0 2700 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 0 2970 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 0 3240 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 0 3510 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 0 3780 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 0 4050 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 0 4320 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 0 4590 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 0 4860 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 0 5130 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 0 5400 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 0 5670 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 0 5940 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 0 6210 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 0 6480 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 0 6750 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 0 7020 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 0 7290 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 0 7560 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 0 7830 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 0 8100 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 0 8370 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 0 8640 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 0 8910 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 0 9180 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 0 9450 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 0 9720 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 0 9990 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 0 10260 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 0 10530 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 0 10800 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 0 11070 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 0 11340 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 0 11610 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 0 11880 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 0 12150 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 0 12420 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 0 12690 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 0 12960 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 0 13230 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 0 13500 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 0 13770 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 0 14040 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 0 14310 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 0 14580 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 0 14850 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 0 15120 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 0 15390 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 0 15660 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 0 15930 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 0 16200 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 0 16470 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 0 16740 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 0 17010 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 0 17280 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 0 17550 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 0 17820 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 0 18090 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 0 18360 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 0 18630 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 0 18900 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 0 19170 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 0 19440 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 0 19710 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 0 19980 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 0 20250 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 0 20520 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 0 20790 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 0 21060 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 0 21330 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 0 21600 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 0 21870 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 0 22140 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 0 22410 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 0 22680 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 0 22950 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 0 23220 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 0 23490 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 0 23760 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 0 24030 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 0 24300 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 0 24570 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 0 24840 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 0 25110 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 0 25380 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 0 25650 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 0 25920 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 0 26190 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 0 26460 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 0 26730 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 0 27000 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 0 27270 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 0 27540 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 0 27810 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 0 28080 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 0 28350 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 0 28620 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_107 asap7sc7p5t 0 28890 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_108 asap7sc7p5t 0 29160 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_109 asap7sc7p5t 0 29430 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_110 asap7sc7p5t 0 29700 N DO 1111 BY 1 STEP 54 0 ;
COMPONENTS 716 ;
  - c0 INVx1_ASAP7_75t_R + PLACED ( 200 1350 ) N ;
  - c1 INVx1_ASAP7_75t_R + PLACED ( 1900 1350 ) N ;
  - c2 INVx1_ASAP7_75t_R + PLACED ( 3600 1350 ) N ;
  - c3 INVx1_ASAP7_75t_R + PLACED ( 5300 1350 ) N ;
  - c4 INVx1_ASAP7_75t_R + PLACED ( 7000 1350 ) N ;
  - c5 INVx1_ASAP7_75t_R + PLACED ( 8700 1350 ) N ;
  - c6 INVx1_ASAP7_75t_R + PLACED ( 10400 1350 ) N ;
  - c7 INVx1_ASAP7_75t_R + PLACED ( 12100 1350 ) N ;
  - c8 INVx1_ASAP7_75t_R + PLACED ( 13800 1350 ) N ;
  - c9 INVx1_ASAP7_75t_R + PLACED ( 15500 1350 ) N ;
  - c10 INVx1_ASAP7_75t_R + PLACED ( 17200 1350 ) N ;
  - c11 INVx1_ASAP7_75t_R + PLACED ( 18900 1350 ) N ;
  - c12 INVx1_ASAP7_75t_R + PLACED ( 20600 1350 ) N ;
  - c13 INVx1_ASAP7_75t_R + PLACED ( 22300 1350 ) N ;
  - c14 INVx1_ASAP7_75t_R + PLACED ( 24000 1350 ) N ;
  - c15 INVx1_ASAP7_75t_R + PLACED ( 25700 1350 ) N ;
  - c16 INVx1_ASAP7_75t_R + PLACED ( 27400 1350 ) N ;
  - c17 INVx1_ASAP7_75t_R + PLACED ( 29100 1350 ) N ;
  - c18 INVx1_ASAP7_75t_R + PLACED ( 30800 1350 ) N ;
  - c19 INVx1_ASAP7_75t_R + PLACED ( 32500 1350 ) N ;
  - c20 INVx1_ASAP7_75t_R + PLACED ( 34200 1350 ) N ;
  - c21 INVx1_ASAP7_75t_R + PLACED ( 35900 1350 ) N ;
  - c22 INVx1_ASAP7_75t_R + PLACED ( 37600 1350 ) N ;
  - c23 INVx1_ASAP7_75t_R + PLACED ( 39300 1350 ) N ;
  - c24 INVx1_ASAP7_75t_R + PLACED ( 41000 1350 ) N ;
  - c25 INVx1_ASAP7_75t_R + PLACED ( 42700 1350 ) N ;
  - c26 INVx1_ASAP7_75t_R + PLACED ( 44400 1350 ) N ;
  - c27 INVx1_ASAP7_75t_R + PLACED ( 46100 1350 ) N ;
  - c28 INVx1_ASAP7_75t_R + PLACED ( 47800 1350 ) N ;
  - c29 INVx1_ASAP7_75t_R + PLACED ( 49500 1350 ) N ;
  - c30 INVx1_ASAP7_75t_R + PLACED ( 51200 1350 ) N ;
  - c31 INVx1_ASAP7_75t_R + PLACED ( 52900 1350 ) N ;
  - c32 INVx1_ASAP7_75t_R + PLACED ( 54600 1350 ) N ;
  - c33 INVx1_ASAP7_75t_R + PLACED ( 56300 1350 ) N ;
  - c34 INVx1_ASAP7_75t_R + PLACED ( 58000 1350 ) N ;
  - c35 INVx1_ASAP7_75t_R + PLACED ( 200 2700 ) N ;
  - c36 INVx1_ASAP7_75t_R + PLACED ( 1900 2700 ) N ;
  - c37 INVx1_ASAP7_75t_R + PLACED ( 3600 2700 ) N ;
  - c38 INVx1_ASAP7_75t_R + PLACED ( 5300 2700 ) N ;
  - c39 INVx1_ASAP7_75t_R + PLACED ( 7000 2700 ) N ;
  - c40 INVx1_ASAP7_75t_R + PLACED ( 8700 2700 ) N ;
  - c41 INVx1_ASAP7_75t_R + PLACED ( 10400 2700 ) N ;
  - c42 INVx1_ASAP7_75t_R + PLACED ( 12100 2700 ) N ;
  - c43 INVx1_ASAP7_75t_R + PLACED ( 13800 2700 ) N ;
  - c44 INVx1_ASAP7_75t_R + PLACED ( 15500 2700 ) N ;
  - c45 INVx1_ASAP7_75t_R + PLACED ( 17200 2700 ) N ;
  - c46 INVx1_ASAP7_75t_R + PLACED ( 18900 2700 ) N ;
  - c47 INVx1_ASAP7_75t_R + PLACED ( 20600 2700 ) N ;
  - c48 INVx1_ASAP7_75t_R + PLACED ( 22300 2700 ) N ;
  - c49 INVx1_ASAP7_75t_R + PLACED ( 24000 2700 ) N ;
  - c50 INVx1_ASAP7_75t_R + PLACED ( 25700 2700 ) N ;
  - c51 INVx1_ASAP7_75t_R + PLACED ( 27400 2700 ) N ;
  - c52 INVx1_ASAP7_75t_R + PLACED ( 29100 2700 ) N ;
  - c53 INVx1_ASAP7_75t_R + PLACED ( 30800 2700 ) N ;
  - c54 INVx1_ASAP7_75t_R + PLACED ( 32500 2700 ) N ;
  - c55 INVx1_ASAP7_75t_R + PLACED ( 34200 2700 ) N ;
  - c56 INVx1_ASAP7_75t_R + PLACED ( 35900 2700 ) N ;
  - c57 INVx1_ASAP7_75t_R + PLACED ( 37600 2700 ) N ;
  - c58 INVx1_ASAP7_75t_R + PLACED ( 39300 2700 ) N ;
  - c59 INVx1_ASAP7_75t_R + PLACED ( 41000 2700 ) N ;
  - c60 INVx1_ASAP7_75t_R + PLACED ( 42700 2700 ) N ;
  - c61 INVx1_ASAP7_75t_R + PLACED ( 44400 2700 ) N ;
  - c62 INVx1_ASAP7_75t_R + PLACED ( 46100 2700 ) N ;
  - c63 INVx1_ASAP7_75t_R + PLACED ( 47800 2700 ) N ;
  - c64 INVx1_ASAP7_75t_R + PLACED ( 49500 2700 ) N ;
  - c65 INVx1_ASAP7_75t_R + PLACED ( 51200 2700 ) N ;
  - c66 INVx1_ASAP7_75t_R + PLACED ( 52900 2700 ) N ;
  - c67 INVx1_ASAP7_75t_R + PLACED ( 54600 2700 ) N ;
  - c68 INVx1_ASAP7_75t_R + PLACED ( 56300 2700 ) N ;
  - c69 INVx1_ASAP7_75t_R + PLACED ( 58000 2700 ) N ;
  - c70 INVx1_ASAP7_75t_R + PLACED ( 200 4050 ) N ;
  - c71 INVx1_ASAP7_75t_R + PLACED ( 1900 4050 ) N ;
  - c72 INVx1_ASAP7_75t_R + PLACED ( 3600 4050 ) N ;
  - c73 INVx1_ASAP7_75t_R + PLACED ( 5300 4050 ) N ;
  - c74 INVx1_ASAP7_75t_R + PLACED ( 7000 4050 ) N ;
  - c75 INVx1_ASAP7_75t_R + PLACED ( 8700 4050 ) N ;
  - c76 INVx1_ASAP7_75t_R + PLACED ( 10400 4050 ) N ;
  - c77 INVx1_ASAP7_75t_R + PLACED ( 12100 4050 ) N ;
  - c78 INVx1_ASAP7_75t_R + PLACED ( 13800 4050 ) N ;
  - c79 INVx1_ASAP7_75t_R + PLACED ( 15500 4050 ) N ;
  - c80 INVx1_ASAP7_75t_R + PLACED ( 17200 4050 ) N ;
  - c81 INVx1_ASAP7_75t_R + PLACED ( 18900 4050 ) N ;
  - c82 INVx1_ASAP7_75t_R + PLACED ( 20600 4050 ) N ;
  - c83 INVx1_ASAP7_75t_R + PLACED ( 22300 4050 ) N ;
  - c84 INVx1_ASAP7_75t_R + PLACED ( 24000 4050 ) N ;
  - c85 INVx1_ASAP7_75t_R + PLACED ( 25700 4050 ) N ;
  - c86 INVx1_ASAP7_75t_R + PLACED ( 27400 4050 ) N ;
  - c87 INVx1_ASAP7_75t_R + PLACED ( 29100 4050 ) N ;
  - c88 INVx1_ASAP7_75t_R + PLACED ( 30800 4050 ) N ;
  - c89 INVx1_ASAP7_75t_R + PLACED ( 32500 4050 ) N ;
  - c90 INVx1_ASAP7_75t_R + PLACED ( 34200 4050 ) N ;
  - c91 INVx1_ASAP7_75t_R + PLACED ( 35900 4050 ) N ;
  - c92 INVx1_ASAP7_75t_R + PLACED ( 37600 4050 ) N ;
  - c93 INVx1_ASAP7_75t_R + PLACED ( 39300 4050 ) N ;
  - c94 INVx1_ASAP7_75t_R + PLACED ( 41000 4050 ) N ;
  - c95 INVx1_ASAP7_75t_R + PLACED ( 42700 4050 ) N ;
  - c96 INVx1_ASAP7_75t_R + PLACED ( 44400 4050 ) N ;
  - c97 INVx1_ASAP7_75t_R + PLACED ( 46100 4050 ) N ;
  - c98 INVx1_ASAP7_75t_R + PLACED ( 47800 4050 ) N ;
  - c99 INVx1_ASAP7_75t_R + PLACED ( 49500 4050 ) N ;
  - c100 INVx1_ASAP7_75t_R + PLACED ( 51200 4050 ) N ;
  - c101 INVx1_ASAP7_75t_R + PLACED ( 52900 4050 ) N ;
  - c102 INVx1_ASAP7_75t_R + PLACED ( 54600 4050 ) N ;
  - c103 INVx1_ASAP7_75t_R + PLACED ( 56300 4050 ) N ;
  - c104 INVx1_ASAP7_75t_R + PLACED ( 58000 4050 ) N ;
  - c105 INVx1_ASAP7_75t_R + PLACED ( 200 5400 ) N ;
  - c106 INVx1_ASAP7_75t_R + PLACED ( 1900 5400 ) N ;
  - c107 INVx1_ASAP7_75t_R + PLACED ( 3600 5400 ) N ;
  - c108 INVx1_ASAP7_75t_R + PLACED ( 5300 5400 ) N ;
  - c109 INVx1_ASAP7_75t_R + PLACED ( 7000 5400 ) N ;
  - c110 INVx1_ASAP7_75t_R + PLACED ( 8700 5400 ) N ;
  - c111 INVx1_ASAP7_75t_R + PLACED ( 10400 5400 ) N ;
  - c112 INVx1_ASAP7_75t_R + PLACED ( 12100 5400 ) N ;
  - c113 INVx1_ASAP7_75t_R + PLACED ( 13800 5400 ) N ;
  - c114 INVx1_ASAP7_75t_R + PLACED ( 15500 5400 ) N ;
  - c115 INVx1_ASAP7_75t_R + PLACED ( 17200 5400 ) N ;
  - c116 INVx1_ASAP7_75t_R + PLACED ( 18900 5400 ) N ;
  - c117 INVx1_ASAP7_75t_R + PLACED ( 20600 5400 ) N ;
  - c118 INVx1_ASAP7_75t_R + PLACED ( 22300 5400 ) N ;
  - c119 INVx1_ASAP7_75t_R + PLACED ( 24000 5400 ) N ;
  - c120 INVx1_ASAP7_75t_R + PLACED ( 25700 5400 ) N ;
  - c121 INVx1_ASAP7_75t_R + PLACED ( 27400 5400 ) N ;
  - c122 INVx1_ASAP7_75t_R + PLACED ( 29100 5400 ) N ;
  - c123 INVx1_ASAP7_75t_R + PLACED ( 30800 5400 ) N ;
  - c124 INVx1_ASAP7_75t_R + PLACED ( 32500 5400 ) N ;
  - c125 INVx1_ASAP7_75t_R + PLACED ( 34200 5400 ) N ;
  - c126 INVx1_ASAP7_75t_R + PLACED ( 35900 5400 ) N ;
  - c127 INVx1_ASAP7_75t_R + PLACED ( 37600 5400 ) N ;
  - c128 INVx1_ASAP7_75t_R + PLACED ( 39300 5400 ) N ;
  - c129 INVx1_ASAP7_75t_R + PLACED ( 41000 5400 ) N ;
  - c130 INVx1_ASAP7_75t_R + PLACED ( 42700 5400 ) N ;
  - c131 INVx1_ASAP7_75t_R + PLACED ( 44400 5400 ) N ;
  - c132 INVx1_ASAP7_75t_R + PLACED ( 46100 5400 ) N ;
  - c133 INVx1_ASAP7_75t_R + PLACED ( 47800 5400 ) N ;
  - c134 INVx1_ASAP7_75t_R + PLACED ( 49500 5400 ) N ;
  - c135 INVx1_ASAP7_75t_R + PLACED ( 51200 5400 ) N ;
  - c136 INVx1_ASAP7_75t_R + PLACED ( 52900 5400 ) N ;
  - c137 INVx1_ASAP7_75t_R + PLACED ( 54600 5400 ) N ;
  - c138 INVx1_ASAP7_75t_R + PLACED ( 56300 5400 ) N ;
  - c139 INVx1_ASAP7_75t_R + PLACED ( 58000 5400 ) N ;
  - c140 INVx1_ASAP7_75t_R + PLACED ( 200 6750 ) N ;
  - c141 INVx1_ASAP7_75t_R + PLACED ( 1900 6750 ) N ;
  - c142 INVx1_ASAP7_75t_R + PLACED ( 3600 6750 ) N ;
  - c143 INVx1_ASAP7_75t_R + PLACED ( 5300 6750 ) N ;
  - c144 INVx1_ASAP7_75t_R + PLACED ( 7000 6750 ) N ;
  - c145 INVx1_ASAP7_75t_R + PLACED ( 8700 6750 ) N ;
  - c146 INVx1_ASAP7_75t_R + PLACED ( 10400 6750 ) N ;
  - c147 INVx1_ASAP7_75t_R + PLACED ( 12100 6750 ) N ;
  - c148 INVx1_ASAP7_75t_R + PLACED ( 13800 6750 ) N ;
  - c149 INVx1_ASAP7_75t_R + PLACED ( 15500 6750 ) N ;
  - c150 INVx1_ASAP7_75t_R + PLACED ( 17200 6750 ) N ;
  - c151 INVx1_ASAP7_75t_R + PLACED ( 18900 6750 ) N ;
  - c152 INVx1_ASAP7_75t_R + PLACED ( 20600 6750 ) N ;
  - c153 INVx1_ASAP7_75t_R + PLACED ( 22300 6750 ) N ;
  - c154 INVx1_ASAP7_75t_R + PLACED ( 24000 6750 ) N ;
  - c155 INVx1_ASAP7_75t_R + PLACED ( 25700 6750 ) N ;
  - c156 INVx1_ASAP7_75t_R + PLACED ( 27400 6750 ) N ;
  - c157 INVx1_ASAP7_75t_R + PLACED ( 29100 6750 ) N ;
  - c158 INVx1_ASAP7_75t_R + PLACED ( 30800 6750 ) N ;
  - c159 INVx1_ASAP7_75t_R + PLACED ( 32500 6750 ) N ;
  - c160 INVx1_ASAP7_75t_R + PLACED ( 34200 6750 ) N ;
  - c161 INVx1_ASAP7_75t_R + PLACED ( 35900 6750 ) N ;
  - c162 INVx1_ASAP7_75t_R + PLACED ( 37600 6750 ) N ;
  - c163 INVx1_ASAP7_75t_R + PLACED ( 39300 6750 ) N ;
  - c164 INVx1_ASAP7_75t_R + PLACED ( 41000 6750 ) N ;
  - c165 INVx1_ASAP7_75t_R + PLACED ( 42700 6750 ) N ;
  - c166 INVx1_ASAP7_75t_R + PLACED ( 44400 6750 ) N ;
  - c167 INVx1_ASAP7_75t_R + PLACED ( 46100 6750 ) N ;
  - c168 INVx1_ASAP7_75t_R + PLACED ( 47800 6750 ) N ;
  - c169 INVx1_ASAP7_75t_R + PLACED ( 49500 6750 ) N ;
  - c170 INVx1_ASAP7_75t_R + PLACED ( 51200 6750 ) N ;
  - c171 INVx1_ASAP7_75t_R + PLACED ( 52900 6750 ) N ;
  - c172 INVx1_ASAP7_75t_R + PLACED ( 54600 6750 ) N ;
  - c173 INVx1_ASAP7_75t_R + PLACED ( 56300 6750 ) N ;
  - c174 INVx1_ASAP7_75t_R + PLACED ( 58000 6750 ) N ;
  - c175 INVx1_ASAP7_75t_R + PLACED ( 200 8100 ) N ;
  - c176 INVx1_ASAP7_75t_R + PLACED ( 1900 8100 ) N ;
  - c177 INVx1_ASAP7_75t_R + PLACED ( 3600 8100 ) N ;
  - c178 INVx1_ASAP7_75t_R + PLACED ( 5300 8100 ) N ;
  - c179 INVx1_ASAP7_75t_R + PLACED ( 7000 8100 ) N ;
  - c180 INVx1_ASAP7_75t_R + PLACED ( 8700 8100 ) N ;
  - c181 INVx1_ASAP7_75t_R + PLACED ( 10400 8100 ) N ;
  - c182 INVx1_ASAP7_75t_R + PLACED ( 12100 8100 ) N ;
  - c183 INVx1_ASAP7_75t_R + PLACED ( 13800 8100 ) N ;
  - c184 INVx1_ASAP7_75t_R + PLACED ( 15500 8100 ) N ;
  - c185 INVx1_ASAP7_75t_R + PLACED ( 17200 8100 ) N ;
  - c186 INVx1_ASAP7_75t_R + PLACED ( 18900 8100 ) N ;
  - c187 INVx1_ASAP7_75t_R + PLACED ( 20600 8100 ) N ;
  - c188 INVx1_ASAP7_75t_R + PLACED ( 22300 8100 ) N ;
  - c189 INVx1_ASAP7_75t_R + PLACED ( 24000 8100 ) N ;
  - c190 INVx1_ASAP7_75t_R + PLACED ( 25700 8100 ) N ;
  - c191 INVx1_ASAP7_75t_R + PLACED ( 27400 8100 ) N ;
  - c192 INVx1_ASAP7_75t_R + PLACED ( 29100 8100 ) N ;
  - c193 INVx1_ASAP7_75t_R + PLACED ( 30800 8100 ) N ;
  - c194 INVx1_ASAP7_75t_R + PLACED ( 32500 8100 ) N ;
  - c195 INVx1_ASAP7_75t_R + PLACED ( 34200 8100 ) N ;
  - c196 INVx1_ASAP7_75t_R + PLACED ( 35900 8100 ) N ;
  - c197 INVx1_ASAP7_75t_R + PLACED ( 37600 8100 ) N ;
  - c198 INVx1_ASAP7_75t_R + PLACED ( 39300 8100 ) N ;
  - c199 INVx1_ASAP7_75t_R + PLACED ( 41000 8100 ) N ;
  - c200 INVx1_ASAP7_75t_R + PLACED ( 42700 8100 ) N ;
  - c201 INVx1_ASAP7_75t_R + PLACED ( 44400 8100 ) N ;
  - c202 INVx1_ASAP7_75t_R + PLACED ( 46100 8100 ) N ;
  - c203 INVx1_ASAP7_75t_R + PLACED ( 47800 8100 ) N ;
  - c204 INVx1_ASAP7_75t_R + PLACED ( 49500 8100 ) N ;
  - c205 INVx1_ASAP7_75t_R + PLACED ( 51200 8100 ) N ;
  - c206 INVx1_ASAP7_75t_R + PLACED ( 52900 8100 ) N ;
  - c207 INVx1_ASAP7_75t_R + PLACED ( 54600 8100 ) N ;
  - c208 INVx1_ASAP7_75t_R + PLACED ( 56300 8100 ) N ;
  - c209 INVx1_ASAP7_75t_R + PLACED ( 58000 8100 ) N ;
  - c210 INVx1_ASAP7_75t_R + PLACED ( 200 9450 ) N ;
  - c211 INVx1_ASAP7_75t_R + PLACED ( 1900 9450 ) N ;
  - c212 INVx1_ASAP7_75t_R + PLACED ( 3600 9450 ) N ;
  - c213 INVx1_ASAP7_75t_R + PLACED ( 5300 9450 ) N ;
  - c214 INVx1_ASAP7_75t_R + PLACED ( 7000 9450 ) N ;
  - c215 INVx1_ASAP7_75t_R + PLACED ( 8700 9450 ) N ;
  - c216 INVx1_ASAP7_75t_R + PLACED ( 10400 9450 ) N ;
  - c217 INVx1_ASAP7_75t_R + PLACED ( 12100 9450 ) N ;
  - c218 INVx1_ASAP7_75t_R + PLACED ( 13800 9450 ) N ;
  - c219 INVx1_ASAP7_75t_R + PLACED ( 15500 9450 ) N ;
  - c220 INVx1_ASAP7_75t_R + PLACED ( 17200 9450 ) N ;
  - c221 INVx1_ASAP7_75t_R + PLACED ( 18900 9450 ) N ;
  - c222 INVx1_ASAP7_75t_R + PLACED ( 20600 9450 ) N ;
  - c223 INVx1_ASAP7_75t_R + PLACED ( 22300 9450 ) N ;
  - c224 INVx1_ASAP7_75t_R + PLACED ( 24000 9450 ) N ;
  - c225 INVx1_ASAP7_75t_R + PLACED ( 25700 9450 ) N ;
  - c226 INVx1_ASAP7_75t_R + PLACED ( 27400 9450 ) N ;
  - c227 INVx1_ASAP7_75t_R + PLACED ( 29100 9450 ) N ;
  - c228 INVx1_ASAP7_75t_R + PLACED ( 30800 9450 ) N ;
  - c229 INVx1_ASAP7_75t_R + PLACED ( 32500 9450 ) N ;
  - c230 INVx1_ASAP7_75t_R + PLACED ( 34200 9450 ) N ;
  - c231 INVx1_ASAP7_75t_R + PLACED ( 35900 9450 ) N ;
  - c232 INVx1_ASAP7_75t_R + PLACED ( 37600 9450 ) N ;
  - c233 INVx1_ASAP7_75t_R + PLACED ( 39300 9450 ) N ;
  - c234 INVx1_ASAP7_75t_R + PLACED ( 41000 9450 ) N ;
  - c235 INVx1_ASAP7_75t_R + PLACED ( 42700 9450 ) N ;
  - c236 INVx1_ASAP7_75t_R + PLACED ( 44400 9450 ) N ;
  - c237 INVx1_ASAP7_75t_R + PLACED ( 46100 9450 ) N ;
  - c238 INVx1_ASAP7_75t_R + PLACED ( 47800 9450 ) N ;
  - c239 INVx1_ASAP7_75t_R + PLACED ( 49500 9450 ) N ;
  - c240 INVx1_ASAP7_75t_R + PLACED ( 51200 9450 ) N ;
  - c241 INVx1_ASAP7_75t_R + PLACED ( 52900 9450 ) N ;
  - c242 INVx1_ASAP7_75t_R + PLACED ( 54600 9450 ) N ;
  - c243 INVx1_ASAP7_75t_R + PLACED ( 56300 9450 ) N ;
  - c244 INVx1_ASAP7_75t_R + PLACED ( 58000 9450 ) N ;
  - c245 INVx1_ASAP7_75t_R + PLACED ( 200 10800 ) N ;
  - c246 INVx1_ASAP7_75t_R + PLACED ( 1900 10800 ) N ;
  - c247 INVx1_ASAP7_75t_R + PLACED ( 3600 10800 ) N ;
  - c248 INVx1_ASAP7_75t_R + PLACED ( 5300 10800 ) N ;
  - c249 INVx1_ASAP7_75t_R + PLACED ( 7000 10800 ) N ;
  - c250 INVx1_ASAP7_75t_R + PLACED ( 8700 10800 ) N ;
  - c251 INVx1_ASAP7_75t_R + PLACED ( 10400 10800 ) N ;
  - c252 INVx1_ASAP7_75t_R + PLACED ( 12100 10800 ) N ;
  - c253 INVx1_ASAP7_75t_R + PLACED ( 13800 10800 ) N ;
  - c254 INVx1_ASAP7_75t_R + PLACED ( 15500 10800 ) N ;
  - c255 INVx1_ASAP7_75t_R + PLACED ( 17200 10800 ) N ;
  - c256 INVx1_ASAP7_75t_R + PLACED ( 18900 10800 ) N ;
  - c257 INVx1_ASAP7_75t_R + PLACED ( 20600 10800 ) N ;
  - c258 INVx1_ASAP7_75t_R + PLACED ( 22300 10800 ) N ;
  - c259 INVx1_ASAP7_75t_R + PLACED ( 24000 10800 ) N ;
  - c260 INVx1_ASAP7_75t_R + PLACED ( 25700 10800 ) N ;
  - c261 INVx1_ASAP7_75t_R + PLACED ( 27400 10800 ) N ;
  - c262 INVx1_ASAP7_75t_R + PLACED ( 29100 10800 ) N ;
  - c263 INVx1_ASAP7_75t_R + PLACED ( 30800 10800 ) N ;
  - c264 INVx1_ASAP7_75t_R + PLACED ( 32500 10800 ) N ;
  - c265 INVx1_ASAP7_75t_R + PLACED ( 34200 10800 ) N ;
  - c266 INVx1_ASAP7_75t_R + PLACED ( 35900 10800 ) N ;
  - c267 INVx1_ASAP7_75t_R + PLACED ( 37600 10800 ) N ;
  - c268 INVx1_ASAP7_75t_R + PLACED ( 39300 10800 ) N ;
  - c269 INVx1_ASAP7_75t_R + PLACED ( 41000 10800 ) N ;
  - c270 INVx1_ASAP7_75t_R + PLACED ( 42700 10800 ) N ;
  - c271 INVx1_ASAP7_75t_R + PLACED ( 44400 10800 ) N ;
  - c272 INVx1_ASAP7_75t_R + PLACED ( 46100 10800 ) N ;
  - c273 INVx1_ASAP7_75t_R + PLACED ( 47800 10800 ) N ;
  - c274 INVx1_ASAP7_75t_R + PLACED ( 49500 10800 ) N ;
  - c275 INVx1_ASAP7_75t_R + PLACED ( 51200 10800 ) N ;
  - c276 INVx1_ASAP7_75t_R + PLACED ( 52900 10800 ) N ;
  - c277 INVx1_ASAP7_75t_R + PLACED ( 54600 10800 ) N ;
  - c278 INVx1_ASAP7_75t_R + PLACED ( 56300 10800 ) N ;
  - c279 INVx1_ASAP7_75t_R + PLACED ( 58000 10800 ) N ;
  - c280 INVx1_ASAP7_75t_R + PLACED ( 200 12150 ) N ;
  - c281 INVx1_ASAP7_75t_R + PLACED ( 1900 12150 ) N ;
  - c282 INVx1_ASAP7_75t_R + PLACED ( 3600 12150 ) N ;
  - c283 INVx1_ASAP7_75t_R + PLACED ( 5300 12150 ) N ;
  - c284 INVx1_ASAP7_75t_R + PLACED ( 7000 12150 ) N ;
  - c285 INVx1_ASAP7_75t_R + PLACED ( 8700 12150 ) N ;
  - c286 INVx1_ASAP7_75t_R + PLACED ( 10400 12150 ) N ;
  - c287 INVx1_ASAP7_75t_R + PLACED ( 12100 12150 ) N ;
  - c288 INVx1_ASAP7_75t_R + PLACED ( 13800 12150 ) N ;
  - c289 INVx1_ASAP7_75t_R + PLACED ( 15500 12150 ) N ;
  - c290 INVx1_ASAP7_75t_R + PLACED ( 17200 12150 ) N ;
  - c291 INVx1_ASAP7_75t_R + PLACED ( 18900 12150 ) N ;
  - c292 INVx1_ASAP7_75t_R + PLACED ( 20600 12150 ) N ;
  - c293 INVx1_ASAP7_75t_R + PLACED ( 22300 12150 ) N ;
  - c294 INVx1_ASAP7_75t_R + PLACED ( 24000 12150 ) N ;
  - c295 INVx1_ASAP7_75t_R + PLACED ( 25700 12150 ) N ;
  - c296 INVx1_ASAP7_75t_R + PLACED ( 27400 12150 ) N ;
  - c297 INVx1_ASAP7_75t_R + PLACED ( 29100 12150 ) N ;
  - c298 INVx1_ASAP7_75t_R + PLACED ( 30800 12150 ) N ;
  - c299 INVx1_ASAP7_75t_R + PLACED ( 32500 12150 ) N ;
  - c300 INVx1_ASAP7_75t_R + PLACED ( 34200 12150 ) N ;
  - c301 INVx1_ASAP7_75t_R + PLACED ( 35900 12150 ) N ;
  - c302 INVx1_ASAP7_75t_R + PLACED ( 37600 12150 ) N ;
  - c303 INVx1_ASAP7_75t_R + PLACED ( 39300 12150 ) N ;
  - c304 INVx1_ASAP7_75t_R + PLACED ( 41000 12150 ) N ;
  - c305 INVx1_ASAP7_75t_R + PLACED ( 42700 12150 ) N ;
  - c306 INVx1_ASAP7_75t_R + PLACED ( 44400 12150 ) N ;
  - c307 INVx1_ASAP7_75t_R + PLACED ( 46100 12150 ) N ;
  - c308 INVx1_ASAP7_75t_R + PLACED ( 47800 12150 ) N ;
  - c309 INVx1_ASAP7_75t_R + PLACED ( 49500 12150 ) N ;
  - c310 INVx1_ASAP7_75t_R + PLACED ( 51200 12150 ) N ;
  - c311 INVx1_ASAP7_75t_R + PLACED ( 52900 12150 ) N ;
  - c312 INVx1_ASAP7_75t_R + PLACED ( 54600 12150 ) N ;
  - c313 INVx1_ASAP7_75t_R + PLACED ( 56300 12150 ) N ;
  - c314 INVx1_ASAP7_75t_R + PLACED ( 58000 12150 ) N ;
  - c315 INVx1_ASAP7_75t_R + PLACED ( 200 13500 ) N ;
  - c316 INVx1_ASAP7_75t_R + PLACED ( 1900 13500 ) N ;
  - c317 INVx1_ASAP7_75t_R + PLACED ( 3600 13500 ) N ;
  - c318 INVx1_ASAP7_75t_R + PLACED ( 5300 13500 ) N ;
  - c319 INVx1_ASAP7_75t_R + PLACED ( 7000 13500 ) N ;
  - c320 INVx1_ASAP7_75t_R + PLACED ( 8700 13500 ) N ;
  - c321 INVx1_ASAP7_75t_R + PLACED ( 10400 13500 ) N ;
  - c322 INVx1_ASAP7_75t_R + PLACED ( 12100 13500 ) N ;
  - c323 INVx1_ASAP7_75t_R + PLACED ( 13800 13500 ) N ;
  - c324 INVx1_ASAP7_75t_R + PLACED ( 15500 13500 ) N ;
  - c325 INVx1_ASAP7_75t_R + PLACED ( 17200 13500 ) N ;
  - c326 INVx1_ASAP7_75t_R + PLACED ( 18900 13500 ) N ;
  - c327 INVx1_ASAP7_75t_R + PLACED ( 20600 13500 ) N ;
  - c328 INVx1_ASAP7_75t_R + PLACED ( 22300 13500 ) N ;
  - c329 INVx1_ASAP7_75t_R + PLACED ( 24000 13500 ) N ;
  - c330 INVx1_ASAP7_75t_R + PLACED ( 25700 13500 ) N ;
  - c331 INVx1_ASAP7_75t_R + PLACED ( 27400 13500 ) N ;
  - c332 INVx1_ASAP7_75t_R + PLACED ( 29100 13500 ) N ;
  - c333 INVx1_ASAP7_75t_R + PLACED ( 30800 13500 ) N ;
  - c334 INVx1_ASAP7_75t_R + PLACED ( 32500 13500 ) N ;
  - c335 INVx1_ASAP7_75t_R + PLACED ( 34200 13500 ) N ;
  - c336 INVx1_ASAP7_75t_R + PLACED ( 35900 13500 ) N ;
  - c337 INVx1_ASAP7_75t_R + PLACED ( 37600 13500 ) N ;
  - c338 INVx1_ASAP7_75t_R + PLACED ( 39300 13500 ) N ;
  - c339 INVx1_ASAP7_75t_R + PLACED ( 41000 13500 ) N ;
  - c340 INVx1_ASAP7_75t_R + PLACED ( 42700 13500 ) N ;
  - c341 INVx1_ASAP7_75t_R + PLACED ( 44400 13500 ) N ;
  - c342 INVx1_ASAP7_75t_R + PLACED ( 46100 13500 ) N ;
  - c343 INVx1_ASAP7_75t_R + PLACED ( 47800 13500 ) N ;
  - c344 INVx1_ASAP7_75t_R + PLACED ( 49500 13500 ) N ;
  - c345 INVx1_ASAP7_75t_R + PLACED ( 51200 13500 ) N ;
  - c346 INVx1_ASAP7_75t_R + PLACED ( 52900 13500 ) N ;
  - c347 INVx1_ASAP7_75t_R + PLACED ( 54600 13500 ) N ;
  - c348 INVx1_ASAP7_75t_R + PLACED ( 56300 13500 ) N ;
  - c349 INVx1_ASAP7_75t_R + PLACED ( 58000 13500 ) N ;
  - c350 INVx1_ASAP7_75t_R + PLACED ( 200 14850 ) N ;
  - c351 INVx1_ASAP7_75t_R + PLACED ( 1900 14850 ) N ;
  - c352 INVx1_ASAP7_75t_R + PLACED ( 3600 14850 ) N ;
  - c353 INVx1_ASAP7_75t_R + PLACED ( 5300 14850 ) N ;
  - c354 INVx1_ASAP7_75t_R + PLACED ( 7000 14850 ) N ;
  - c355 INVx1_ASAP7_75t_R + PLACED ( 8700 14850 ) N ;
  - c356 INVx1_ASAP7_75t_R + PLACED ( 10400 14850 ) N ;
  - c357 INVx1_ASAP7_75t_R + PLACED ( 12100 14850 ) N ;
  - c358 INVx1_ASAP7_75t_R + PLACED ( 13800 14850 ) N ;
  - c359 INVx1_ASAP7_75t_R + PLACED ( 15500 14850 ) N ;
  - c360 INVx1_ASAP7_75t_R + PLACED ( 17200 14850 ) N ;
  - c361 INVx1_ASAP7_75t_R + PLACED ( 18900 14850 ) N ;
  - c362 INVx1_ASAP7_75t_R + PLACED ( 20600 14850 ) N ;
  - c363 INVx1_ASAP7_75t_R + PLACED ( 22300 14850 ) N ;
  - c364 INVx1_ASAP7_75t_R + PLACED ( 24000 14850 ) N ;
  - c365 INVx1_ASAP7_75t_R + PLACED ( 25700 14850 ) N ;
  - c366 INVx1_ASAP7_75t_R + PLACED ( 27400 14850 ) N ;
  - c367 INVx1_ASAP7_75t_R + PLACED ( 29100 14850 ) N ;
  - c368 INVx1_ASAP7_75t_R + PLACED ( 30800 14850 ) N ;
  - c369 INVx1_ASAP7_75t_R + PLACED ( 32500 14850 ) N ;
  - c370 INVx1_ASAP7_75t_R + PLACED ( 34200 14850 ) N ;
  - c371 INVx1_ASAP7_75t_R + PLACED ( 35900 14850 ) N ;
  - c372 INVx1_ASAP7_75t_R + PLACED ( 37600 14850 ) N ;
  - c373 INVx1_ASAP7_75t_R + PLACED ( 39300 14850 ) N ;
  - c374 INVx1_ASAP7_75t_R + PLACED ( 41000 14850 ) N ;
  - c375 INVx1_ASAP7_75t_R + PLACED ( 42700 14850 ) N ;
  - c376 INVx1_ASAP7_75t_R + PLACED ( 44400 14850 ) N ;
  - c377 INVx1_ASAP7_75t_R + PLACED ( 46100 14850 ) N ;
  - c378 INVx1_ASAP7_75t_R + PLACED ( 47800 14850 ) N ;
  - c379 INVx1_ASAP7_75t_R + PLACED ( 49500 14850 ) N ;
  - c380 INVx1_ASAP7_75t_R + PLACED ( 51200 14850 ) N ;
  - c381 INVx1_ASAP7_75t_R + PLACED ( 52900 14850 ) N ;
  - c382 INVx1_ASAP7_75t_R + PLACED ( 54600 14850 ) N ;
  - c383 INVx1_ASAP7_75t_R + PLACED ( 56300 14850 ) N ;
  - c384 INVx1_ASAP7_75t_R + PLACED ( 58000 14850 ) N ;
  - c385 INVx1_ASAP7_75t_R + PLACED ( 200 16200 ) N ;
  - c386 INVx1_ASAP7_75t_R + PLACED ( 1900 16200 ) N ;
  - c387 INVx1_ASAP7_75t_R + PLACED ( 3600 16200 ) N ;
  - c388 INVx1_ASAP7_75t_R + PLACED ( 5300 16200 ) N ;
  - c389 INVx1_ASAP7_75t_R + PLACED ( 7000 16200 ) N ;
  - c390 INVx1_ASAP7_75t_R + PLACED ( 8700 16200 ) N ;
  - c391 INVx1_ASAP7_75t_R + PLACED ( 10400 16200 ) N ;
  - c392 INVx1_ASAP7_75t_R + PLACED ( 12100 16200 ) N ;
  - c393 INVx1_ASAP7_75t_R + PLACED ( 13800 16200 ) N ;
  - c394 INVx1_ASAP7_75t_R + PLACED ( 15500 16200 ) N ;
  - c395 INVx1_ASAP7_75t_R + PLACED ( 17200 16200 ) N ;
  - c396 INVx1_ASAP7_75t_R + PLACED ( 18900 16200 ) N ;
  - c397 INVx1_ASAP7_75t_R + PLACED ( 20600 16200 ) N ;
  - c398 INVx1_ASAP7_75t_R + PLACED ( 22300 16200 ) N ;
  - c399 INVx1_ASAP7_75t_R + PLACED ( 24000 16200 ) N ;
  - c400 INVx1_ASAP7_75t_R + PLACED ( 25700 16200 ) N ;
  - c401 INVx1_ASAP7_75t_R + PLACED ( 27400 16200 ) N ;
  - c402 INVx1_ASAP7_75t_R + PLACED ( 29100 16200 ) N ;
  - c403 INVx1_ASAP7_75t_R + PLACED ( 30800 16200 ) N ;
  - c404 INVx1_ASAP7_75t_R + PLACED ( 32500 16200 ) N ;
  - c405 INVx1_ASAP7_75t_R + PLACED ( 34200 16200 ) N ;
  - c406 INVx1_ASAP7_75t_R + PLACED ( 35900 16200 ) N ;
  - c407 INVx1_ASAP7_75t_R + PLACED ( 37600 16200 ) N ;
  - c408 INVx1_ASAP7_75t_R + PLACED ( 39300 16200 ) N ;
  - c409 INVx1_ASAP7_75t_R + PLACED ( 41000 16200 ) N ;
  - c410 INVx1_ASAP7_75t_R + PLACED ( 42700 16200 ) N ;
  - c411 INVx1_ASAP7_75t_R + PLACED ( 44400 16200 ) N ;
  - c412 INVx1_ASAP7_75t_R + PLACED ( 46100 16200 ) N ;
  - c413 INVx1_ASAP7_75t_R + PLACED ( 47800 16200 ) N ;
  - c414 INVx1_ASAP7_75t_R + PLACED ( 49500 16200 ) N ;
  - c415 INVx1_ASAP7_75t_R + PLACED ( 51200 16200 ) N ;
  - c416 INVx1_ASAP7_75t_R + PLACED ( 52900 16200 ) N ;
  - c417 INVx1_ASAP7_75t_R + PLACED ( 54600 16200 ) N ;
  - c418 INVx1_ASAP7_75t_R + PLACED ( 56300 16200 ) N ;
  - c419 INVx1_ASAP7_75t_R + PLACED ( 58000 16200 ) N ;
  - c420 INVx1_ASAP7_75t_R + PLACED ( 200 17550 ) N ;
  - c421 INVx1_ASAP7_75t_R + PLACED ( 1900 17550 ) N ;
  - c422 INVx1_ASAP7_75t_R + PLACED ( 3600 17550 ) N ;
  - c423 INVx1_ASAP7_75t_R + PLACED ( 5300 17550 ) N ;
  - c424 INVx1_ASAP7_75t_R + PLACED ( 7000 17550 ) N ;
  - c425 INVx1_ASAP7_75t_R + PLACED ( 8700 17550 ) N ;
  - c426 INVx1_ASAP7_75t_R + PLACED ( 10400 17550 ) N ;
  - c427 INVx1_ASAP7_75t_R + PLACED ( 12100 17550 ) N ;
  - c428 INVx1_ASAP7_75t_R + PLACED ( 13800 17550 ) N ;
  - c429 INVx1_ASAP7_75t_R + PLACED ( 15500 17550 ) N ;
  - c430 INVx1_ASAP7_75t_R + PLACED ( 17200 17550 ) N ;
  - c431 INVx1_ASAP7_75t_R + PLACED ( 18900 17550 ) N ;
  - c432 INVx1_ASAP7_75t_R + PLACED ( 20600 17550 ) N ;
  - c433 INVx1_ASAP7_75t_R + PLACED ( 22300 17550 ) N ;
  - c434 INVx1_ASAP7_75t_R + PLACED ( 24000 17550 ) N ;
  - c435 INVx1_ASAP7_75t_R + PLACED ( 25700 17550 ) N ;
  - c436 INVx1_ASAP7_75t_R + PLACED ( 27400 17550 ) N ;
  - c437 INVx1_ASAP7_75t_R + PLACED ( 29100 17550 ) N ;
  - c438 INVx1_ASAP7_75t_R + PLACED ( 30800 17550 ) N ;
  - c439 INVx1_ASAP7_75t_R + PLACED ( 32500 17550 ) N ;
  - c440 INVx1_ASAP7_75t_R + PLACED ( 34200 17550 ) N ;
  - c441 INVx1_ASAP7_75t_R + PLACED ( 35900 17550 ) N ;
  - c442 INVx1_ASAP7_75t_R + PLACED ( 37600 17550 ) N ;
  - c443 INVx1_ASAP7_75t_R + PLACED ( 39300 17550 ) N ;
  - c444 INVx1_ASAP7_75t_R + PLACED ( 41000 17550 ) N ;
  - c445 INVx1_ASAP7_75t_R + PLACED ( 42700 17550 ) N ;
  - c446 INVx1_ASAP7_75t_R + PLACED ( 44400 17550 ) N ;
  - c447 INVx1_ASAP7_75t_R + PLACED ( 46100 17550 ) N ;
  - c448 INVx1_ASAP7_75t_R + PLACED ( 47800 17550 ) N ;
  - c449 INVx1_ASAP7_75t_R + PLACED ( 49500 17550 ) N ;
  - c450 INVx1_ASAP7_75t_R + PLACED ( 51200 17550 ) N ;
  - c451 INVx1_ASAP7_75t_R + PLACED ( 52900 17550 ) N ;
  - c452 INVx1_ASAP7_75t_R + PLACED ( 54600 17550 ) N ;
  - c453 INVx1_ASAP7_75t_R + PLACED ( 56300 17550 ) N ;
  - c454 INVx1_ASAP7_75t_R + PLACED ( 58000 17550 ) N ;
  - c455 INVx1_ASAP7_75t_R + PLACED ( 200 18900 ) N ;
  - c456 INVx1_ASAP7_75t_R + PLACED ( 1900 18900 ) N ;
  - c457 INVx1_ASAP7_75t_R + PLACED ( 3600 18900 ) N ;
  - c458 INVx1_ASAP7_75t_R + PLACED ( 5300 18900 ) N ;
  - c459 INVx1_ASAP7_75t_R + PLACED ( 7000 18900 ) N ;
  - c460 INVx1_ASAP7_75t_R + PLACED ( 8700 18900 ) N ;
  - c461 INVx1_ASAP7_75t_R + PLACED ( 10400 18900 ) N ;
  - c462 INVx1_ASAP7_75t_R + PLACED ( 12100 18900 ) N ;
  - c463 INVx1_ASAP7_75t_R + PLACED ( 13800 18900 ) N ;
  - c464 INVx1_ASAP7_75t_R + PLACED ( 15500 18900 ) N ;
  - c465 INVx1_ASAP7_75t_R + PLACED ( 17200 18900 ) N ;
  - c466 INVx1_ASAP7_75t_R + PLACED ( 18900 18900 ) N ;
  - c467 INVx1_ASAP7_75t_R + PLACED ( 20600 18900 ) N ;
  - c468 INVx1_ASAP7_75t_R + PLACED ( 22300 18900 ) N ;
  - c469 INVx1_ASAP7_75t_R + PLACED ( 24000 18900 ) N ;
  - c470 INVx1_ASAP7_75t_R + PLACED ( 25700 18900 ) N ;
  - c471 INVx1_ASAP7_75t_R + PLACED ( 27400 18900 ) N ;
  - c472 INVx1_ASAP7_75t_R + PLACED ( 29100 18900 ) N ;
  - c473 INVx1_ASAP7_75t_R + PLACED ( 30800 18900 ) N ;
  - c474 INVx1_ASAP7_75t_R + PLACED ( 32500 18900 ) N ;
  - c475 INVx1_ASAP7_75t_R + PLACED ( 34200 18900 ) N ;
  - c476 INVx1_ASAP7_75t_R + PLACED ( 35900 18900 ) N ;
  - c477 INVx1_ASAP7_75t_R + PLACED ( 37600 18900 ) N ;
  - c478 INVx1_ASAP7_75t_R + PLACED ( 39300 18900 ) N ;
  - c479 INVx1_ASAP7_75t_R + PLACED ( 41000 18900 ) N ;
  - c480 INVx1_ASAP7_75t_R + PLACED ( 42700 18900 ) N ;
  - c481 INVx1_ASAP7_75t_R + PLACED ( 44400 18900 ) N ;
  - c482 INVx1_ASAP7_75t_R + PLACED ( 46100 18900 ) N ;
  - c483 INVx1_ASAP7_75t_R + PLACED ( 47800 18900 ) N ;
  - c484 INVx1_ASAP7_75t_R + PLACED ( 49500 18900 ) N ;
  - c485 INVx1_ASAP7_75t_R + PLACED ( 51200 18900 ) N ;
  - c486 INVx1_ASAP7_75t_R + PLACED ( 52900 18900 ) N ;
  - c487 INVx1_ASAP7_75t_R + PLACED ( 54600 18900 ) N ;
  - c488 INVx1_ASAP7_75t_R + PLACED ( 56300 18900 ) N ;
  - c489 INVx1_ASAP7_75t_R + PLACED ( 58000 18900 ) N ;
  - c490 INVx1_ASAP7_75t_R + PLACED ( 200 20250 ) N ;
  - c491 INVx1_ASAP7_75t_R + PLACED ( 1900 20250 ) N ;
  - c492 INVx1_ASAP7_75t_R + PLACED ( 3600 20250 ) N ;
  - c493 INVx1_ASAP7_75t_R + PLACED ( 5300 20250 ) N ;
  - c494 INVx1_ASAP7_75t_R + PLACED ( 7000 20250 ) N ;
  - c495 INVx1_ASAP7_75t_R + PLACED ( 8700 20250 ) N ;
  - c496 INVx1_ASAP7_75t_R + PLACED ( 10400 20250 ) N ;
  - c497 INVx1_ASAP7_75t_R + PLACED ( 12100 20250 ) N ;
  - c498 INVx1_ASAP7_75t_R + PLACED ( 13800 20250 ) N ;
  - c499 INVx1_ASAP7_75t_R + PLACED ( 15500 20250 ) N ;
  - c500 INVx1_ASAP7_75t_R + PLACED ( 17200 20250 ) N ;
  - c501 INVx1_ASAP7_75t_R + PLACED ( 18900 20250 ) N ;
  - c502 INVx1_ASAP7_75t_R + PLACED ( 20600 20250 ) N ;
  - c503 INVx1_ASAP7_75t_R + PLACED ( 22300 20250 ) N ;
  - c504 INVx1_ASAP7_75t_R + PLACED ( 24000 20250 ) N ;
  - c505 INVx1_ASAP7_75t_R + PLACED ( 25700 20250 ) N ;
  - c506 INVx1_ASAP7_75t_R + PLACED ( 27400 20250 ) N ;
  - c507 INVx1_ASAP7_75t_R + PLACED ( 29100 20250 ) N ;
  - c508 INVx1_ASAP7_75t_R + PLACED ( 30800 20250 ) N ;
  - c509 INVx1_ASAP7_75t_R + PLACED ( 32500 20250 ) N ;
  - c510 INVx1_ASAP7_75t_R + PLACED ( 34200 20250 ) N ;
  - c511 INVx1_ASAP7_75t_R + PLACED ( 35900 20250 ) N ;
  - c512 INVx1_ASAP7_75t_R + PLACED ( 37600 20250 ) N ;
  - c513 INVx1_ASAP7_75t_R + PLACED ( 39300 20250 ) N ;
  - c514 INVx1_ASAP7_75t_R + PLACED ( 41000 20250 ) N ;
  - c515 INVx1_ASAP7_75t_R + PLACED ( 42700 20250 ) N ;
  - c516 INVx1_ASAP7_75t_R + PLACED ( 44400 20250 ) N ;
  - c517 INVx1_ASAP7_75t_R + PLACED ( 46100 20250 ) N ;
  - c518 INVx1_ASAP7_75t_R + PLACED ( 47800 20250 ) N ;
  - c519 INVx1_ASAP7_75t_R + PLACED ( 49500 20250 ) N ;
  - c520 INVx1_ASAP7_75t_R + PLACED ( 51200 20250 ) N ;
  - c521 INVx1_ASAP7_75t_R + PLACED ( 52900 20250 ) N ;
  - c522 INVx1_ASAP7_75t_R + PLACED ( 54600 20250 ) N ;
  - c523 INVx1_ASAP7_75t_R + PLACED ( 56300 20250 ) N ;
  - c524 INVx1_ASAP7_75t_R + PLACED ( 58000 20250 ) N ;
  - c525 INVx1_ASAP7_75t_R + PLACED ( 200 21600 ) N ;
  - c526 INVx1_ASAP7_75t_R + PLACED ( 1900 21600 ) N ;
  - c527 INVx1_ASAP7_75t_R + PLACED ( 3600 21600 ) N ;
  - c528 INVx1_ASAP7_75t_R + PLACED ( 5300 21600 ) N ;
  - c529 INVx1_ASAP7_75t_R + PLACED ( 7000 21600 ) N ;
  - c530 INVx1_ASAP7_75t_R + PLACED ( 8700 21600 ) N ;
  - c531 INVx1_ASAP7_75t_R + PLACED ( 10400 21600 ) N ;
  - c532 INVx1_ASAP7_75t_R + PLACED ( 12100 21600 ) N ;
  - c533 INVx1_ASAP7_75t_R + PLACED ( 13800 21600 ) N ;
  - c534 INVx1_ASAP7_75t_R + PLACED ( 15500 21600 ) N ;
  - c535 INVx1_ASAP7_75t_R + PLACED ( 17200 21600 ) N ;
  - c536 INVx1_ASAP7_75t_R + PLACED ( 18900 21600 ) N ;
  - c537 INVx1_ASAP7_75t_R + PLACED ( 20600 21600 ) N ;
  - c538 INVx1_ASAP7_75t_R + PLACED ( 22300 21600 ) N ;
  - c539 INVx1_ASAP7_75t_R + PLACED ( 24000 21600 ) N ;
  - c540 INVx1_ASAP7_75t_R + PLACED ( 25700 21600 ) N ;
  - c541 INVx1_ASAP7_75t_R + PLACED ( 27400 21600 ) N ;
  - c542 INVx1_ASAP7_75t_R + PLACED ( 29100 21600 ) N ;
  - c543 INVx1_ASAP7_75t_R + PLACED ( 30800 21600 ) N ;
  - c544 INVx1_ASAP7_75t_R + PLACED ( 32500 21600 ) N ;
  - c545 INVx1_ASAP7_75t_R + PLACED ( 34200 21600 ) N ;
  - c546 INVx1_ASAP7_75t_R + PLACED ( 35900 21600 ) N ;
  - c547 INVx1_ASAP7_75t_R + PLACED ( 37600 21600 ) N ;
  - c548 INVx1_ASAP7_75t_R + PLACED ( 39300 21600 ) N ;
  - c549 INVx1_ASAP7_75t_R + PLACED ( 41000 21600 ) N ;
  - c550 INVx1_ASAP7_75t_R + PLACED ( 42700 21600 ) N ;
  - c551 INVx1_ASAP7_75t_R + PLACED ( 44400 21600 ) N ;
  - c552 INVx1_ASAP7_75t_R + PLACED ( 46100 21600 ) N ;
  - c553 INVx1_ASAP7_75t_R + PLACED ( 47800 21600 ) N ;
  - c554 INVx1_ASAP7_75t_R + PLACED ( 49500 21600 ) N ;
  - c555 INVx1_ASAP7_75t_R + PLACED ( 51200 21600 ) N ;
  - c556 INVx1_ASAP7_75t_R + PLACED ( 52900 21600 ) N ;
  - c557 INVx1_ASAP7_75t_R + PLACED ( 54600 21600 ) N ;
  - c558 INVx1_ASAP7_75t_R + PLACED ( 56300 21600 ) N ;
  - c559 INVx1_ASAP7_75t_R + PLACED ( 58000 21600 ) N ;
  - c560 INVx1_ASAP7_75t_R + PLACED ( 200 22950 ) N ;
  - c561 INVx1_ASAP7_75t_R + PLACED ( 1900 22950 ) N ;
  - c562 INVx1_ASAP7_75t_R + PLACED ( 3600 22950 ) N ;
  - c563 INVx1_ASAP7_75t_R + PLACED ( 5300 22950 ) N ;
  - c564 INVx1_ASAP7_75t_R + PLACED ( 7000 22950 ) N ;
  - c565 INVx1_ASAP7_75t_R + PLACED ( 8700 22950 ) N ;
  - c566 INVx1_ASAP7_75t_R + PLACED ( 10400 22950 ) N ;
  - c567 INVx1_ASAP7_75t_R + PLACED ( 12100 22950 ) N ;
  - c568 INVx1_ASAP7_75t_R + PLACED ( 13800 22950 ) N ;
  - c569 INVx1_ASAP7_75t_R + PLACED ( 15500 22950 ) N ;
  - c570 INVx1_ASAP7_75t_R + PLACED ( 17200 22950 ) N ;
  - c571 INVx1_ASAP7_75t_R + PLACED ( 18900 22950 ) N ;
  - c572 INVx1_ASAP7_75t_R + PLACED ( 20600 22950 ) N ;
  - c573 INVx1_ASAP7_75t_R + PLACED ( 22300 22950 ) N ;
  - c574 INVx1_ASAP7_75t_R + PLACED ( 24000 22950 ) N ;
  - c575 INVx1_ASAP7_75t_R + PLACED ( 25700 22950 ) N ;
  - c576 INVx1_ASAP7_75t_R + PLACED ( 27400 22950 ) N ;
  - c577 INVx1_ASAP7_75t_R + PLACED ( 29100 22950 ) N ;
  - c578 INVx1_ASAP7_75t_R + PLACED ( 30800 22950 ) N ;
  - c579 INVx1_ASAP7_75t_R + PLACED ( 32500 22950 ) N ;
  - c580 INVx1_ASAP7_75t_R + PLACED ( 34200 22950 ) N ;
  - c581 INVx1_ASAP7_75t_R + PLACED ( 35900 22950 ) N ;
  - c582 INVx1_ASAP7_75t_R + PLACED ( 37600 22950 ) N ;
  - c583 INVx1_ASAP7_75t_R + PLACED ( 39300 22950 ) N ;
  - c584 INVx1_ASAP7_75t_R + PLACED ( 41000 22950 ) N ;
  - c585 INVx1_ASAP7_75t_R + PLACED ( 42700 22950 ) N ;
  - c586 INVx1_ASAP7_75t_R + PLACED ( 44400 22950 ) N ;
  - c587 INVx1_ASAP7_75t_R + PLACED ( 46100 22950 ) N ;
  - c588 INVx1_ASAP7_75t_R + PLACED ( 47800 22950 ) N ;
  - c589 INVx1_ASAP7_75t_R + PLACED ( 49500 22950 ) N ;
  - c590 INVx1_ASAP7_75t_R + PLACED ( 51200 22950 ) N ;
  - c591 INVx1_ASAP7_75t_R + PLACED ( 52900 22950 ) N ;
  - c592 INVx1_ASAP7_75t_R + PLACED ( 54600 22950 ) N ;
  - c593 INVx1_ASAP7_75t_R + PLACED ( 56300 22950 ) N ;
  - c594 INVx1_ASAP7_75t_R + PLACED ( 58000 22950 ) N ;
  - c595 INVx1_ASAP7_75t_R + PLACED ( 200 24300 ) N ;
  - c596 INVx1_ASAP7_75t_R + PLACED ( 1900 24300 ) N ;
  - c597 INVx1_ASAP7_75t_R + PLACED ( 3600 24300 ) N ;
  - c598 INVx1_ASAP7_75t_R + PLACED ( 5300 24300 ) N ;
  - c599 INVx1_ASAP7_75t_R + PLACED ( 7000 24300 ) N ;
  - c600 INVx1_ASAP7_75t_R + PLACED ( 8700 24300 ) N ;
  - c601 INVx1_ASAP7_75t_R + PLACED ( 10400 24300 ) N ;
  - c602 INVx1_ASAP7_75t_R + PLACED ( 12100 24300 ) N ;
  - c603 INVx1_ASAP7_75t_R + PLACED ( 13800 24300 ) N ;
  - c604 INVx1_ASAP7_75t_R + PLACED ( 15500 24300 ) N ;
  - c605 INVx1_ASAP7_75t_R + PLACED ( 17200 24300 ) N ;
  - c606 INVx1_ASAP7_75t_R + PLACED ( 18900 24300 ) N ;
  - c607 INVx1_ASAP7_75t_R + PLACED ( 20600 24300 ) N ;
  - c608 INVx1_ASAP7_75t_R + PLACED ( 22300 24300 ) N ;
  - c609 INVx1_ASAP7_75t_R + PLACED ( 24000 24300 ) N ;
  - c610 INVx1_ASAP7_75t_R + PLACED ( 25700 24300 ) N ;
  - c611 INVx1_ASAP7_75t_R + PLACED ( 27400 24300 ) N ;
  - c612 INVx1_ASAP7_75t_R + PLACED ( 29100 24300 ) N ;
  - c613 INVx1_ASAP7_75t_R + PLACED ( 30800 24300 ) N ;
  - c614 INVx1_ASAP7_75t_R + PLACED ( 32500 24300 ) N ;
  - c615 INVx1_ASAP7_75t_R + PLACED ( 34200 24300 ) N ;
  - c616 INVx1_ASAP7_75t_R + PLACED ( 35900 24300 ) N ;
  - c617 INVx1_ASAP7_75t_R + PLACED ( 37600 24300 ) N ;
  - c618 INVx1_ASAP7_75t_R + PLACED ( 39300 24300 ) N ;
  - c619 INVx1_ASAP7_75t_R + PLACED ( 41000 24300 ) N ;
  - c620 INVx1_ASAP7_75t_R + PLACED ( 42700 24300 ) N ;
  - c621 INVx1_ASAP7_75t_R + PLACED ( 44400 24300 ) N ;
  - c622 INVx1_ASAP7_75t_R + PLACED ( 46100 24300 ) N ;
  - c623 INVx1_ASAP7_75t_R + PLACED ( 47800 24300 ) N ;
  - c624 INVx1_ASAP7_75t_R + PLACED ( 49500 24300 ) N ;
  - c625 INVx1_ASAP7_75t_R + PLACED ( 51200 24300 ) N ;
  - c626 INVx1_ASAP7_75t_R + PLACED ( 52900 24300 ) N ;
  - c627 INVx1_ASAP7_75t_R + PLACED ( 54600 24300 ) N ;
  - c628 INVx1_ASAP7_75t_R + PLACED ( 56300 24300 ) N ;
  - c629 INVx1_ASAP7_75t_R + PLACED ( 58000 24300 ) N ;
  - c630 INVx1_ASAP7_75t_R + PLACED ( 200 25650 ) N ;
  - c631 INVx1_ASAP7_75t_R + PLACED ( 1900 25650 ) N ;
  - c632 INVx1_ASAP7_75t_R + PLACED ( 3600 25650 ) N ;
  - c633 INVx1_ASAP7_75t_R + PLACED ( 5300 25650 ) N ;
  - c634 INVx1_ASAP7_75t_R + PLACED ( 7000 25650 ) N ;
  - c635 INVx1_ASAP7_75t_R + PLACED ( 8700 25650 ) N ;
  - c636 INVx1_ASAP7_75t_R + PLACED ( 10400 25650 ) N ;
  - c637 INVx1_ASAP7_75t_R + PLACED ( 12100 25650 ) N ;
  - c638 INVx1_ASAP7_75t_R + PLACED ( 13800 25650 ) N ;
  - c639 INVx1_ASAP7_75t_R + PLACED ( 15500 25650 ) N ;
  - c640 INVx1_ASAP7_75t_R + PLACED ( 17200 25650 ) N ;
  - c641 INVx1_ASAP7_75t_R + PLACED ( 18900 25650 ) N ;
  - c642 INVx1_ASAP7_75t_R + PLACED ( 20600 25650 ) N ;
  - c643 INVx1_ASAP7_75t_R + PLACED ( 22300 25650 ) N ;
  - c644 INVx1_ASAP7_75t_R + PLACED ( 24000 25650 ) N ;
  - c645 INVx1_ASAP7_75t_R + PLACED ( 25700 25650 ) N ;
  - c646 INVx1_ASAP7_75t_R + PLACED ( 27400 25650 ) N ;
  - c647 INVx1_ASAP7_75t_R + PLACED ( 29100 25650 ) N ;
  - c648 INVx1_ASAP7_75t_R + PLACED ( 30800 25650 ) N ;
  - c649 INVx1_ASAP7_75t_R + PLACED ( 32500 25650 ) N ;
  - c650 INVx1_ASAP7_75t_R + PLACED ( 34200 25650 ) N ;
  - c651 INVx1_ASAP7_75t_R + PLACED ( 35900 25650 ) N ;
  - c652 INVx1_ASAP7_75t_R + PLACED ( 37600 25650 ) N ;
  - c653 INVx1_ASAP7_75t_R + PLACED ( 39300 25650 ) N ;
  - c654 INVx1_ASAP7_75t_R + PLACED ( 41000 25650 ) N ;
  - c655 INVx1_ASAP7_75t_R + PLACED ( 42700 25650 ) N ;
  - c656 INVx1_ASAP7_75t_R + PLACED ( 44400 25650 ) N ;
  - c657 INVx1_ASAP7_75t_R + PLACED ( 46100 25650 ) N ;
  - c658 INVx1_ASAP7_75t_R + PLACED ( 47800 25650 ) N ;
  - c659 INVx1_ASAP7_75t_R + PLACED ( 49500 25650 ) N ;
  - c660 INVx1_ASAP7_75t_R + PLACED ( 51200 25650 ) N ;
  - c661 INVx1_ASAP7_75t_R + PLACED ( 52900 25650 ) N ;
  - c662 INVx1_ASAP7_75t_R + PLACED ( 54600 25650 ) N ;
  - c663 INVx1_ASAP7_75t_R + PLACED ( 56300 25650 ) N ;
  - c664 INVx1_ASAP7_75t_R + PLACED ( 58000 25650 ) N ;
  - c665 INVx1_ASAP7_75t_R + PLACED ( 200 27000 ) N ;
  - c666 INVx1_ASAP7_75t_R + PLACED ( 1900 27000 ) N ;
  - c667 INVx1_ASAP7_75t_R + PLACED ( 3600 27000 ) N ;
  - c668 INVx1_ASAP7_75t_R + PLACED ( 5300 27000 ) N ;
  - c669 INVx1_ASAP7_75t_R + PLACED ( 7000 27000 ) N ;
  - c670 INVx1_ASAP7_75t_R + PLACED ( 8700 27000 ) N ;
  - c671 INVx1_ASAP7_75t_R + PLACED ( 10400 27000 ) N ;
  - c672 INVx1_ASAP7_75t_R + PLACED ( 12100 27000 ) N ;
  - c673 INVx1_ASAP7_75t_R + PLACED ( 13800 27000 ) N ;
  - c674 INVx1_ASAP7_75t_R + PLACED ( 15500 27000 ) N ;
  - c675 INVx1_ASAP7_75t_R + PLACED ( 17200 27000 ) N ;
  - c676 INVx1_ASAP7_75t_R + PLACED ( 18900 27000 ) N ;
  - c677 INVx1_ASAP7_75t_R + PLACED ( 20600 27000 ) N ;
  - c678 INVx1_ASAP7_75t_R + PLACED ( 22300 27000 ) N ;
  - c679 INVx1_ASAP7_75t_R + PLACED ( 24000 27000 ) N ;
  - c680 INVx1_ASAP7_75t_R + PLACED ( 25700 27000 ) N ;
  - c681 INVx1_ASAP7_75t_R + PLACED ( 27400 27000 ) N ;
  - c682 INVx1_ASAP7_75t_R + PLACED ( 29100 27000 ) N ;
  - c683 INVx1_ASAP7_75t_R + PLACED ( 30800 27000 ) N ;
  - c684 INVx1_ASAP7_75t_R + PLACED ( 32500 27000 ) N ;
  - c685 INVx1_ASAP7_75t_R + PLACED ( 34200 27000 ) N ;
  - c686 INVx1_ASAP7_75t_R + PLACED ( 35900 27000 ) N ;
  - c687 INVx1_ASAP7_75t_R + PLACED ( 37600 27000 ) N ;
  - c688 INVx1_ASAP7_75t_R + PLACED ( 39300 27000 ) N ;
  - c689 INVx1_ASAP7_75t_R + PLACED ( 41000 27000 ) N ;
  - c690 INVx1_ASAP7_75t_R + PLACED ( 42700 27000 ) N ;
  - c691 INVx1_ASAP7_75t_R + PLACED ( 44400 27000 ) N ;
  - c692 INVx1_ASAP7_75t_R + PLACED ( 46100 27000 ) N ;
  - c693 INVx1_ASAP7_75t_R + PLACED ( 47800 27000 ) N ;
  - c694 INVx1_ASAP7_75t_R + PLACED ( 49500 27000 ) N ;
  - c695 INVx1_ASAP7_75t_R + PLACED ( 51200 27000 ) N ;
  - c696 INVx1_ASAP7_75t_R + PLACED ( 52900 27000 ) N ;
  - c697 INVx1_ASAP7_75t_R + PLACED ( 54600 27000 ) N ;
  - c698 INVx1_ASAP7_75t_R + PLACED ( 56300 27000 ) N ;
  - c699 INVx1_ASAP7_75t_R + PLACED ( 58000 27000 ) N ;
  - spare_0_inv_0 INVx1_ASAP7_75t_R + PLACED ( 200 270 ) FS ;
  - tie_spare_0_inv_0 TIELOx1_ASAP7_75t_R + PLACED ( 200 540 ) N ;
  - spare_0_buf_0 BUFx3_ASAP7_75t_R + PLACED ( 1820 270 ) FS ;
  - tie_spare_0_buf_0 TIELOx1_ASAP7_75t_R + PLACED ( 1820 540 ) N ;
  - spare_0_aoi_0 AOI221x1_ASAP7_75t_R + PLACED ( 3440 270 ) FS ;
  - tie_spare_0_aoi_0 TIELOx1_ASAP7_75t_R + PLACED ( 3440 540 ) N ;
  - spare_0_oai_0 OAI22x1_ASAP7_75t_R + PLACED ( 5060 270 ) FS ;
  - tie_spare_0_oai_0 TIELOx1_ASAP7_75t_R + PLACED ( 5060 540 ) N ;
  - spare_0_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 6680 270 ) FS ;
  - tie_spare_0_nand2_0 TIELOx1_ASAP7_75t_R + PLACED ( 6680 540 ) N ;
  - spare_0_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 8300 270 ) FS ;
  - tie_spare_0_nor2_0 TIELOx1_ASAP7_75t_R + PLACED ( 8300 540 ) N ;
  - spare_0_mux2_0 AO22x1_ASAP7_75t_R + PLACED ( 9920 270 ) FS ;
  - tie_spare_0_mux2_0 TIELOx1_ASAP7_75t_R + PLACED ( 9920 540 ) N ;
  - spare_0_sdf_0 SDFHx1_ASAP7_75t_R + PLACED ( 11540 270 ) FS ;
  - tie_spare_0_sdf_0 TIELOx1_ASAP7_75t_R + PLACED ( 11540 540 ) N ;
END COMPONENTS
PINS 1 ;
  - clk + NET clk + DIRECTION INPUT + USE SIGNAL
    + LAYER M4 ( -24 -24 ) ( 24 24 ) + PLACED ( 0 15000 ) E ;
END PINS
NETS 9 ;
  - spare_0_inv_0_low ( tie_spare_0_inv_0 L ) ( spare_0_inv_0 A ) ;
  - spare_0_buf_0_low ( tie_spare_0_buf_0 L ) ( spare_0_buf_0 A ) ;
  - spare_0_aoi_0_low ( tie_spare_0_aoi_0 L ) ( spare_0_aoi_0 A1 ) ( spare_0_aoi_0 A2 ) ( spare_0_aoi_0 B1 ) ( spare_0_aoi_0 B2 ) ( spare_0_aoi_0 C ) ;
  - spare_0_oai_0_low ( tie_spare_0_oai_0 L ) ( spare_0_oai_0 A1 ) ( spare_0_oai_0 A2 ) ( spare_0_oai_0 B1 ) ( spare_0_oai_0 B2 ) ;
  - spare_0_nand2_0_low ( tie_spare_0_nand2_0 L ) ( spare_0_nand2_0 A ) ( spare_0_nand2_0 B ) ;
  - spare_0_nor2_0_low ( tie_spare_0_nor2_0 L ) ( spare_0_nor2_0 A ) ( spare_0_nor2_0 B ) ;
  - spare_0_mux2_0_low ( tie_spare_0_mux2_0 L ) ( spare_0_mux2_0 A1 ) ( spare_0_mux2_0 A2 ) ( spare_0_mux2_0 B1 ) ( spare_0_mux2_0 B2 ) ;
  - spare_0_sdf_0_low ( tie_spare_0_sdf_0 L ) ( spare_0_sdf_0 D ) ( spare_0_sdf_0 SE ) ( spare_0_sdf_0 SI ) ;
  - clk ( PIN clk ) ( spare_0_sdf_0 CLK ) ;
END NETS
END DESIGN
