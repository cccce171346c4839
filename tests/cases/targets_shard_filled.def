# Shard core with 41% of its area in cells and taps and the rest in fill and decap, which
# scripts/check_targets.tcl must pass because fill is not counted
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN syn_shard ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12960 7560 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 4320 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 4590 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 4860 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 5130 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1080 5400 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1080 5670 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1080 5940 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1080 6210 N DO 200 BY 1 STEP 54 0 ;
COMPONENTS 340 ;
    - r0_TAPCELL_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) FS ;
    - r0_DFFHQNx1_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1188 1080 ) FS ;
    - r0_DFFHQNx1_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2268 1080 ) FS ;
    - r0_DFFHQNx1_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 3348 1080 ) FS ;
    - r0_BUFx2_0 BUFx2_ASAP7_75t_R + PLACED ( 4428 1080 ) FS ;
    - r0_BUFx2_1 BUFx2_ASAP7_75t_R + PLACED ( 4698 1080 ) FS ;
    - r0_BUFx2_2 BUFx2_ASAP7_75t_R + PLACED ( 4968 1080 ) FS ;
    - r0_BUFx2_3 BUFx2_ASAP7_75t_R + PLACED ( 5238 1080 ) FS ;
    - r0_DECAPx10_0 DECAPx10_ASAP7_75t_R + PLACED ( 5508 1080 ) FS ;
    - r0_DECAPx10_1 DECAPx10_ASAP7_75t_R + PLACED ( 6696 1080 ) FS ;
    - r0_DECAPx10_2 DECAPx10_ASAP7_75t_R + PLACED ( 7884 1080 ) FS ;
    - r0_DECAPx10_3 DECAPx10_ASAP7_75t_R + PLACED ( 9072 1080 ) FS ;
    - r0_DECAPx10_4 DECAPx10_ASAP7_75t_R + PLACED ( 10260 1080 ) FS ;
    - r0_FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 11448 1080 ) FS ;
    - r0_FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 11556 1080 ) FS ;
    - r0_FILLER_2 FILLER_ASAP7_75t_R + PLACED ( 11664 1080 ) FS ;
    - r0_FILLER_3 FILLER_ASAP7_75t_R + PLACED ( 11772 1080 ) FS ;
    - r1_TAPCELL_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1350 ) N ;
    - r1_DFFHQNx1_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1188 1350 ) N ;
    - r1_DFFHQNx1_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2268 1350 ) N ;
    - r1_DFFHQNx1_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 3348 1350 ) N ;
    - r1_BUFx2_0 BUFx2_ASAP7_75t_R + PLACED ( 4428 1350 ) N ;
    - r1_BUFx2_1 BUFx2_ASAP7_75t_R + PLACED ( 4698 1350 ) N ;
    - r1_BUFx2_2 BUFx2_ASAP7_75t_R + PLACED ( 4968 1350 ) N ;
    - r1_BUFx2_3 BUFx2_ASAP7_75t_R + PLACED ( 5238 1350 ) N ;
    - r1_DECAPx10_0 DECAPx10_ASAP7_75t_R + PLACED ( 5508 1350 ) N ;
    - r1_DECAPx10_1 DECAPx10_ASAP7_75t_R + PLACED ( 6696 1350 ) N ;
    - r1_DECAPx10_2 DECAPx10_ASAP7_75t_R + PLACED ( 7884 1350 ) N ;
    - r1_DECAPx10_3 DECAPx10_ASAP7_75t_R + PLACED ( 9072 1350 ) N ;
    - r1_DECAPx10_4 DECAPx10_ASAP7_75t_R + PLACED ( 10260 1350 ) N ;
    - r1_FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 11448 1350 ) N ;
    - r1_FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 11556 1350 ) N ;
    - r1_FILLER_2 FILLER_ASAP7_75t_R + PLACED ( 11664 1350 ) N ;
    - r1_FILLER_3 FILLER_ASAP7_75t_R + PLACED ( 11772 1350 ) N ;
    - r2_TAPCELL_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1620 ) FS ;
    - r2_DFFHQNx1_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1188 1620 ) FS ;
    - r2_DFFHQNx1_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2268 1620 ) FS ;
    - r2_DFFHQNx1_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 3348 1620 ) FS ;
    - r2_BUFx2_0 BUFx2_ASAP7_75t_R + PLACED ( 4428 1620 ) FS ;
    - r2_BUFx2_1 BUFx2_ASAP7_75t_R + PLACED ( 4698 1620 ) FS ;
    - r2_BUFx2_2 BUFx2_ASAP7_75t_R + PLACED ( 4968 1620 ) FS ;
    - r2_BUFx2_3 BUFx2_ASAP7_75t_R + PLACED ( 5238 1620 ) FS ;
    - r2_DECAPx10_0 DECAPx10_ASAP7_75t_R + PLACED ( 5508 1620 ) FS ;
    - r2_DECAPx10_1 DECAPx10_ASAP7_75t_R + PLACED ( 6696 1620 ) FS ;
    - r2_DECAPx10_2 DECAPx10_ASAP7_75t_R + PLACED ( 7884 1620 ) FS ;
    - r2_DECAPx10_3 DECAPx10_ASAP7_75t_R + PLACED ( 9072 1620 ) FS ;
    - r2_DECAPx10_4 DECAPx10_ASAP7_75t_R + PLACED ( 10260 1620 ) FS ;
    - r2_FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 11448 1620 ) FS ;
    - r2_FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 11556 1620 ) FS ;
    - r2_FILLER_2 FILLER_ASAP7_75t_R + PLACED ( 11664 1620 ) FS ;
    - r2_FILLER_3 FILLER_ASAP7_75t_R + PLACED ( 11772 1620 ) FS ;
    - r3_TAPCELL_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1890 ) N ;
    - r3_DFFHQNx1_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1188 1890 ) N ;
    - r3_DFFHQNx1_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2268 1890 ) N ;
    - r3_DFFHQNx1_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 3348 1890 ) N ;
    - r3_BUFx2_0 BUFx2_ASAP7_75t_R + PLACED ( 4428 1890 ) N ;
    - r3_BUFx2_1 BUFx2_ASAP7_75t_R + PLACED ( 4698 1890 ) N ;
    - r3_BUFx2_2 BUFx2_ASAP7_75t_R + PLACED ( 4968 1890 ) N ;
    - r3_BUFx2_3 BUFx2_ASAP7_75t_R + PLACED ( 5238 1890 ) N ;
    - r3_DECAPx10_0 DECAPx10_ASAP7_75t_R + PLACED ( 5508 1890 ) N ;
    - r3_DECAPx10_1 DECAPx10_ASAP7_75t_R + PLACED ( 6696 1890 ) N ;
    - r3_DECAPx10_2 DECAPx10_ASAP7_75t_R + PLACED ( 7884 1890 ) N ;
    - r3_DECAPx10_3 DECAPx10_ASAP7_75t_R + PLACED ( 9072 1890 ) N ;
    - r3_DECAPx10_4 DECAPx10_ASAP7_75t_R + PLACED ( 10260 1890 ) N ;
    - r3_FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 11448 1890 ) N ;
    - r3_FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 11556 1890 ) N ;
    - r3_FILLER_2 FILLER_ASAP7_75t_R + PLACED ( 11664 1890 ) N ;
    - r3_FILLER_3 FILLER_ASAP7_75t_R + PLACED ( 11772 1890 ) N ;
    - r4_TAPCELL_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 2160 ) FS ;
    - r4_DFFHQNx1_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1188 2160 ) FS ;
    - r4_DFFHQNx1_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2268 2160 ) FS ;
    - r4_DFFHQNx1_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 3348 2160 ) FS ;
    - r4_BUFx2_0 BUFx2_ASAP7_75t_R + PLACED ( 4428 2160 ) FS ;
    - r4_BUFx2_1 BUFx2_ASAP7_75t_R + PLACED ( 4698 2160 ) FS ;
    - r4_BUFx2_2 BUFx2_ASAP7_75t_R + PLACED ( 4968 2160 ) FS ;
    - r4_BUFx2_3 BUFx2_ASAP7_75t_R + PLACED ( 5238 2160 ) FS ;
    - r4_DECAPx10_0 DECAPx10_ASAP7_75t_R + PLACED ( 5508 2160 ) FS ;
    - r4_DECAPx10_1 DECAPx10_ASAP7_75t_R + PLACED ( 6696 2160 ) FS ;
    - r4_DECAPx10_2 DECAPx10_ASAP7_75t_R + PLACED ( 7884 2160 ) FS ;
    - r4_DECAPx10_3 DECAPx10_ASAP7_75t_R + PLACED ( 9072 2160 ) FS ;
    - r4_DECAPx10_4 DECAPx10_ASAP7_75t_R + PLACED ( 10260 2160 ) FS ;
    - r4_FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 11448 2160 ) FS ;
    - r4_FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 11556 2160 ) FS ;
    - r4_FILLER_2 FILLER_ASAP7_75t_R + PLACED ( 11664 2160 ) FS ;
    - r4_FILLER_3 FILLER_ASAP7_75t_R + PLACED ( 11772 2160 ) FS ;
    - r5_TAPCELL_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 2430 ) N ;
    - r5_DFFHQNx1_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1188 2430 ) N ;
    - r5_DFFHQNx1_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2268 2430 ) N ;
    - r5_DFFHQNx1_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 3348 2430 ) N ;
    - r5_BUFx2_0 BUFx2_ASAP7_75t_R + PLACED ( 4428 2430 ) N ;
    - r5_BUFx2_1 BUFx2_ASAP7_75t_R + PLACED ( 4698 2430 ) N ;
    - r5_BUFx2_2 BUFx2_ASAP7_75t_R + PLACED ( 4968 2430 ) N ;
    - r5_BUFx2_3 BUFx2_ASAP7_75t_R + PLACED ( 5238 2430 ) N ;
    - r5_DECAPx10_0 DECAPx10_ASAP7_75t_R + PLACED ( 5508 2430 ) N ;
    - r5_DECAPx10_1 DECAPx10_ASAP7_75t_R + PLACED ( 6696 2430 ) N ;
    - r5_DECAPx10_2 DECAPx10_ASAP7_75t_R + PLACED ( 7884 2430 ) N ;
    - r5_DECAPx10_3 DECAPx10_ASAP7_75t_R + PLACED ( 9072 2430 ) N ;
    - r5_DECAPx10_4 DECAPx10_ASAP7_75t_R + PLACED ( 10260 2430 ) N ;
    - r5_FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 11448 2430 ) N ;
    - r5_FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 11556 2430 ) N ;
    - r5_FILLER_2 FILLER_ASAP7_75t_R + PLACED ( 11664 2430 ) N ;
    - r5_FILLER_3 FILLER_ASAP7_75t_R + PLACED ( 11772 2430 ) N ;
    - r6_TAPCELL_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 2700 ) FS ;
    - r6_DFFHQNx1_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1188 2700 ) FS ;
    - r6_DFFHQNx1_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2268 2700 ) FS ;
    - r6_DFFHQNx1_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 3348 2700 ) FS ;
    - r6_BUFx2_0 BUFx2_ASAP7_75t_R + PLACED ( 4428 2700 ) FS ;
    - r6_BUFx2_1 BUFx2_ASAP7_75t_R + PLACED ( 4698 2700 ) FS ;
    - r6_BUFx2_2 BUFx2_ASAP7_75t_R + PLACED ( 4968 2700 ) FS ;
    - r6_BUFx2_3 BUFx2_ASAP7_75t_R + PLACED ( 5238 2700 ) FS ;
    - r6_DECAPx10_0 DECAPx10_ASAP7_75t_R + PLACED ( 5508 2700 ) FS ;
    - r6_DECAPx10_1 DECAPx10_ASAP7_75t_R + PLACED ( 6696 2700 ) FS ;
    - r6_DECAPx10_2 DECAPx10_ASAP7_75t_R + PLACED ( 7884 2700 ) FS ;
    - r6_DECAPx10_3 DECAPx10_ASAP7_75t_R + PLACED ( 9072 2700 ) FS ;
    - r6_DECAPx10_4 DECAPx10_ASAP7_75t_R + PLACED ( 10260 2700 ) FS ;
    - r6_FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 11448 2700 ) FS ;
    - r6_FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 11556 2700 ) FS ;
    - r6_FILLER_2 FILLER_ASAP7_75t_R + PLACED ( 11664 2700 ) FS ;
    - r6_FILLER_3 FILLER_ASAP7_75t_R + PLACED ( 11772 2700 ) FS ;
    - r7_TAPCELL_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 2970 ) N ;
    - r7_DFFHQNx1_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1188 2970 ) N ;
    - r7_DFFHQNx1_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2268 2970 ) N ;
    - r7_DFFHQNx1_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 3348 2970 ) N ;
    - r7_BUFx2_0 BUFx2_ASAP7_75t_R + PLACED ( 4428 2970 ) N ;
    - r7_BUFx2_1 BUFx2_ASAP7_75t_R + PLACED ( 4698 2970 ) N ;
    - r7_BUFx2_2 BUFx2_ASAP7_75t_R + PLACED ( 4968 2970 ) N ;
    - r7_BUFx2_3 BUFx2_ASAP7_75t_R + PLACED ( 5238 2970 ) N ;
    - r7_DECAPx10_0 DECAPx10_ASAP7_75t_R + PLACED ( 5508 2970 ) N ;
    - r7_DECAPx10_1 DECAPx10_ASAP7_75t_R + PLACED ( 6696 2970 ) N ;
    - r7_DECAPx10_2 DECAPx10_ASAP7_75t_R + PLACED ( 7884 2970 ) N ;
    - r7_DECAPx10_3 DECAPx10_ASAP7_75t_R + PLACED ( 9072 2970 ) N ;
    - r7_DECAPx10_4 DECAPx10_ASAP7_75t_R + PLACED ( 10260 2970 ) N ;
    - r7_FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 11448 2970 ) N ;
    - r7_FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 11556 2970 ) N ;
    - r7_FILLER_2 FILLER_ASAP7_75t_R + PLACED ( 11664 2970 ) N ;
    - r7_FILLER_3 FILLER_ASAP7_75t_R + PLACED ( 11772 2970 ) N ;
    - r8_TAPCELL_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 3240 ) FS ;
    - r8_DFFHQNx1_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1188 3240 ) FS ;
    - r8_DFFHQNx1_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2268 3240 ) FS ;
    - r8_DFFHQNx1_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 3348 3240 ) FS ;
    - r8_BUFx2_0 BUFx2_ASAP7_75t_R + PLACED ( 4428 3240 ) FS ;
    - r8_BUFx2_1 BUFx2_ASAP7_75t_R + PLACED ( 4698 3240 ) FS ;
    - r8_BUFx2_2 BUFx2_ASAP7_75t_R + PLACED ( 4968 3240 ) FS ;
    - r8_BUFx2_3 BUFx2_ASAP7_75t_R + PLACED ( 5238 3240 ) FS ;
    - r8_DECAPx10_0 DECAPx10_ASAP7_75t_R + PLACED ( 5508 3240 ) FS ;
    - r8_DECAPx10_1 DECAPx10_ASAP7_75t_R + PLACED ( 6696 3240 ) FS ;
    - r8_DECAPx10_2 DECAPx10_ASAP7_75t_R + PLACED ( 7884 3240 ) FS ;
    - r8_DECAPx10_3 DECAPx10_ASAP7_75t_R + PLACED ( 9072 3240 ) FS ;
    - r8_DECAPx10_4 DECAPx10_ASAP7_75t_R + PLACED ( 10260 3240 ) FS ;
    - r8_FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 11448 3240 ) FS ;
    - r8_FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 11556 3240 ) FS ;
    - r8_FILLER_2 FILLER_ASAP7_75t_R + PLACED ( 11664 3240 ) FS ;
    - r8_FILLER_3 FILLER_ASAP7_75t_R + PLACED ( 11772 3240 ) FS ;
    - r9_TAPCELL_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 3510 ) N ;
    - r9_DFFHQNx1_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1188 3510 ) N ;
    - r9_DFFHQNx1_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2268 3510 ) N ;
    - r9_DFFHQNx1_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 3348 3510 ) N ;
    - r9_BUFx2_0 BUFx2_ASAP7_75t_R + PLACED ( 4428 3510 ) N ;
    - r9_BUFx2_1 BUFx2_ASAP7_75t_R + PLACED ( 4698 3510 ) N ;
    - r9_BUFx2_2 BUFx2_ASAP7_75t_R + PLACED ( 4968 3510 ) N ;
    - r9_BUFx2_3 BUFx2_ASAP7_75t_R + PLACED ( 5238 3510 ) N ;
    - r9_DECAPx10_0 DECAPx10_ASAP7_75t_R + PLACED ( 5508 3510 ) N ;
    - r9_DECAPx10_1 DECAPx10_ASAP7_75t_R + PLACED ( 6696 3510 ) N ;
    - r9_DECAPx10_2 DECAPx10_ASAP7_75t_R + PLACED ( 7884 3510 ) N ;
    - r9_DECAPx10_3 DECAPx10_ASAP7_75t_R + PLACED ( 9072 3510 ) N ;
    - r9_DECAPx10_4 DECAPx10_ASAP7_75t_R + PLACED ( 10260 3510 ) N ;
    - r9_FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 11448 3510 ) N ;
    - r9_FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 11556 3510 ) N ;
    - r9_FILLER_2 FILLER_ASAP7_75t_R + PLACED ( 11664 3510 ) N ;
    - r9_FILLER_3 FILLER_ASAP7_75t_R + PLACED ( 11772 3510 ) N ;
    - r10_TAPCELL_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 3780 ) FS ;
    - r10_DFFHQNx1_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1188 3780 ) FS ;
    - r10_DFFHQNx1_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2268 3780 ) FS ;
    - r10_DFFHQNx1_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 3348 3780 ) FS ;
    - r10_BUFx2_0 BUFx2_ASAP7_75t_R + PLACED ( 4428 3780 ) FS ;
    - r10_BUFx2_1 BUFx2_ASAP7_75t_R + PLACED ( 4698 3780 ) FS ;
    - r10_BUFx2_2 BUFx2_ASAP7_75t_R + PLACED ( 4968 3780 ) FS ;
    - r10_BUFx2_3 BUFx2_ASAP7_75t_R + PLACED ( 5238 3780 ) FS ;
    - r10_DECAPx10_0 DECAPx10_ASAP7_75t_R + PLACED ( 5508 3780 ) FS ;
    - r10_DECAPx10_1 DECAPx10_ASAP7_75t_R + PLACED ( 6696 3780 ) FS ;
    - r10_DECAPx10_2 DECAPx10_ASAP7_75t_R + PLACED ( 7884 3780 ) FS ;
    - r10_DECAPx10_3 DECAPx10_ASAP7_75t_R + PLACED ( 9072 3780 ) FS ;
    - r10_DECAPx10_4 DECAPx10_ASAP7_75t_R + PLACED ( 10260 3780 ) FS ;
    - r10_FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 11448 3780 ) FS ;
    - r10_FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 11556 3780 ) FS ;
    - r10_FILLER_2 FILLER_ASAP7_75t_R + PLACED ( 11664 3780 ) FS ;
    - r10_FILLER_3 FILLER_ASAP7_75t_R + PLACED ( 11772 3780 ) FS ;
    - r11_TAPCELL_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 4050 ) N ;
    - r11_DFFHQNx1_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1188 4050 ) N ;
    - r11_DFFHQNx1_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2268 4050 ) N ;
    - r11_DFFHQNx1_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 3348 4050 ) N ;
    - r11_BUFx2_0 BUFx2_ASAP7_75t_R + PLACED ( 4428 4050 ) N ;
    - r11_BUFx2_1 BUFx2_ASAP7_75t_R + PLACED ( 4698 4050 ) N ;
    - r11_BUFx2_2 BUFx2_ASAP7_75t_R + PLACED ( 4968 4050 ) N ;
    - r11_BUFx2_3 BUFx2_ASAP7_75t_R + PLACED ( 5238 4050 ) N ;
    - r11_DECAPx10_0 DECAPx10_ASAP7_75t_R + PLACED ( 5508 4050 ) N ;
    - r11_DECAPx10_1 DECAPx10_ASAP7_75t_R + PLACED ( 6696 4050 ) N ;
    - r11_DECAPx10_2 DECAPx10_ASAP7_75t_R + PLACED ( 7884 4050 ) N ;
    - r11_DECAPx10_3 DECAPx10_ASAP7_75t_R + PLACED ( 9072 4050 ) N ;
    - r11_DECAPx10_4 DECAPx10_ASAP7_75t_R + PLACED ( 10260 4050 ) N ;
    - r11_FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 11448 4050 ) N ;
    - r11_FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 11556 4050 ) N ;
    - r11_FILLER_2 FILLER_ASAP7_75t_R + PLACED ( 11664 4050 ) N ;
    - r11_FILLER_3 FILLER_ASAP7_75t_R + PLACED ( 11772 4050 ) N ;
    - r12_TAPCELL_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 4320 ) FS ;
    - r12_DFFHQNx1_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1188 4320 ) FS ;
    - r12_DFFHQNx1_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2268 4320 ) FS ;
    - r12_DFFHQNx1_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 3348 4320 ) FS ;
    - r12_BUFx2_0 BUFx2_ASAP7_75t_R + PLACED ( 4428 4320 ) FS ;
    - r12_BUFx2_1 BUFx2_ASAP7_75t_R + PLACED ( 4698 4320 ) FS ;
    - r12_BUFx2_2 BUFx2_ASAP7_75t_R + PLACED ( 4968 4320 ) FS ;
    - r12_BUFx2_3 BUFx2_ASAP7_75t_R + PLACED ( 5238 4320 ) FS ;
    - r12_DECAPx10_0 DECAPx10_ASAP7_75t_R + PLACED ( 5508 4320 ) FS ;
    - r12_DECAPx10_1 DECAPx10_ASAP7_75t_R + PLACED ( 6696 4320 ) FS ;
    - r12_DECAPx10_2 DECAPx10_ASAP7_75t_R + PLACED ( 7884 4320 ) FS ;
    - r12_DECAPx10_3 DECAPx10_ASAP7_75t_R + PLACED ( 9072 4320 ) FS ;
    - r12_DECAPx10_4 DECAPx10_ASAP7_75t_R + PLACED ( 10260 4320 ) FS ;
    - r12_FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 11448 4320 ) FS ;
    - r12_FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 11556 4320 ) FS ;
    - r12_FILLER_2 FILLER_ASAP7_75t_R + PLACED ( 11664 4320 ) FS ;
    - r12_FILLER_3 FILLER_ASAP7_75t_R + PLACED ( 11772 4320 ) FS ;
    - r13_TAPCELL_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 4590 ) N ;
    - r13_DFFHQNx1_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1188 4590 ) N ;
    - r13_DFFHQNx1_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2268 4590 ) N ;
    - r13_DFFHQNx1_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 3348 4590 ) N ;
    - r13_BUFx2_0 BUFx2_ASAP7_75t_R + PLACED ( 4428 4590 ) N ;
    - r13_BUFx2_1 BUFx2_ASAP7_75t_R + PLACED ( 4698 4590 ) N ;
    - r13_BUFx2_2 BUFx2_ASAP7_75t_R + PLACED ( 4968 4590 ) N ;
    - r13_BUFx2_3 BUFx2_ASAP7_75t_R + PLACED ( 5238 4590 ) N ;
    - r13_DECAPx10_0 DECAPx10_ASAP7_75t_R + PLACED ( 5508 4590 ) N ;
    - r13_DECAPx10_1 DECAPx10_ASAP7_75t_R + PLACED ( 6696 4590 ) N ;
    - r13_DECAPx10_2 DECAPx10_ASAP7_75t_R + PLACED ( 7884 4590 ) N ;
    - r13_DECAPx10_3 DECAPx10_ASAP7_75t_R + PLACED ( 9072 4590 ) N ;
    - r13_DECAPx10_4 DECAPx10_ASAP7_75t_R + PLACED ( 10260 4590 ) N ;
    - r13_FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 11448 4590 ) N ;
    - r13_FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 11556 4590 ) N ;
    - r13_FILLER_2 FILLER_ASAP7_75t_R + PLACED ( 11664 4590 ) N ;
    - r13_FILLER_3 FILLER_ASAP7_75t_R + PLACED ( 11772 4590 ) N ;
    - r14_TAPCELL_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 4860 ) FS ;
    - r14_DFFHQNx1_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1188 4860 ) FS ;
    - r14_DFFHQNx1_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2268 4860 ) FS ;
    - r14_DFFHQNx1_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 3348 4860 ) FS ;
    - r14_BUFx2_0 BUFx2_ASAP7_75t_R + PLACED ( 4428 4860 ) FS ;
    - r14_BUFx2_1 BUFx2_ASAP7_75t_R + PLACED ( 4698 4860 ) FS ;
    - r14_BUFx2_2 BUFx2_ASAP7_75t_R + PLACED ( 4968 4860 ) FS ;
    - r14_BUFx2_3 BUFx2_ASAP7_75t_R + PLACED ( 5238 4860 ) FS ;
    - r14_DECAPx10_0 DECAPx10_ASAP7_75t_R + PLACED ( 5508 4860 ) FS ;
    - r14_DECAPx10_1 DECAPx10_ASAP7_75t_R + PLACED ( 6696 4860 ) FS ;
    - r14_DECAPx10_2 DECAPx10_ASAP7_75t_R + PLACED ( 7884 4860 ) FS ;
    - r14_DECAPx10_3 DECAPx10_ASAP7_75t_R + PLACED ( 9072 4860 ) FS ;
    - r14_DECAPx10_4 DECAPx10_ASAP7_75t_R + PLACED ( 10260 4860 ) FS ;
    - r14_FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 11448 4860 ) FS ;
    - r14_FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 11556 4860 ) FS ;
    - r14_FILLER_2 FILLER_ASAP7_75t_R + PLACED ( 11664 4860 ) FS ;
    - r14_FILLER_3 FILLER_ASAP7_75t_R + PLACED ( 11772 4860 ) FS ;
    - r15_TAPCELL_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 5130 ) N ;
    - r15_DFFHQNx1_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1188 5130 ) N ;
    - r15_DFFHQNx1_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2268 5130 ) N ;
    - r15_DFFHQNx1_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 3348 5130 ) N ;
    - r15_BUFx2_0 BUFx2_ASAP7_75t_R + PLACED ( 4428 5130 ) N ;
    - r15_BUFx2_1 BUFx2_ASAP7_75t_R + PLACED ( 4698 5130 ) N ;
    - r15_BUFx2_2 BUFx2_ASAP7_75t_R + PLACED ( 4968 5130 ) N ;
    - r15_BUFx2_3 BUFx2_ASAP7_75t_R + PLACED ( 5238 5130 ) N ;
    - r15_DECAPx10_0 DECAPx10_ASAP7_75t_R + PLACED ( 5508 5130 ) N ;
    - r15_DECAPx10_1 DECAPx10_ASAP7_75t_R + PLACED ( 6696 5130 ) N ;
    - r15_DECAPx10_2 DECAPx10_ASAP7_75t_R + PLACED ( 7884 5130 ) N ;
    - r15_DECAPx10_3 DECAPx10_ASAP7_75t_R + PLACED ( 9072 5130 ) N ;
    - r15_DECAPx10_4 DECAPx10_ASAP7_75t_R + PLACED ( 10260 5130 ) N ;
    - r15_FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 11448 5130 ) N ;
    - r15_FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 11556 5130 ) N ;
    - r15_FILLER_2 FILLER_ASAP7_75t_R + PLACED ( 11664 5130 ) N ;
    - r15_FILLER_3 FILLER_ASAP7_75t_R + PLACED ( 11772 5130 ) N ;
    - r16_TAPCELL_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 5400 ) FS ;
    - r16_DFFHQNx1_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1188 5400 ) FS ;
    - r16_DFFHQNx1_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2268 5400 ) FS ;
    - r16_DFFHQNx1_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 3348 5400 ) FS ;
    - r16_BUFx2_0 BUFx2_ASAP7_75t_R + PLACED ( 4428 5400 ) FS ;
    - r16_BUFx2_1 BUFx2_ASAP7_75t_R + PLACED ( 4698 5400 ) FS ;
    - r16_BUFx2_2 BUFx2_ASAP7_75t_R + PLACED ( 4968 5400 ) FS ;
    - r16_BUFx2_3 BUFx2_ASAP7_75t_R + PLACED ( 5238 5400 ) FS ;
    - r16_DECAPx10_0 DECAPx10_ASAP7_75t_R + PLACED ( 5508 5400 ) FS ;
    - r16_DECAPx10_1 DECAPx10_ASAP7_75t_R + PLACED ( 6696 5400 ) FS ;
    - r16_DECAPx10_2 DECAPx10_ASAP7_75t_R + PLACED ( 7884 5400 ) FS ;
    - r16_DECAPx10_3 DECAPx10_ASAP7_75t_R + PLACED ( 9072 5400 ) FS ;
    - r16_DECAPx10_4 DECAPx10_ASAP7_75t_R + PLACED ( 10260 5400 ) FS ;
    - r16_FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 11448 5400 ) FS ;
    - r16_FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 11556 5400 ) FS ;
    - r16_FILLER_2 FILLER_ASAP7_75t_R + PLACED ( 11664 5400 ) FS ;
    - r16_FILLER_3 FILLER_ASAP7_75t_R + PLACED ( 11772 5400 ) FS ;
    - r17_TAPCELL_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 5670 ) N ;
    - r17_DFFHQNx1_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1188 5670 ) N ;
    - r17_DFFHQNx1_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2268 5670 ) N ;
    - r17_DFFHQNx1_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 3348 5670 ) N ;
    - r17_BUFx2_0 BUFx2_ASAP7_75t_R + PLACED ( 4428 5670 ) N ;
    - r17_BUFx2_1 BUFx2_ASAP7_75t_R + PLACED ( 4698 5670 ) N ;
    - r17_BUFx2_2 BUFx2_ASAP7_75t_R + PLACED ( 4968 5670 ) N ;
    - r17_BUFx2_3 BUFx2_ASAP7_75t_R + PLACED ( 5238 5670 ) N ;
    - r17_DECAPx10_0 DECAPx10_ASAP7_75t_R + PLACED ( 5508 5670 ) N ;
    - r17_DECAPx10_1 DECAPx10_ASAP7_75t_R + PLACED ( 6696 5670 ) N ;
    - r17_DECAPx10_2 DECAPx10_ASAP7_75t_R + PLACED ( 7884 5670 ) N ;
    - r17_DECAPx10_3 DECAPx10_ASAP7_75t_R + PLACED ( 9072 5670 ) N ;
    - r17_DECAPx10_4 DECAPx10_ASAP7_75t_R + PLACED ( 10260 5670 ) N ;
    - r17_FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 11448 5670 ) N ;
    - r17_FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 11556 5670 ) N ;
    - r17_FILLER_2 FILLER_ASAP7_75t_R + PLACED ( 11664 5670 ) N ;
    - r17_FILLER_3 FILLER_ASAP7_75t_R + PLACED ( 11772 5670 ) N ;
    - r18_TAPCELL_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 5940 ) FS ;
    - r18_DFFHQNx1_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1188 5940 ) FS ;
    - r18_DFFHQNx1_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2268 5940 ) FS ;
    - r18_DFFHQNx1_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 3348 5940 ) FS ;
    - r18_BUFx2_0 BUFx2_ASAP7_75t_R + PLACED ( 4428 5940 ) FS ;
    - r18_BUFx2_1 BUFx2_ASAP7_75t_R + PLACED ( 4698 5940 ) FS ;
    - r18_BUFx2_2 BUFx2_ASAP7_75t_R + PLACED ( 4968 5940 ) FS ;
    - r18_BUFx2_3 BUFx2_ASAP7_75t_R + PLACED ( 5238 5940 ) FS ;
    - r18_DECAPx10_0 DECAPx10_ASAP7_75t_R + PLACED ( 5508 5940 ) FS ;
    - r18_DECAPx10_1 DECAPx10_ASAP7_75t_R + PLACED ( 6696 5940 ) FS ;
    - r18_DECAPx10_2 DECAPx10_ASAP7_75t_R + PLACED ( 7884 5940 ) FS ;
    - r18_DECAPx10_3 DECAPx10_ASAP7_75t_R + PLACED ( 9072 5940 ) FS ;
    - r18_DECAPx10_4 DECAPx10_ASAP7_75t_R + PLACED ( 10260 5940 ) FS ;
    - r18_FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 11448 5940 ) FS ;
    - r18_FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 11556 5940 ) FS ;
    - r18_FILLER_2 FILLER_ASAP7_75t_R + PLACED ( 11664 5940 ) FS ;
    - r18_FILLER_3 FILLER_ASAP7_75t_R + PLACED ( 11772 5940 ) FS ;
    - r19_TAPCELL_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 6210 ) N ;
    - r19_DFFHQNx1_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1188 6210 ) N ;
    - r19_DFFHQNx1_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2268 6210 ) N ;
    - r19_DFFHQNx1_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 3348 6210 ) N ;
    - r19_BUFx2_0 BUFx2_ASAP7_75t_R + PLACED ( 4428 6210 ) N ;
    - r19_BUFx2_1 BUFx2_ASAP7_75t_R + PLACED ( 4698 6210 ) N ;
    - r19_BUFx2_2 BUFx2_ASAP7_75t_R + PLACED ( 4968 6210 ) N ;
    - r19_BUFx2_3 BUFx2_ASAP7_75t_R + PLACED ( 5238 6210 ) N ;
    - r19_DECAPx10_0 DECAPx10_ASAP7_75t_R + PLACED ( 5508 6210 ) N ;
    - r19_DECAPx10_1 DECAPx10_ASAP7_75t_R + PLACED ( 6696 6210 ) N ;
    - r19_DECAPx10_2 DECAPx10_ASAP7_75t_R + PLACED ( 7884 6210 ) N ;
    - r19_DECAPx10_3 DECAPx10_ASAP7_75t_R + PLACED ( 9072 6210 ) N ;
    - r19_DECAPx10_4 DECAPx10_ASAP7_75t_R + PLACED ( 10260 6210 ) N ;
    - r19_FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 11448 6210 ) N ;
    - r19_FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 11556 6210 ) N ;
    - r19_FILLER_2 FILLER_ASAP7_75t_R + PLACED ( 11664 6210 ) N ;
    - r19_FILLER_3 FILLER_ASAP7_75t_R + PLACED ( 11772 6210 ) N ;
END COMPONENTS
END DESIGN
