VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN aoe_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 16000 20000 ) ;
ROW ROW_0 asap7sc7p5t 7668 540 N DO 144 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 7668 810 FS DO 144 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 7668 1080 N DO 144 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 7668 1350 FS DO 144 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 7668 1620 N DO 144 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 7668 1890 FS DO 144 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 7668 2160 N DO 144 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 7668 2430 FS DO 144 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 7668 2700 N DO 144 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 7668 2970 FS DO 144 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 7668 3240 N DO 144 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 7668 3510 FS DO 144 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 7668 3780 N DO 144 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 7668 4050 FS DO 144 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 7668 4320 N DO 144 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 7668 4590 FS DO 144 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 7668 4860 N DO 144 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 7668 5130 FS DO 144 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 7668 5400 N DO 144 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 7668 5670 FS DO 144 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 7668 5940 N DO 144 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 7668 6210 FS DO 144 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 7668 6480 N DO 144 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 7668 6750 FS DO 144 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 7668 7020 N DO 144 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 7668 7290 FS DO 144 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 7668 7560 N DO 144 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 7668 7830 FS DO 144 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 7668 8100 N DO 144 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 7668 8370 FS DO 144 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 7668 8640 N DO 144 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 7668 8910 FS DO 144 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 7668 9180 N DO 144 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 7668 9450 FS DO 144 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 7668 9720 N DO 144 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 7668 9990 FS DO 144 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 7668 10260 N DO 144 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 7668 10530 FS DO 144 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 7668 10800 N DO 144 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 7668 11070 FS DO 144 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 7668 11340 N DO 144 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 7668 11610 FS DO 144 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 7668 11880 N DO 144 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 7668 12150 FS DO 144 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 7668 12420 N DO 144 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 7668 12690 FS DO 144 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 7668 12960 N DO 144 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 7668 13230 FS DO 144 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 7668 13500 N DO 144 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 7668 13770 FS DO 144 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 7668 14040 N DO 144 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 7668 14310 FS DO 144 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 7668 14580 N DO 144 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 7668 14850 FS DO 144 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 7668 15120 N DO 144 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 7668 15390 FS DO 144 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 7668 15660 N DO 144 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 7668 15930 FS DO 144 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 7668 16200 N DO 144 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 7668 16470 FS DO 144 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 7668 16740 N DO 144 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 7668 17010 FS DO 144 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 7668 17280 N DO 144 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 7668 17550 FS DO 144 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 7668 17820 N DO 144 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 7668 18090 FS DO 144 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 7668 18360 N DO 144 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 7668 18630 FS DO 144 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 7668 18900 N DO 144 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 7668 19170 FS DO 144 BY 1 STEP 54 0 ;
COMPONENTS 149 ;
    - u_lookup.u_table_w0_b0.u_macro fakeregfile_32x46 + FIXED ( 540 1536 ) FN ;
    - u_core.state_reg\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 8100 540 ) N ;
    - u_core.state_reg\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 9450 540 ) N ;
    - u_core.state_reg\[2\] SDFHx1_ASAP7_75t_R + PLACED ( 10800 540 ) N ;
    - u_core.state_reg\[3\] SDFHx1_ASAP7_75t_R + PLACED ( 12150 540 ) N ;
    - u_core.state_reg\[4\] SDFHx1_ASAP7_75t_R + PLACED ( 8100 810 ) N ;
    - u_core.state_reg\[5\] SDFHx1_ASAP7_75t_R + PLACED ( 9450 810 ) N ;
    - u_core.state_reg\[6\] SDFHx1_ASAP7_75t_R + PLACED ( 10800 810 ) N ;
    - u_core.state_reg\[7\] SDFHx1_ASAP7_75t_R + PLACED ( 12150 810 ) N ;
    - u_core.state_reg\[8\] SDFHx1_ASAP7_75t_R + PLACED ( 8100 1080 ) N ;
    - u_core.state_reg\[9\] SDFHx1_ASAP7_75t_R + PLACED ( 9450 1080 ) N ;
    - u_core.state_reg\[10\] SDFHx1_ASAP7_75t_R + PLACED ( 10800 1080 ) N ;
    - u_core.state_reg\[11\] SDFHx1_ASAP7_75t_R + PLACED ( 12150 1080 ) N ;
    - u_core.state_reg\[12\] SDFHx1_ASAP7_75t_R + PLACED ( 8100 1350 ) N ;
    - u_core.state_reg\[13\] SDFHx1_ASAP7_75t_R + PLACED ( 9450 1350 ) N ;
    - u_core.state_reg\[14\] SDFHx1_ASAP7_75t_R + PLACED ( 10800 1350 ) N ;
    - u_core.state_reg\[15\] SDFHx1_ASAP7_75t_R + PLACED ( 12150 1350 ) N ;
    - u_core.gate_0 ICGx8DC_ASAP7_75t_R + PLACED ( 8100 2160 ) N ;
    - u_core.gate_1 ICGx8DC_ASAP7_75t_R + PLACED ( 10800 2160 ) N ;
    - u_core.gate_2 ICGx8DC_ASAP7_75t_R + PLACED ( 8100 2430 ) N ;
    - u_core.gate_3 ICGx8DC_ASAP7_75t_R + PLACED ( 10800 2430 ) N ;
    - u_core.gate_4 ICGx8DC_ASAP7_75t_R + PLACED ( 8100 2700 ) N ;
    - u_core.gate_5 ICGx8DC_ASAP7_75t_R + PLACED ( 10800 2700 ) N ;
    - u_core.gate_6 ICGx8DC_ASAP7_75t_R + PLACED ( 8100 2970 ) N ;
    - u_core.gate_7 ICGx8DC_ASAP7_75t_R + PLACED ( 10800 2970 ) N ;
    - u_core.gate_8 ICGx8DC_ASAP7_75t_R + PLACED ( 8100 3240 ) N ;
    - u_core.gate_9 ICGx8DC_ASAP7_75t_R + PLACED ( 10800 3240 ) N ;
    - u_core.gate_10 ICGx8DC_ASAP7_75t_R + PLACED ( 8100 3510 ) N ;
    - u_core.gate_11 ICGx8DC_ASAP7_75t_R + PLACED ( 10800 3510 ) N ;
    - u_core.gate_12 ICGx8DC_ASAP7_75t_R + PLACED ( 8100 3780 ) N ;
    - u_core.gate_13 ICGx8DC_ASAP7_75t_R + PLACED ( 10800 3780 ) N ;
    - u_core.gate_14 ICGx8DC_ASAP7_75t_R + PLACED ( 8100 4050 ) N ;
    - u_core.gate_15 ICGx8DC_ASAP7_75t_R + PLACED ( 10800 4050 ) N ;
    - u_core.gate_16 ICGx8DC_ASAP7_75t_R + PLACED ( 8100 4320 ) N ;
    - u_core.gate_17 ICGx8DC_ASAP7_75t_R + PLACED ( 10800 4320 ) N ;
    - u_core.gate_18 ICGx8DC_ASAP7_75t_R + PLACED ( 8100 4590 ) N ;
    - u_core.gate_19 ICGx8DC_ASAP7_75t_R + PLACED ( 10800 4590 ) N ;
    - u_core.gate_20 ICGx8DC_ASAP7_75t_R + PLACED ( 8100 4860 ) N ;
    - u_core.gate_21 ICGx8DC_ASAP7_75t_R + PLACED ( 10800 4860 ) N ;
    - u_core.gate_22 ICGx8DC_ASAP7_75t_R + PLACED ( 8100 5130 ) N ;
    - u_core.gate_23 ICGx8DC_ASAP7_75t_R + PLACED ( 10800 5130 ) N ;
    - u_core.gate_24 ICGx8DC_ASAP7_75t_R + PLACED ( 8100 5400 ) N ;
    - u_core.gate_25 ICGx8DC_ASAP7_75t_R + PLACED ( 10800 5400 ) N ;
    - u_core.gate_26 ICGx8DC_ASAP7_75t_R + PLACED ( 8100 5670 ) N ;
    - u_core.gate_27 ICGx8DC_ASAP7_75t_R + PLACED ( 10800 5670 ) N ;
    - u_core.gate_28 ICGx8DC_ASAP7_75t_R + PLACED ( 8100 5940 ) N ;
    - u_core.gate_29 ICGx8DC_ASAP7_75t_R + PLACED ( 10800 5940 ) N ;
    - u_core.gate_30 ICGx8DC_ASAP7_75t_R + PLACED ( 8100 6210 ) N ;
    - u_core.gate_31 ICGx8DC_ASAP7_75t_R + PLACED ( 10800 6210 ) N ;
    - u_core.gate_32 ICGx8DC_ASAP7_75t_R + PLACED ( 8100 6480 ) N ;
    - u_core.gate_33 ICGx8DC_ASAP7_75t_R + PLACED ( 10800 6480 ) N ;
    - u_core.gate_34 ICGx8DC_ASAP7_75t_R + PLACED ( 8100 6750 ) N ;
    - u_core.gate_35 ICGx8DC_ASAP7_75t_R + PLACED ( 10800 6750 ) N ;
    - u_core.gate_36 ICGx8DC_ASAP7_75t_R + PLACED ( 8100 7020 ) N ;
    - u_core.gate_37 ICGx8DC_ASAP7_75t_R + PLACED ( 10800 7020 ) N ;
    - u_core.gate_38 ICGx8DC_ASAP7_75t_R + PLACED ( 8100 7290 ) N ;
    - u_core.gate_39 ICGx8DC_ASAP7_75t_R + PLACED ( 10800 7290 ) N ;
    - u_core.gate_40 ICGx8DC_ASAP7_75t_R + PLACED ( 8100 7560 ) N ;
    - u_core.gate_41 ICGx8DC_ASAP7_75t_R + PLACED ( 10800 7560 ) N ;
    - u_core.gate_42 ICGx8DC_ASAP7_75t_R + PLACED ( 8100 7830 ) N ;
    - u_core.gate_43 ICGx8DC_ASAP7_75t_R + PLACED ( 10800 7830 ) N ;
    - u_core.gate_44 ICGx8DC_ASAP7_75t_R + PLACED ( 8100 8100 ) N ;
    - u_core.gate_45 ICGx8DC_ASAP7_75t_R + PLACED ( 10800 8100 ) N ;
    - u_core.gate_46 ICGx8DC_ASAP7_75t_R + PLACED ( 8100 8370 ) N ;
    - u_core.gate_47 ICGx8DC_ASAP7_75t_R + PLACED ( 10800 8370 ) N ;
    - u_core.gate_48 ICGx8DC_ASAP7_75t_R + PLACED ( 8100 8640 ) N ;
    - u_core.gate_49 ICGx8DC_ASAP7_75t_R + PLACED ( 10800 8640 ) N ;
    - u_core.gate_50 ICGx8DC_ASAP7_75t_R + PLACED ( 8100 8910 ) N ;
    - u_core.gate_51 ICGx8DC_ASAP7_75t_R + PLACED ( 10800 8910 ) N ;
    - u_core.gate_52 ICGx8DC_ASAP7_75t_R + PLACED ( 8100 9180 ) N ;
    - u_core.gate_53 ICGx8DC_ASAP7_75t_R + PLACED ( 10800 9180 ) N ;
    - u_core.gate_54 ICGx8DC_ASAP7_75t_R + PLACED ( 8100 9450 ) N ;
    - u_core.gate_55 ICGx8DC_ASAP7_75t_R + PLACED ( 10800 9450 ) N ;
    - u_core.gate_56 ICGx8DC_ASAP7_75t_R + PLACED ( 8100 9720 ) N ;
    - u_core.gate_57 ICGx8DC_ASAP7_75t_R + PLACED ( 10800 9720 ) N ;
    - u_core.gate_58 ICGx8DC_ASAP7_75t_R + PLACED ( 8100 9990 ) N ;
    - u_core.gate_59 ICGx8DC_ASAP7_75t_R + PLACED ( 10800 9990 ) N ;
    - u_core.gate_60 ICGx8DC_ASAP7_75t_R + PLACED ( 8100 10260 ) N ;
    - u_core.gate_61 ICGx8DC_ASAP7_75t_R + PLACED ( 10800 10260 ) N ;
    - u_core.gate_62 ICGx8DC_ASAP7_75t_R + PLACED ( 8100 10530 ) N ;
    - u_core.gate_63 ICGx8DC_ASAP7_75t_R + PLACED ( 10800 10530 ) N ;
    - u_core.gate_64 ICGx8DC_ASAP7_75t_R + PLACED ( 8100 10800 ) N ;
    - u_core.gate_65 ICGx8DC_ASAP7_75t_R + PLACED ( 10800 10800 ) N ;
    - u_core.gate_66 ICGx8DC_ASAP7_75t_R + PLACED ( 8100 11070 ) N ;
    - u_core.gate_67 ICGx8DC_ASAP7_75t_R + PLACED ( 10800 11070 ) N ;
    - u_core.gate_68 ICGx8DC_ASAP7_75t_R + PLACED ( 8100 11340 ) N ;
    - u_core.gate_69 ICGx8DC_ASAP7_75t_R + PLACED ( 10800 11340 ) N ;
    - u_core.gate_70 ICGx8DC_ASAP7_75t_R + PLACED ( 8100 11610 ) N ;
    - u_core.gate_71 ICGx8DC_ASAP7_75t_R + PLACED ( 10800 11610 ) N ;
    - u_core.gate_72 ICGx8DC_ASAP7_75t_R + PLACED ( 8100 11880 ) N ;
    - u_core.gate_73 ICGx8DC_ASAP7_75t_R + PLACED ( 10800 11880 ) N ;
    - u_core.gate_74 ICGx8DC_ASAP7_75t_R + PLACED ( 8100 12150 ) N ;
    - u_core.gate_75 ICGx8DC_ASAP7_75t_R + PLACED ( 10800 12150 ) N ;
    - u_core.gate_76 ICGx8DC_ASAP7_75t_R + PLACED ( 8100 12420 ) N ;
    - u_core.gate_77 ICGx8DC_ASAP7_75t_R + PLACED ( 10800 12420 ) N ;
    - u_core.gate_78 ICGx8DC_ASAP7_75t_R + PLACED ( 8100 12690 ) N ;
    - u_core.gate_79 ICGx8DC_ASAP7_75t_R + PLACED ( 10800 12690 ) N ;
    - u_core.gate_80 ICGx8DC_ASAP7_75t_R + PLACED ( 8100 12960 ) N ;
    - u_core.gate_81 ICGx8DC_ASAP7_75t_R + PLACED ( 10800 12960 ) N ;
    - u_core.gate_82 ICGx8DC_ASAP7_75t_R + PLACED ( 8100 13230 ) N ;
    - u_core.gate_83 ICGx8DC_ASAP7_75t_R + PLACED ( 10800 13230 ) N ;
    - u_core.gate_84 ICGx8DC_ASAP7_75t_R + PLACED ( 8100 13500 ) N ;
    - u_core.gate_85 ICGx8DC_ASAP7_75t_R + PLACED ( 10800 13500 ) N ;
    - u_core.gate_86 ICGx8DC_ASAP7_75t_R + PLACED ( 8100 13770 ) N ;
    - u_core.gate_87 ICGx8DC_ASAP7_75t_R + PLACED ( 10800 13770 ) N ;
    - u_core.gate_88 ICGx8DC_ASAP7_75t_R + PLACED ( 8100 14040 ) N ;
    - u_core.gate_89 ICGx8DC_ASAP7_75t_R + PLACED ( 10800 14040 ) N ;
    - u_core.gate_90 ICGx8DC_ASAP7_75t_R + PLACED ( 8100 14310 ) N ;
    - u_core.gate_91 ICGx8DC_ASAP7_75t_R + PLACED ( 10800 14310 ) N ;
    - u_core.gate_92 ICGx8DC_ASAP7_75t_R + PLACED ( 8100 14580 ) N ;
    - u_core.gate_93 ICGx8DC_ASAP7_75t_R + PLACED ( 10800 14580 ) N ;
    - u_core.gate_94 ICGx8DC_ASAP7_75t_R + PLACED ( 8100 14850 ) N ;
    - u_core.gate_95 ICGx8DC_ASAP7_75t_R + PLACED ( 10800 14850 ) N ;
    - u_core.gate_96 ICGx8DC_ASAP7_75t_R + PLACED ( 8100 15120 ) N ;
    - u_core.gate_97 ICGx8DC_ASAP7_75t_R + PLACED ( 10800 15120 ) N ;
    - u_core.gate_98 ICGx8DC_ASAP7_75t_R + PLACED ( 8100 15390 ) N ;
    - u_core.gate_99 ICGx8DC_ASAP7_75t_R + PLACED ( 10800 15390 ) N ;
    - u_core.gate_100 ICGx8DC_ASAP7_75t_R + PLACED ( 8100 15660 ) N ;
    - u_core.gate_101 ICGx8DC_ASAP7_75t_R + PLACED ( 10800 15660 ) N ;
    - u_core.gate_102 ICGx8DC_ASAP7_75t_R + PLACED ( 8100 15930 ) N ;
    - u_core.gate_103 ICGx8DC_ASAP7_75t_R + PLACED ( 10800 15930 ) N ;
    - u_core.gate_104 ICGx8DC_ASAP7_75t_R + PLACED ( 8100 16200 ) N ;
    - u_core.gate_105 ICGx8DC_ASAP7_75t_R + PLACED ( 10800 16200 ) N ;
    - u_core.gate_106 ICGx8DC_ASAP7_75t_R + PLACED ( 8100 16470 ) N ;
    - u_core.gate_107 ICGx8DC_ASAP7_75t_R + PLACED ( 10800 16470 ) N ;
    - u_core.gate_108 ICGx8DC_ASAP7_75t_R + PLACED ( 8100 16740 ) N ;
    - u_core.gate_109 ICGx8DC_ASAP7_75t_R + PLACED ( 10800 16740 ) N ;
    - u_core.gate_110 ICGx8DC_ASAP7_75t_R + PLACED ( 8100 17010 ) N ;
    - u_core.gate_111 ICGx8DC_ASAP7_75t_R + PLACED ( 10800 17010 ) N ;
    - u_core.gate_112 ICGx8DC_ASAP7_75t_R + PLACED ( 8100 17280 ) N ;
    - u_core.gate_113 ICGx8DC_ASAP7_75t_R + PLACED ( 10800 17280 ) N ;
    - u_core.gate_114 ICGx8DC_ASAP7_75t_R + PLACED ( 8100 17550 ) N ;
    - u_core.gate_115 ICGx8DC_ASAP7_75t_R + PLACED ( 10800 17550 ) N ;
    - u_core.gate_116 ICGx8DC_ASAP7_75t_R + PLACED ( 8100 17820 ) N ;
    - u_core.gate_117 ICGx8DC_ASAP7_75t_R + PLACED ( 10800 17820 ) N ;
    - u_core.gate_118 ICGx8DC_ASAP7_75t_R + PLACED ( 8100 18090 ) N ;
    - u_core.gate_119 ICGx8DC_ASAP7_75t_R + PLACED ( 10800 18090 ) N ;
    - u_core.gate_120 ICGx8DC_ASAP7_75t_R + PLACED ( 8100 18360 ) N ;
    - u_core.gate_121 ICGx8DC_ASAP7_75t_R + PLACED ( 10800 18360 ) N ;
    - u_core.gate_122 ICGx8DC_ASAP7_75t_R + PLACED ( 8100 18630 ) N ;
    - u_core.gate_123 ICGx8DC_ASAP7_75t_R + PLACED ( 10800 18630 ) N ;
    - u_core.gate_124 ICGx8DC_ASAP7_75t_R + PLACED ( 8100 18900 ) N ;
    - u_core.gate_125 ICGx8DC_ASAP7_75t_R + PLACED ( 10800 18900 ) N ;
    - u_core.gate_126 ICGx8DC_ASAP7_75t_R + PLACED ( 8100 19170 ) N ;
    - u_core.gate_127 ICGx8DC_ASAP7_75t_R + PLACED ( 10800 19170 ) N ;
    - u_core.gate_128 ICGx8DC_ASAP7_75t_R + PLACED ( 8100 19440 ) N ;
    - u_core.gate_129 ICGx8DC_ASAP7_75t_R + PLACED ( 10800 19440 ) N ;
    - u_core.gate_130 ICGx8DC_ASAP7_75t_R + PLACED ( 8100 19710 ) N ;
    - u_core.gate_131 ICGx8DC_ASAP7_75t_R + PLACED ( 10800 19710 ) N ;
