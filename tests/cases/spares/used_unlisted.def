# check_spares.py test case: as used_pass, and spare_g01_00_nor2_1 also drives the D of u_core.state_q from _02_ and _03_ without being listed; fails outputs and inputs
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 36288 21600 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 630 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 630 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 630 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 630 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 630 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 630 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 630 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 630 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 630 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 630 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 N DO 630 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 FS DO 630 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 4320 N DO 630 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 4590 FS DO 630 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 4860 N DO 630 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 5130 FS DO 630 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1080 5400 N DO 630 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1080 5670 FS DO 630 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1080 5940 N DO 630 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1080 6210 FS DO 630 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1080 6480 N DO 630 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1080 6750 FS DO 630 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1080 7020 N DO 630 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1080 7290 FS DO 630 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 1080 7560 N DO 630 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 1080 7830 FS DO 630 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 1080 8100 N DO 630 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 1080 8370 FS DO 630 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 1080 8640 N DO 630 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 1080 8910 FS DO 630 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 1080 9180 N DO 630 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 1080 9450 FS DO 630 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 1080 9720 N DO 630 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 1080 9990 FS DO 630 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 1080 10260 N DO 630 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 1080 10530 FS DO 630 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 1080 10800 N DO 630 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 1080 11070 FS DO 630 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 1080 11340 N DO 630 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 1080 11610 FS DO 630 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 1080 11880 N DO 630 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 1080 12150 FS DO 630 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 1080 12420 N DO 630 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 1080 12690 FS DO 630 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 1080 12960 N DO 630 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 1080 13230 FS DO 630 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 1080 13500 N DO 630 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 1080 13770 FS DO 630 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 1080 14040 N DO 630 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 1080 14310 FS DO 630 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 1080 14580 N DO 630 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 1080 14850 FS DO 630 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 1080 15120 N DO 630 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 1080 15390 FS DO 630 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 1080 15660 N DO 630 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 1080 15930 FS DO 630 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 1080 16200 N DO 630 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 1080 16470 FS DO 630 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 1080 16740 N DO 630 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 1080 17010 FS DO 630 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 1080 17280 N DO 630 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 1080 17550 FS DO 630 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 1080 17820 N DO 630 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 1080 18090 FS DO 630 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 1080 18360 N DO 630 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 1080 18630 FS DO 630 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 1080 18900 N DO 630 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 1080 19170 FS DO 630 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 1080 19440 N DO 630 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 1080 19710 FS DO 630 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 1080 19980 N DO 630 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 1080 20250 FS DO 630 BY 1 STEP 54 0 ;
COMPONENTS 30 ;
    - u_mem fakeram7_64x21 + FIXED ( 1296 9720 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 1350 ) FS ;
    - FILLER_0_40 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 3240 1080 ) N ;
    - _01_ INVx1_ASAP7_75t_L + PLACED ( 16200 2700 ) N ;
    - u_core.count_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 10044 2160 ) N ;
    - u_core.count_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 19980 3240 ) N ;
    - u_core.state_q$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 31050 17820 ) N ;
    - u_core.flag_q$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 20520 10260 ) N ;
    - spare_g00_00_tiehi TIEHIx1_ASAP7_75t_L + PLACED ( 12960 2160 ) N ;
    - spare_g00_00_tielo TIELOx1_ASAP7_75t_L + PLACED ( 13122 2160 ) N ;
    - spare_g00_00_inv1_1 INVx1_ASAP7_75t_L + PLACED ( 13284 2160 ) N ;
    - spare_g00_00_nand2_1 NAND2x1_ASAP7_75t_L + PLACED ( 13446 2160 ) N ;
    - spare_g00_00_nand2_2 NAND2x1_ASAP7_75t_L + PLACED ( 13770 2160 ) N ;
    - spare_g00_00_nor2_1 NOR2x1_ASAP7_75t_L + PLACED ( 14094 2160 ) N ;
    - spare_g00_00_sdff_1 SDFHx1_ASAP7_75t_L + PLACED ( 12960 2430 ) FS ;
    - spare_g01_00_tiehi TIEHIx1_ASAP7_75t_L + PLACED ( 27000 2160 ) N ;
    - spare_g01_00_tielo TIELOx1_ASAP7_75t_L + PLACED ( 27162 2160 ) N ;
    - spare_g01_00_inv1_1 INVx1_ASAP7_75t_L + PLACED ( 27324 2160 ) N ;
    - spare_g01_00_nand2_1 NAND2x1_ASAP7_75t_L + PLACED ( 27486 2160 ) N ;
    - spare_g01_00_nand2_2 NAND2x1_ASAP7_75t_L + PLACED ( 27810 2160 ) N ;
    - spare_g01_00_nor2_1 NOR2x1_ASAP7_75t_L + PLACED ( 28134 2160 ) N ;
    - spare_g01_00_sdff_1 SDFHx1_ASAP7_75t_L + PLACED ( 27000 2430 ) FS ;
    - spare_g01_01_tiehi TIEHIx1_ASAP7_75t_L + PLACED ( 30240 14040 ) N ;
    - spare_g01_01_tielo TIELOx1_ASAP7_75t_L + PLACED ( 30402 14040 ) N ;
    - spare_g01_01_inv1_1 INVx1_ASAP7_75t_L + PLACED ( 30564 14040 ) N ;
    - spare_g01_01_nand2_1 NAND2x1_ASAP7_75t_L + PLACED ( 30726 14040 ) N ;
    - spare_g01_01_nand2_2 NAND2x1_ASAP7_75t_L + PLACED ( 31050 14040 ) N ;
    - spare_g01_01_nor2_1 NOR2x1_ASAP7_75t_L + PLACED ( 31374 14040 ) N ;
    - spare_g01_01_sdff_1 SDFHx1_ASAP7_75t_L + PLACED ( 30240 14310 ) FS ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -72 ) ( 24 72 )
        + PLACED ( 0 2295 ) E ;
    - scan_enable + NET scan_enable + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -72 ) ( 24 72 )
        + PLACED ( 0 3375 ) E ;
