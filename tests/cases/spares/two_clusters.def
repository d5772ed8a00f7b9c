VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 54000 16200 ) ;
ROW row_0 asap7sc7p5t 0 0 N DO 1000 BY 1 STEP 54 0 ;
ROW row_1 asap7sc7p5t 0 270 FS DO 1000 BY 1 STEP 54 0 ;
ROW row_2 asap7sc7p5t 0 540 N DO 1000 BY 1 STEP 54 0 ;
ROW row_3 asap7sc7p5t 0 810 FS DO 1000 BY 1 STEP 54 0 ;
ROW row_4 asap7sc7p5t 0 1080 N DO 1000 BY 1 STEP 54 0 ;
ROW row_5 asap7sc7p5t 0 1350 FS DO 1000 BY 1 STEP 54 0 ;
ROW row_6 asap7sc7p5t 0 1620 N DO 1000 BY 1 STEP 54 0 ;
ROW row_7 asap7sc7p5t 0 1890 FS DO 1000 BY 1 STEP 54 0 ;
ROW row_8 asap7sc7p5t 0 2160 N DO 1000 BY 1 STEP 54 0 ;
ROW row_9 asap7sc7p5t 0 2430 FS DO 1000 BY 1 STEP 54 0 ;
ROW row_10 asap7sc7p5t 0 2700 N DO 1000 BY 1 STEP 54 0 ;
ROW row_11 asap7sc7p5t 0 2970 FS DO 1000 BY 1 STEP 54 0 ;
ROW row_12 asap7sc7p5t 0 3240 N DO 1000 BY 1 STEP 54 0 ;
ROW row_13 asap7sc7p5t 0 3510 FS DO 1000 BY 1 STEP 54 0 ;
ROW row_14 asap7sc7p5t 0 3780 N DO 1000 BY 1 STEP 54 0 ;
ROW row_15 asap7sc7p5t 0 4050 FS DO 1000 BY 1 STEP 54 0 ;
ROW row_16 asap7sc7p5t 0 4320 N DO 1000 BY 1 STEP 54 0 ;
ROW row_17 asap7sc7p5t 0 4590 FS DO 1000 BY 1 STEP 54 0 ;
ROW row_18 asap7sc7p5t 0 4860 N DO 1000 BY 1 STEP 54 0 ;
ROW row_19 asap7sc7p5t 0 5130 FS DO 1000 BY 1 STEP 54 0 ;
ROW row_20 asap7sc7p5t 0 5400 N DO 1000 BY 1 STEP 54 0 ;
ROW row_21 asap7sc7p5t 0 5670 FS DO 1000 BY 1 STEP 54 0 ;
ROW row_22 asap7sc7p5t 0 5940 N DO 1000 BY 1 STEP 54 0 ;
ROW row_23 asap7sc7p5t 0 6210 FS DO 1000 BY 1 STEP 54 0 ;
ROW row_24 asap7sc7p5t 0 6480 N DO 1000 BY 1 STEP 54 0 ;
ROW row_25 asap7sc7p5t 0 6750 FS DO 1000 BY 1 STEP 54 0 ;
ROW row_26 asap7sc7p5t 0 7020 N DO 1000 BY 1 STEP 54 0 ;
ROW row_27 asap7sc7p5t 0 7290 FS DO 1000 BY 1 STEP 54 0 ;
ROW row_28 asap7sc7p5t 0 7560 N DO 1000 BY 1 STEP 54 0 ;
ROW row_29 asap7sc7p5t 0 7830 FS DO 1000 BY 1 STEP 54 0 ;
ROW row_30 asap7sc7p5t 0 8100 N DO 1000 BY 1 STEP 54 0 ;
ROW row_31 asap7sc7p5t 0 8370 FS DO 1000 BY 1 STEP 54 0 ;
ROW row_32 asap7sc7p5t 0 8640 N DO 1000 BY 1 STEP 54 0 ;
ROW row_33 asap7sc7p5t 0 8910 FS DO 1000 BY 1 STEP 54 0 ;
ROW row_34 asap7sc7p5t 0 9180 N DO 1000 BY 1 STEP 54 0 ;
ROW row_35 asap7sc7p5t 0 9450 FS DO 1000 BY 1 STEP 54 0 ;
ROW row_36 asap7sc7p5t 0 9720 N DO 1000 BY 1 STEP 54 0 ;
ROW row_37 asap7sc7p5t 0 9990 FS DO 1000 BY 1 STEP 54 0 ;
ROW row_38 asap7sc7p5t 0 10260 N DO 1000 BY 1 STEP 54 0 ;
ROW row_39 asap7sc7p5t 0 10530 FS DO 1000 BY 1 STEP 54 0 ;
ROW row_40 asap7sc7p5t 0 10800 N DO 1000 BY 1 STEP 54 0 ;
ROW row_41 asap7sc7p5t 0 11070 FS DO 1000 BY 1 STEP 54 0 ;
ROW row_42 asap7sc7p5t 0 11340 N DO 1000 BY 1 STEP 54 0 ;
ROW row_43 asap7sc7p5t 0 11610 FS DO 1000 BY 1 STEP 54 0 ;
ROW row_44 asap7sc7p5t 0 11880 N DO 1000 BY 1 STEP 54 0 ;
ROW row_45 asap7sc7p5t 0 12150 FS DO 1000 BY 1 STEP 54 0 ;
ROW row_46 asap7sc7p5t 0 12420 N DO 1000 BY 1 STEP 54 0 ;
ROW row_47 asap7sc7p5t 0 12690 FS DO 1000 BY 1 STEP 54 0 ;
ROW row_48 asap7sc7p5t 0 12960 N DO 1000 BY 1 STEP 54 0 ;
ROW row_49 asap7sc7p5t 0 13230 FS DO 1000 BY 1 STEP 54 0 ;
ROW row_50 asap7sc7p5t 0 13500 N DO 1000 BY 1 STEP 54 0 ;
ROW row_51 asap7sc7p5t 0 13770 FS DO 1000 BY 1 STEP 54 0 ;
ROW row_52 asap7sc7p5t 0 14040 N DO 1000 BY 1 STEP 54 0 ;
ROW row_53 asap7sc7p5t 0 14310 FS DO 1000 BY 1 STEP 54 0 ;
ROW row_54 asap7sc7p5t 0 14580 N DO 1000 BY 1 STEP 54 0 ;
ROW row_55 asap7sc7p5t 0 14850 FS DO 1000 BY 1 STEP 54 0 ;
ROW row_56 asap7sc7p5t 0 15120 N DO 1000 BY 1 STEP 54 0 ;
ROW row_57 asap7sc7p5t 0 15390 FS DO 1000 BY 1 STEP 54 0 ;
ROW row_58 asap7sc7p5t 0 15660 N DO 1000 BY 1 STEP 54 0 ;
ROW row_59 asap7sc7p5t 0 15930 FS DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 42 ;
    - spare_c00_tie TIELOx1_ASAP7_75t_R + PLACED ( 10000 8100 ) N ;
    - spare_c00_INVx2_0 INVx2_ASAP7_75t_R + PLACED ( 12000 8100 ) N ;
    - spare_c00_INVx2_1 INVx2_ASAP7_75t_R + PLACED ( 12300 8100 ) N ;
    - spare_c00_BUFx2_0 BUFx2_ASAP7_75t_R + PLACED ( 12600 8100 ) N ;
    - spare_c00_NAND2x1_0 NAND2x1_ASAP7_75t_R + PLACED ( 12900 8100 ) N ;
    - spare_c00_NAND2x1_1 NAND2x1_ASAP7_75t_R + PLACED ( 13200 8100 ) N ;
    - spare_c00_NOR2x1_0 NOR2x1_ASAP7_75t_R + PLACED ( 13500 8100 ) N ;
    - spare_c00_NOR2x1_1 NOR2x1_ASAP7_75t_R + PLACED ( 13800 8100 ) N ;
    - spare_c00_AOI21x1_0 AOI21x1_ASAP7_75t_R + PLACED ( 14100 8100 ) N ;
    - spare_c00_OAI21x1_0 OAI21x1_ASAP7_75t_R + PLACED ( 14400 8100 ) N ;
    - spare_c00_AOI22x1_0 AOI22x1_ASAP7_75t_R + PLACED ( 14700 8100 ) N ;
    - spare_c00_OAI22x1_0 OAI22x1_ASAP7_75t_R + PLACED ( 15000 8100 ) N ;
    - spare_c00_AO21x1_0 AO21x1_ASAP7_75t_R + PLACED ( 15300 8100 ) N ;
    - spare_c00_OA21x2_0 OA21x2_ASAP7_75t_R + PLACED ( 15600 8100 ) N ;
    - spare_c00_AO22x1_0 AO22x1_ASAP7_75t_R + PLACED ( 15900 8100 ) N ;
    - spare_c00_XOR2x1_0 XOR2x1_ASAP7_75t_R + PLACED ( 16200 8100 ) N ;
    - spare_c00_XNOR2x1_0 XNOR2x1_ASAP7_75t_R + PLACED ( 16500 8100 ) N ;
    - spare_c00_TIEHIx1_0 TIEHIx1_ASAP7_75t_R + PLACED ( 16800 8100 ) N ;
    - spare_c00_TIELOx1_0 TIELOx1_ASAP7_75t_R + PLACED ( 17100 8100 ) N ;
    - spare_c00_SDFHx1_clk_0 SDFHx1_ASAP7_75t_R + PLACED ( 12000 8370 ) FS ;
    - spare_c00_SDFHx1_clk_1 SDFHx1_ASAP7_75t_R + PLACED ( 13500 8370 ) FS ;
    - spare_c01_tie TIELOx1_ASAP7_75t_R + PLACED ( 36000 8100 ) N ;
    - spare_c01_INVx2_0 INVx2_ASAP7_75t_R + PLACED ( 38000 8100 ) N ;
    - spare_c01_INVx2_1 INVx2_ASAP7_75t_R + PLACED ( 38300 8100 ) N ;
    - spare_c01_BUFx2_0 BUFx2_ASAP7_75t_R + PLACED ( 38600 8100 ) N ;
    - spare_c01_NAND2x1_0 NAND2x1_ASAP7_75t_R + PLACED ( 38900 8100 ) N ;
    - spare_c01_NAND2x1_1 NAND2x1_ASAP7_75t_R + PLACED ( 39200 8100 ) N ;
    - spare_c01_NOR2x1_0 NOR2x1_ASAP7_75t_R + PLACED ( 39500 8100 ) N ;
    - spare_c01_NOR2x1_1 NOR2x1_ASAP7_75t_R + PLACED ( 39800 8100 ) N ;
    - spare_c01_AOI21x1_0 AOI21x1_ASAP7_75t_R + PLACED ( 40100 8100 ) N ;
    - spare_c01_OAI21x1_0 OAI21x1_ASAP7_75t_R + PLACED ( 40400 8100 ) N ;
    - spare_c01_AOI22x1_0 AOI22x1_ASAP7_75t_R + PLACED ( 40700 8100 ) N ;
    - spare_c01_OAI22x1_0 OAI22x1_ASAP7_75t_R + PLACED ( 41000 8100 ) N ;
    - spare_c01_AO21x1_0 AO21x1_ASAP7_75t_R + PLACED ( 41300 8100 ) N ;
    - spare_c01_OA21x2_0 OA21x2_ASAP7_75t_R + PLACED ( 41600 8100 ) N ;
    - spare_c01_AO22x1_0 AO22x1_ASAP7_75t_R + PLACED ( 41900 8100 ) N ;
    - spare_c01_XOR2x1_0 XOR2x1_ASAP7_75t_R + PLACED ( 42200 8100 ) N ;
    - spare_c01_XNOR2x1_0 XNOR2x1_ASAP7_75t_R + PLACED ( 42500 8100 ) N ;
    - spare_c01_TIEHIx1_0 TIEHIx1_ASAP7_75t_R + PLACED ( 42800 8100 ) N ;
    - spare_c01_TIELOx1_0 TIELOx1_ASAP7_75t_R + PLACED ( 43100 8100 ) N ;
    - spare_c01_SDFHx1_clk_0 SDFHx1_ASAP7_75t_R + PLACED ( 38000 8370 ) FS ;
    - spare_c01_SDFHx1_clk_1 SDFHx1_ASAP7_75t_R + PLACED ( 39500 8370 ) FS ;