END COMPONENTS
PINS 28 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -12 ) ( 100 12 )
        + PLACED ( 15900 10016 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 15900 9964 ) N ;
    - hdr_valid + NET hdr_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 15900 10700 ) N ;
    - hdr_opcode[0] + NET hdr_opcode[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 15900 11400 ) N ;
    - cmd_valid + NET cmd_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 15900 12100 ) N ;
    - cmd_credit + NET cmd_credit + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 15900 12800 ) N ;
    - cpl_valid + NET cpl_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 15900 13500 ) N ;
    - rd_valid + NET rd_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 15900 14200 ) N ;
    - ord_drained[0] + NET ord_drained[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 15900 14900 ) N ;
    - cfg_hold_threshold[0] + NET cfg_hold_threshold[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 15900 15600 ) N ;
    - sts_merges[0] + NET sts_merges[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 15900 16300 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 15900 600 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 15900 840 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 15900 1080 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 15900 1320 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 15900 1560 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 15900 1800 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 15900 2040 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 15900 2280 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 15900 2520 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 15900 2760 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 15900 3000 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 15900 3240 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 15900 3480 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 15900 3720 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 15900 3960 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 15900 4200 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 15900 4440 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 540 10016 ) ( 15882 * ) ;
END SPECIALNETS
END DESIGN