END PINS
BLOCKAGES 13 ;
    - LAYER M1 RECT ( 17280 11880 ) ( 25920 19440 ) ;
    - LAYER M2 RECT ( 17280 11880 ) ( 25920 19440 ) ;
    - LAYER M3 RECT ( 17280 11880 ) ( 25920 19440 ) ;
    - LAYER M4 RECT ( 17280 11880 ) ( 25920 19440 ) ;
    - LAYER M5 RECT ( 17280 11880 ) ( 25920 19440 ) ;
    - LAYER M6 RECT ( 17280 11880 ) ( 25920 19440 ) ;
    - LAYER M7 RECT ( 17280 11880 ) ( 25920 19440 ) ;
    - LAYER M8 RECT ( 17280 11880 ) ( 25920 19440 ) ;
    - LAYER M9 RECT ( 17280 11880 ) ( 25920 19440 ) ;
    - PLACEMENT + SOFT RECT ( 8806 9720 ) ( 11806 20920 ) ;
    - PLACEMENT RECT ( 17280 11880 ) ( 25920 19440 ) ;
    - PLACEMENT + SOFT RECT ( 17280 9720 ) ( 25920 11880 ) ;
    - PLACEMENT + SOFT RECT ( 25920 11880 ) ( 28080 19440 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1350 ) ( 35100 1350 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 35100 1080 ) ;
END SPECIALNETS
NETS 13 ;
    - clk ( PIN clk ) ( u_core.count_q\[0\]$_DFF_P_ CLK ) ( u_core.count_q\[1\]$_DFF_P_ CLK )
      ( u_core.state_q$_DFF_P_ CLK ) ( u_core.flag_q$_DFF_P_ CLK ) ( u_mem clk ) + USE CLOCK
      + ROUTED M3 ( 10476 2295 ) ( * 17955 )
      NEW M2 ( 10476 2295 ) ( 31725 * )
      NEW M2 ( 10476 2295 ) VIA23 ;
    - scan_enable ( PIN scan_enable ) ( u_core.count_q\[1\]$_DFF_P_ SE ) ( u_core.state_q$_DFF_P_ SE ) + USE SIGNAL ;
    - _02_ ( u_core.count_q\[0\]$_DFF_P_ QN ) ( _01_ A ) ( spare_g00_00_nand2_1 A ) ( spare_g01_00_nor2_1 A ) + USE SIGNAL ;
    - _03_ ( _01_ Y ) ( u_core.count_q\[1\]$_DFF_P_ D ) ( u_core.count_q\[1\]$_DFF_P_ SI ) ( spare_g00_00_nand2_1 B ) ( spare_g01_00_nor2_1 B ) + USE SIGNAL ;
    - eco_nd ( spare_g00_00_nand2_1 Y ) ( spare_g00_00_inv1_1 A ) + USE SIGNAL ;
    - eco_d ( spare_g00_00_inv1_1 Y ) ( u_core.flag_q$_DFF_P_ D ) + USE SIGNAL ;
    - eco_x ( spare_g01_00_nor2_1 Y ) ( u_core.state_q$_DFF_P_ D ) + USE SIGNAL ;
    - spare_g00_00_hi ( spare_g00_00_tiehi H ) ( spare_g00_00_nand2_2 A ) ( spare_g00_00_nand2_2 B ) ( spare_g00_00_nor2_1 A ) ( spare_g00_00_nor2_1 B ) + USE SIGNAL ;
    - spare_g00_00_lo ( spare_g00_00_tielo L ) ( spare_g00_00_sdff_1 CLK ) ( spare_g00_00_sdff_1 D ) ( spare_g00_00_sdff_1 SE ) ( spare_g00_00_sdff_1 SI ) + USE SIGNAL ;
    - spare_g01_00_hi ( spare_g01_00_tiehi H ) ( spare_g01_00_nand2_1 A ) ( spare_g01_00_nand2_1 B ) ( spare_g01_00_nand2_2 A ) ( spare_g01_00_nand2_2 B ) + USE SIGNAL ;
    - spare_g01_00_lo ( spare_g01_00_tielo L ) ( spare_g01_00_inv1_1 A ) ( spare_g01_00_sdff_1 CLK ) ( spare_g01_00_sdff_1 D ) ( spare_g01_00_sdff_1 SE ) ( spare_g01_00_sdff_1 SI ) + USE SIGNAL ;
    - spare_g01_01_hi ( spare_g01_01_tiehi H ) ( spare_g01_01_nand2_1 A ) ( spare_g01_01_nand2_1 B ) ( spare_g01_01_nand2_2 A ) ( spare_g01_01_nand2_2 B ) ( spare_g01_01_nor2_1 A ) ( spare_g01_01_nor2_1 B ) + USE SIGNAL ;
    - spare_g01_01_lo ( spare_g01_01_tielo L ) ( spare_g01_01_inv1_1 A ) ( spare_g01_01_sdff_1 CLK ) ( spare_g01_01_sdff_1 D ) ( spare_g01_01_sdff_1 SE ) ( spare_g01_01_sdff_1 SI ) + USE SIGNAL ;
END NETS
END DESIGN