END COMPONENTS
NETS 12 ;
    - spare_c00_tie_lo ( spare_c00_tie L ) ( spare_c00_INVx2_0 A ) ( spare_c00_INVx2_1 A ) ( spare_c00_BUFx2_0 A ) ( spare_c00_NAND2x1_0 A ) ( spare_c00_NAND2x1_0 B ) ( spare_c00_NAND2x1_1 A ) ( spare_c00_NAND2x1_1 B ) ( spare_c00_NOR2x1_0 A ) ( spare_c00_NOR2x1_0 B ) ( spare_c00_NOR2x1_1 A ) ( spare_c00_NOR2x1_1 B ) ( spare_c00_AOI21x1_0 A1 ) ( spare_c00_AOI21x1_0 A2 ) ( spare_c00_AOI21x1_0 B ) ( spare_c00_OAI21x1_0 A1 ) ( spare_c00_OAI21x1_0 A2 ) ( spare_c00_OAI21x1_0 B ) ( spare_c00_AOI22x1_0 A1 ) ( spare_c00_AOI22x1_0 A2 ) ( spare_c00_AOI22x1_0 B1 ) ( spare_c00_AOI22x1_0 B2 ) ( spare_c00_OAI22x1_0 A1 ) ( spare_c00_OAI22x1_0 A2 ) ( spare_c00_OAI22x1_0 B1 ) ( spare_c00_OAI22x1_0 B2 ) ( spare_c00_AO21x1_0 A1 ) ( spare_c00_AO21x1_0 A2 ) ( spare_c00_AO21x1_0 B ) ( spare_c00_OA21x2_0 A1 ) ( spare_c00_OA21x2_0 A2 ) ( spare_c00_OA21x2_0 B ) ( spare_c00_AO22x1_0 A1 ) ( spare_c00_AO22x1_0 A2 ) ( spare_c00_AO22x1_0 B1 ) ( spare_c00_AO22x1_0 B2 ) ( spare_c00_XOR2x1_0 A ) ( spare_c00_XOR2x1_0 B ) ( spare_c00_XNOR2x1_0 A ) ( spare_c00_XNOR2x1_0 B ) ( spare_c00_SDFHx1_clk_0 D ) ( spare_c00_SDFHx1_clk_1 D ) + USE SIGNAL ;
    - clk ( spare_c00_SDFHx1_clk_0 CLK ) ( spare_c00_SDFHx1_clk_1 CLK ) ( spare_c01_SDFHx1_clk_0 CLK ) ( spare_c01_SDFHx1_clk_1 CLK ) + USE SIGNAL ;
    - scan_en ( spare_c00_SDFHx1_clk_0 SE ) ( spare_c00_SDFHx1_clk_1 SE ) ( spare_c01_SDFHx1_clk_0 SE ) ( spare_c01_SDFHx1_clk_1 SE ) + USE SIGNAL ;
    - scan_c00_0 ( spare_c00_SDFHx1_clk_0 SI ) + USE SIGNAL ;
    - scan_c00_0q ( spare_c00_SDFHx1_clk_0 QN ) + USE SIGNAL ;
    - scan_c00_1 ( spare_c00_SDFHx1_clk_1 SI ) + USE SIGNAL ;
    - scan_c00_1q ( spare_c00_SDFHx1_clk_1 QN ) + USE SIGNAL ;
    - spare_c01_tie_lo ( spare_c01_tie L ) ( spare_c01_INVx2_0 A ) ( spare_c01_INVx2_1 A ) ( spare_c01_BUFx2_0 A ) ( spare_c01_NAND2x1_0 A ) ( spare_c01_NAND2x1_0 B ) ( spare_c01_NAND2x1_1 A ) ( spare_c01_NAND2x1_1 B ) ( spare_c01_NOR2x1_0 A ) ( spare_c01_NOR2x1_0 B ) ( spare_c01_NOR2x1_1 A ) ( spare_c01_NOR2x1_1 B ) ( spare_c01_AOI21x1_0 A1 ) ( spare_c01_AOI21x1_0 A2 ) ( spare_c01_AOI21x1_0 B ) ( spare_c01_OAI21x1_0 A1 ) ( spare_c01_OAI21x1_0 A2 ) ( spare_c01_OAI21x1_0 B ) ( spare_c01_AOI22x1_0 A1 ) ( spare_c01_AOI22x1_0 A2 ) ( spare_c01_AOI22x1_0 B1 ) ( spare_c01_AOI22x1_0 B2 ) ( spare_c01_OAI22x1_0 A1 ) ( spare_c01_OAI22x1_0 A2 ) ( spare_c01_OAI22x1_0 B1 ) ( spare_c01_OAI22x1_0 B2 ) ( spare_c01_AO21x1_0 A1 ) ( spare_c01_AO21x1_0 A2 ) ( spare_c01_AO21x1_0 B ) ( spare_c01_OA21x2_0 A1 ) ( spare_c01_OA21x2_0 A2 ) ( spare_c01_OA21x2_0 B ) ( spare_c01_AO22x1_0 A1 ) ( spare_c01_AO22x1_0 A2 ) ( spare_c01_AO22x1_0 B1 ) ( spare_c01_AO22x1_0 B2 ) ( spare_c01_XOR2x1_0 A ) ( spare_c01_XOR2x1_0 B ) ( spare_c01_XNOR2x1_0 A ) ( spare_c01_XNOR2x1_0 B ) ( spare_c01_SDFHx1_clk_0 D ) ( spare_c01_SDFHx1_clk_1 D ) + USE SIGNAL ;
    - scan_c01_0 ( spare_c01_SDFHx1_clk_0 SI ) + USE SIGNAL ;
    - scan_c01_0q ( spare_c01_SDFHx1_clk_0 QN ) + USE SIGNAL ;
    - scan_c01_1 ( spare_c01_SDFHx1_clk_1 SI ) + USE SIGNAL ;
    - scan_c01_1q ( spare_c01_SDFHx1_clk_1 QN ) + USE SIGNAL ;
END NETS
END DESIGN
