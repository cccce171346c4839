# Shard core with 61% of its area in cells and taps (the rest fill and decap), over the
# 52% target for scripts/check_targets.tcl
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
COMPONENTS 440 ;
    - r0_TAPCELL_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) FS ;
    - r0_DFFHQNx1_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1188 1080 ) FS ;
    - r0_DFFHQNx1_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2268 1080 ) FS ;
    - r0_DFFHQNx1_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 3348 1080 ) FS ;
    - r0_DFFHQNx1_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 4428 1080 ) FS ;
    - r0_BUFx2_0 BUFx2_ASAP7_75t_R + PLACED ( 5508 1080 ) FS ;
    - r0_BUFx2_1 BUFx2_ASAP7_75t_R + PLACED ( 5778 1080 ) FS ;
    - r0_BUFx2_2 BUFx2_ASAP7_75t_R + PLACED ( 6048 1080 ) FS ;
    - r0_BUFx2_3 BUFx2_ASAP7_75t_R + PLACED ( 6318 1080 ) FS ;
    - r0_BUFx2_4 BUFx2_ASAP7_75t_R + PLACED ( 6588 1080 ) FS ;
    - r0_BUFx2_5 BUFx2_ASAP7_75t_R + PLACED ( 6858 1080 ) FS ;
    - r0_BUFx2_6 BUFx2_ASAP7_75t_R + PLACED ( 7128 1080 ) FS ;
    - r0_BUFx2_7 BUFx2_ASAP7_75t_R + PLACED ( 7398 1080 ) FS ;
    - r0_DECAPx10_0 DECAPx10_ASAP7_75t_R + PLACED ( 7668 1080 ) FS ;
    - r0_DECAPx10_1 DECAPx10_ASAP7_75t_R + PLACED ( 8856 1080 ) FS ;
    - r0_DECAPx10_2 DECAPx10_ASAP7_75t_R + PLACED ( 10044 1080 ) FS ;
    - r0_FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 11232 1080 ) FS ;
    - r0_FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 11340 1080 ) FS ;
    - r0_FILLER_2 FILLER_ASAP7_75t_R + PLACED ( 11448 1080 ) FS ;
    - r0_FILLER_3 FILLER_ASAP7_75t_R + PLACED ( 11556 1080 ) FS ;
    - r0_FILLER_4 FILLER_ASAP7_75t_R + PLACED ( 11664 1080 ) FS ;
    - r0_FILLER_5 FILLER_ASAP7_75t_R + PLACED ( 11772 1080 ) FS ;
    - r1_TAPCELL_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1350 ) N ;
    - r1_DFFHQNx1_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1188 1350 ) N ;
    - r1_DFFHQNx1_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2268 1350 ) N ;
    - r1_DFFHQNx1_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 3348 1350 ) N ;
    - r1_DFFHQNx1_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 4428 1350 ) N ;
    - r1_BUFx2_0 BUFx2_ASAP7_75t_R + PLACED ( 5508 1350 ) N ;
    - r1_BUFx2_1 BUFx2_ASAP7_75t_R + PLACED ( 5778 1350 ) N ;
    - r1_BUFx2_2 BUFx2_ASAP7_75t_R + PLACED ( 6048 1350 ) N ;
    - r1_BUFx2_3 BUFx2_ASAP7_75t_R + PLACED ( 6318 1350 ) N ;
    - r1_BUFx2_4 BUFx2_ASAP7_75t_R + PLACED ( 6588 1350 ) N ;
    - r1_BUFx2_5 BUFx2_ASAP7_75t_R + PLACED ( 6858 1350 ) N ;
    - r1_BUFx2_6 BUFx2_ASAP7_75t_R + PLACED ( 7128 1350 ) N ;
    - r1_BUFx2_7 BUFx2_ASAP7_75t_R + PLACED ( 7398 1350 ) N ;
    - r1_DECAPx10_0 DECAPx10_ASAP7_75t_R + PLACED ( 7668 1350 ) N ;
    - r1_DECAPx10_1 DECAPx10_ASAP7_75t_R + PLACED ( 8856 1350 ) N ;
    - r1_DECAPx10_2 DECAPx10_ASAP7_75t_R + PLACED ( 10044 1350 ) N ;
    - r1_FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 11232 1350 ) N ;
    - r1_FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 11340 1350 ) N ;
    - r1_FILLER_2 FILLER_ASAP7_75t_R + PLACED ( 11448 1350 ) N ;
    - r1_FILLER_3 FILLER_ASAP7_75t_R + PLACED ( 11556 1350 ) N ;
    - r1_FILLER_4 FILLER_ASAP7_75t_R + PLACED ( 11664 1350 ) N ;
    - r1_FILLER_5 FILLER_ASAP7_75t_R + PLACED ( 11772 1350 ) N ;
    - r2_TAPCELL_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1620 ) FS ;
    - r2_DFFHQNx1_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1188 1620 ) FS ;
    - r2_DFFHQNx1_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2268 1620 ) FS ;
    - r2_DFFHQNx1_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 3348 1620 ) FS ;
    - r2_DFFHQNx1_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 4428 1620 ) FS ;
    - r2_BUFx2_0 BUFx2_ASAP7_75t_R + PLACED ( 5508 1620 ) FS ;
    - r2_BUFx2_1 BUFx2_ASAP7_75t_R + PLACED ( 5778 1620 ) FS ;
    - r2_BUFx2_2 BUFx2_ASAP7_75t_R + PLACED ( 6048 1620 ) FS ;
    - r2_BUFx2_3 BUFx2_ASAP7_75t_R + PLACED ( 6318 1620 ) FS ;
    - r2_BUFx2_4 BUFx2_ASAP7_75t_R + PLACED ( 6588 1620 ) FS ;
    - r2_BUFx2_5 BUFx2_ASAP7_75t_R + PLACED ( 6858 1620 ) FS ;
    - r2_BUFx2_6 BUFx2_ASAP7_75t_R + PLACED ( 7128 1620 ) FS ;
    - r2_BUFx2_7 BUFx2_ASAP7_75t_R + PLACED ( 7398 1620 ) FS ;
    - r2_DECAPx10_0 DECAPx10_ASAP7_75t_R + PLACED ( 7668 1620 ) FS ;
    - r2_DECAPx10_1 DECAPx10_ASAP7_75t_R + PLACED ( 8856 1620 ) FS ;
    - r2_DECAPx10_2 DECAPx10_ASAP7_75t_R + PLACED ( 10044 1620 ) FS ;
    - r2_FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 11232 1620 ) FS ;
    - r2_FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 11340 1620 ) FS ;
    - r2_FILLER_2 FILLER_ASAP7_75t_R + PLACED ( 11448 1620 ) FS ;
    - r2_FILLER_3 FILLER_ASAP7_75t_R + PLACED ( 11556 1620 ) FS ;
    - r2_FILLER_4 FILLER_ASAP7_75t_R + PLACED ( 11664 1620 ) FS ;
    - r2_FILLER_5 FILLER_ASAP7_75t_R + PLACED ( 11772 1620 ) FS ;
    - r3_TAPCELL_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1890 ) N ;
    - r3_DFFHQNx1_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1188 1890 ) N ;
    - r3_DFFHQNx1_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2268 1890 ) N ;
    - r3_DFFHQNx1_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 3348 1890 ) N ;
    - r3_DFFHQNx1_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 4428 1890 ) N ;
    - r3_BUFx2_0 BUFx2_ASAP7_75t_R + PLACED ( 5508 1890 ) N ;
    - r3_BUFx2_1 BUFx2_ASAP7_75t_R + PLACED ( 5778 1890 ) N ;
    - r3_BUFx2_2 BUFx2_ASAP7_75t_R + PLACED ( 6048 1890 ) N ;
    - r3_BUFx2_3 BUFx2_ASAP7_75t_R + PLACED ( 6318 1890 ) N ;
    - r3_BUFx2_4 BUFx2_ASAP7_75t_R + PLACED ( 6588 1890 ) N ;
    - r3_BUFx2_5 BUFx2_ASAP7_75t_R + PLACED ( 6858 1890 ) N ;
    - r3_BUFx2_6 BUFx2_ASAP7_75t_R + PLACED ( 7128 1890 ) N ;
    - r3_BUFx2_7 BUFx2_ASAP7_75t_R + PLACED ( 7398 1890 ) N ;
    - r3_DECAPx10_0 DECAPx10_ASAP7_75t_R + PLACED ( 7668 1890 ) N ;
    - r3_DECAPx10_1 DECAPx10_ASAP7_75t_R + PLACED ( 8856 1890 ) N ;
    - r3_DECAPx10_2 DECAPx10_ASAP7_75t_R + PLACED ( 10044 1890 ) N ;
    - r3_FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 11232 1890 ) N ;
    - r3_FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 11340 1890 ) N ;
    - r3_FILLER_2 FILLER_ASAP7_75t_R + PLACED ( 11448 1890 ) N ;
    - r3_FILLER_3 FILLER_ASAP7_75t_R + PLACED ( 11556 1890 ) N ;
    - r3_FILLER_4 FILLER_ASAP7_75t_R + PLACED ( 11664 1890 ) N ;
    - r3_FILLER_5 FILLER_ASAP7_75t_R + PLACED ( 11772 1890 ) N ;
    - r4_TAPCELL_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 2160 ) FS ;
    - r4_DFFHQNx1_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1188 2160 ) FS ;
    - r4_DFFHQNx1_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2268 2160 ) FS ;
    - r4_DFFHQNx1_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 3348 2160 ) FS ;
    - r4_DFFHQNx1_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 4428 2160 ) FS ;
    - r4_BUFx2_0 BUFx2_ASAP7_75t_R + PLACED ( 5508 2160 ) FS ;
    - r4_BUFx2_1 BUFx2_ASAP7_75t_R + PLACED ( 5778 2160 ) FS ;
    - r4_BUFx2_2 BUFx2_ASAP7_75t_R + PLACED ( 6048 2160 ) FS ;
    - r4_BUFx2_3 BUFx2_ASAP7_75t_R + PLACED ( 6318 2160 ) FS ;
    - r4_BUFx2_4 BUFx2_ASAP7_75t_R + PLACED ( 6588 2160 ) FS ;
    - r4_BUFx2_5 BUFx2_ASAP7_75t_R + PLACED ( 6858 2160 ) FS ;
    - r4_BUFx2_6 BUFx2_ASAP7_75t_R + PLACED ( 7128 2160 ) FS ;
    - r4_BUFx2_7 BUFx2_ASAP7_75t_R + PLACED ( 7398 2160 ) FS ;
    - r4_DECAPx10_0 DECAPx10_ASAP7_75t_R + PLACED ( 7668 2160 ) FS ;
    - r4_DECAPx10_1 DECAPx10_ASAP7_75t_R + PLACED ( 8856 2160 ) FS ;
    - r4_DECAPx10_2 DECAPx10_ASAP7_75t_R + PLACED ( 10044 2160 ) FS ;
    - r4_FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 11232 2160 ) FS ;
    - r4_FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 11340 2160 ) FS ;
    - r4_FILLER_2 FILLER_ASAP7_75t_R + PLACED ( 11448 2160 ) FS ;
    - r4_FILLER_3 FILLER_ASAP7_75t_R + PLACED ( 11556 2160 ) FS ;
    - r4_FILLER_4 FILLER_ASAP7_75t_R + PLACED ( 11664 2160 ) FS ;
    - r4_FILLER_5 FILLER_ASAP7_75t_R + PLACED ( 11772 2160 ) FS ;
    - r5_TAPCELL_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 2430 ) N ;
    - r5_DFFHQNx1_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1188 2430 ) N ;
    - r5_DFFHQNx1_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2268 2430 ) N ;
    - r5_DFFHQNx1_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 3348 2430 ) N ;
    - r5_DFFHQNx1_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 4428 2430 ) N ;
    - r5_BUFx2_0 BUFx2_ASAP7_75t_R + PLACED ( 5508 2430 ) N ;
    - r5_BUFx2_1 BUFx2_ASAP7_75t_R + PLACED ( 5778 2430 ) N ;
    - r5_BUFx2_2 BUFx2_ASAP7_75t_R + PLACED ( 6048 2430 ) N ;
    - r5_BUFx2_3 BUFx2_ASAP7_75t_R + PLACED ( 6318 2430 ) N ;
    - r5_BUFx2_4 BUFx2_ASAP7_75t_R + PLACED ( 6588 2430 ) N ;
    - r5_BUFx2_5 BUFx2_ASAP7_75t_R + PLACED ( 6858 2430 ) N ;
    - r5_BUFx2_6 BUFx2_ASAP7_75t_R + PLACED ( 7128 2430 ) N ;
    - r5_BUFx2_7 BUFx2_ASAP7_75t_R + PLACED ( 7398 2430 ) N ;
    - r5_DECAPx10_0 DECAPx10_ASAP7_75t_R + PLACED ( 7668 2430 ) N ;
    - r5_DECAPx10_1 DECAPx10_ASAP7_75t_R + PLACED ( 8856 2430 ) N ;
    - r5_DECAPx10_2 DECAPx10_ASAP7_75t_R + PLACED ( 10044 2430 ) N ;
    - r5_FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 11232 2430 ) N ;
    - r5_FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 11340 2430 ) N ;
    - r5_FILLER_2 FILLER_ASAP7_75t_R + PLACED ( 11448 2430 ) N ;
    - r5_FILLER_3 FILLER_ASAP7_75t_R + PLACED ( 11556 2430 ) N ;
    - r5_FILLER_4 FILLER_ASAP7_75t_R + PLACED ( 11664 2430 ) N ;
    - r5_FILLER_5 FILLER_ASAP7_75t_R + PLACED ( 11772 2430 ) N ;
    - r6_TAPCELL_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 2700 ) FS ;
    - r6_DFFHQNx1_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1188 2700 ) FS ;
    - r6_DFFHQNx1_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2268 2700 ) FS ;
    - r6_DFFHQNx1_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 3348 2700 ) FS ;
    - r6_DFFHQNx1_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 4428 2700 ) FS ;
    - r6_BUFx2_0 BUFx2_ASAP7_75t_R + PLACED ( 5508 2700 ) FS ;
    - r6_BUFx2_1 BUFx2_ASAP7_75t_R + PLACED ( 5778 2700 ) FS ;
    - r6_BUFx2_2 BUFx2_ASAP7_75t_R + PLACED ( 6048 2700 ) FS ;
    - r6_BUFx2_3 BUFx2_ASAP7_75t_R + PLACED ( 6318 2700 ) FS ;
    - r6_BUFx2_4 BUFx2_ASAP7_75t_R + PLACED ( 6588 2700 ) FS ;
    - r6_BUFx2_5 BUFx2_ASAP7_75t_R + PLACED ( 6858 2700 ) FS ;
    - r6_BUFx2_6 BUFx2_ASAP7_75t_R + PLACED ( 7128 2700 ) FS ;
    - r6_BUFx2_7 BUFx2_ASAP7_75t_R + PLACED ( 7398 2700 ) FS ;
    - r6_DECAPx10_0 DECAPx10_ASAP7_75t_R + PLACED ( 7668 2700 ) FS ;
    - r6_DECAPx10_1 DECAPx10_ASAP7_75t_R + PLACED ( 8856 2700 ) FS ;
    - r6_DECAPx10_2 DECAPx10_ASAP7_75t_R + PLACED ( 10044 2700 ) FS ;
    - r6_FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 11232 2700 ) FS ;
    - r6_FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 11340 2700 ) FS ;
    - r6_FILLER_2 FILLER_ASAP7_75t_R + PLACED ( 11448 2700 ) FS ;
    - r6_FILLER_3 FILLER_ASAP7_75t_R + PLACED ( 11556 2700 ) FS ;
    - r6_FILLER_4 FILLER_ASAP7_75t_R + PLACED ( 11664 2700 ) FS ;
    - r6_FILLER_5 FILLER_ASAP7_75t_R + PLACED ( 11772 2700 ) FS ;
    - r7_TAPCELL_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 2970 ) N ;
    - r7_DFFHQNx1_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1188 2970 ) N ;
    - r7_DFFHQNx1_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2268 2970 ) N ;
    - r7_DFFHQNx1_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 3348 2970 ) N ;
    - r7_DFFHQNx1_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 4428 2970 ) N ;
    - r7_BUFx2_0 BUFx2_ASAP7_75t_R + PLACED ( 5508 2970 ) N ;
    - r7_BUFx2_1 BUFx2_ASAP7_75t_R + PLACED ( 5778 2970 ) N ;
    - r7_BUFx2_2 BUFx2_ASAP7_75t_R + PLACED ( 6048 2970 ) N ;
    - r7_BUFx2_3 BUFx2_ASAP7_75t_R + PLACED ( 6318 2970 ) N ;
    - r7_BUFx2_4 BUFx2_ASAP7_75t_R + PLACED ( 6588 2970 ) N ;
    - r7_BUFx2_5 BUFx2_ASAP7_75t_R + PLACED ( 6858 2970 ) N ;
    - r7_BUFx2_6 BUFx2_ASAP7_75t_R + PLACED ( 7128 2970 ) N ;
    - r7_BUFx2_7 BUFx2_ASAP7_75t_R + PLACED ( 7398 2970 ) N ;
    - r7_DECAPx10_0 DECAPx10_ASAP7_75t_R + PLACED ( 7668 2970 ) N ;
    - r7_DECAPx10_1 DECAPx10_ASAP7_75t_R + PLACED ( 8856 2970 ) N ;
    - r7_DECAPx10_2 DECAPx10_ASAP7_75t_R + PLACED ( 10044 2970 ) N ;
    - r7_FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 11232 2970 ) N ;
    - r7_FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 11340 2970 ) N ;
    - r7_FILLER_2 FILLER_ASAP7_75t_R + PLACED ( 11448 2970 ) N ;
    - r7_FILLER_3 FILLER_ASAP7_75t_R + PLACED ( 11556 2970 ) N ;
    - r7_FILLER_4 FILLER_ASAP7_75t_R + PLACED ( 11664 2970 ) N ;
    - r7_FILLER_5 FILLER_ASAP7_75t_R + PLACED ( 11772 2970 ) N ;
    - r8_TAPCELL_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 3240 ) FS ;
    - r8_DFFHQNx1_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1188 3240 ) FS ;
    - r8_DFFHQNx1_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2268 3240 ) FS ;
    - r8_DFFHQNx1_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 3348 3240 ) FS ;
    - r8_DFFHQNx1_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 4428 3240 ) FS ;
    - r8_BUFx2_0 BUFx2_ASAP7_75t_R + PLACED ( 5508 3240 ) FS ;
    - r8_BUFx2_1 BUFx2_ASAP7_75t_R + PLACED ( 5778 3240 ) FS ;
    - r8_BUFx2_2 BUFx2_ASAP7_75t_R + PLACED ( 6048 3240 ) FS ;
    - r8_BUFx2_3 BUFx2_ASAP7_75t_R + PLACED ( 6318 3240 ) FS ;
    - r8_BUFx2_4 BUFx2_ASAP7_75t_R + PLACED ( 6588 3240 ) FS ;
    - r8_BUFx2_5 BUFx2_ASAP7_75t_R + PLACED ( 6858 3240 ) FS ;
    - r8_BUFx2_6 BUFx2_ASAP7_75t_R + PLACED ( 7128 3240 ) FS ;
    - r8_BUFx2_7 BUFx2_ASAP7_75t_R + PLACED ( 7398 3240 ) FS ;
    - r8_DECAPx10_0 DECAPx10_ASAP7_75t_R + PLACED ( 7668 3240 ) FS ;
    - r8_DECAPx10_1 DECAPx10_ASAP7_75t_R + PLACED ( 8856 3240 ) FS ;
    - r8_DECAPx10_2 DECAPx10_ASAP7_75t_R + PLACED ( 10044 3240 ) FS ;
    - r8_FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 11232 3240 ) FS ;
    - r8_FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 11340 3240 ) FS ;
    - r8_FILLER_2 FILLER_ASAP7_75t_R + PLACED ( 11448 3240 ) FS ;
    - r8_FILLER_3 FILLER_ASAP7_75t_R + PLACED ( 11556 3240 ) FS ;
    - r8_FILLER_4 FILLER_ASAP7_75t_R + PLACED ( 11664 3240 ) FS ;
    - r8_FILLER_5 FILLER_ASAP7_75t_R + PLACED ( 11772 3240 ) FS ;
    - r9_TAPCELL_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 3510 ) N ;
    - r9_DFFHQNx1_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1188 3510 ) N ;
    - r9_DFFHQNx1_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2268 3510 ) N ;
    - r9_DFFHQNx1_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 3348 3510 ) N ;
    - r9_DFFHQNx1_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 4428 3510 ) N ;
    - r9_BUFx2_0 BUFx2_ASAP7_75t_R + PLACED ( 5508 3510 ) N ;
    - r9_BUFx2_1 BUFx2_ASAP7_75t_R + PLACED ( 5778 3510 ) N ;
    - r9_BUFx2_2 BUFx2_ASAP7_75t_R + PLACED ( 6048 3510 ) N ;
    - r9_BUFx2_3 BUFx2_ASAP7_75t_R + PLACED ( 6318 3510 ) N ;
    - r9_BUFx2_4 BUFx2_ASAP7_75t_R + PLACED ( 6588 3510 ) N ;
    - r9_BUFx2_5 BUFx2_ASAP7_75t_R + PLACED ( 6858 3510 ) N ;
    - r9_BUFx2_6 BUFx2_ASAP7_75t_R + PLACED ( 7128 3510 ) N ;
    - r9_BUFx2_7 BUFx2_ASAP7_75t_R + PLACED ( 7398 3510 ) N ;
    - r9_DECAPx10_0 DECAPx10_ASAP7_75t_R + PLACED ( 7668 3510 ) N ;
    - r9_DECAPx10_1 DECAPx10_ASAP7_75t_R + PLACED ( 8856 3510 ) N ;
    - r9_DECAPx10_2 DECAPx10_ASAP7_75t_R + PLACED ( 10044 3510 ) N ;
    - r9_FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 11232 3510 ) N ;
    - r9_FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 11340 3510 ) N ;
    - r9_FILLER_2 FILLER_ASAP7_75t_R + PLACED ( 11448 3510 ) N ;
    - r9_FILLER_3 FILLER_ASAP7_75t_R + PLACED ( 11556 3510 ) N ;
    - r9_FILLER_4 FILLER_ASAP7_75t_R + PLACED ( 11664 3510 ) N ;
    - r9_FILLER_5 FILLER_ASAP7_75t_R + PLACED ( 11772 3510 ) N ;
    - r10_TAPCELL_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 3780 ) FS ;
    - r10_DFFHQNx1_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1188 3780 ) FS ;
    - r10_DFFHQNx1_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2268 3780 ) FS ;
    - r10_DFFHQNx1_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 3348 3780 ) FS ;
    - r10_DFFHQNx1_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 4428 3780 ) FS ;
    - r10_BUFx2_0 BUFx2_ASAP7_75t_R + PLACED ( 5508 3780 ) FS ;
    - r10_BUFx2_1 BUFx2_ASAP7_75t_R + PLACED ( 5778 3780 ) FS ;
    - r10_BUFx2_2 BUFx2_ASAP7_75t_R + PLACED ( 6048 3780 ) FS ;
    - r10_BUFx2_3 BUFx2_ASAP7_75t_R + PLACED ( 6318 3780 ) FS ;
    - r10_BUFx2_4 BUFx2_ASAP7_75t_R + PLACED ( 6588 3780 ) FS ;
    - r10_BUFx2_5 BUFx2_ASAP7_75t_R + PLACED ( 6858 3780 ) FS ;
    - r10_BUFx2_6 BUFx2_ASAP7_75t_R + PLACED ( 7128 3780 ) FS ;
    - r10_BUFx2_7 BUFx2_ASAP7_75t_R + PLACED ( 7398 3780 ) FS ;
    - r10_DECAPx10_0 DECAPx10_ASAP7_75t_R + PLACED ( 7668 3780 ) FS ;
    - r10_DECAPx10_1 DECAPx10_ASAP7_75t_R + PLACED ( 8856 3780 ) FS ;
    - r10_DECAPx10_2 DECAPx10_ASAP7_75t_R + PLACED ( 10044 3780 ) FS ;
    - r10_FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 11232 3780 ) FS ;
    - r10_FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 11340 3780 ) FS ;
    - r10_FILLER_2 FILLER_ASAP7_75t_R + PLACED ( 11448 3780 ) FS ;
    - r10_FILLER_3 FILLER_ASAP7_75t_R + PLACED ( 11556 3780 ) FS ;
    - r10_FILLER_4 FILLER_ASAP7_75t_R + PLACED ( 11664 3780 ) FS ;
    - r10_FILLER_5 FILLER_ASAP7_75t_R + PLACED ( 11772 3780 ) FS ;
    - r11_TAPCELL_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 4050 ) N ;
    - r11_DFFHQNx1_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1188 4050 ) N ;
    - r11_DFFHQNx1_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2268 4050 ) N ;
    - r11_DFFHQNx1_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 3348 4050 ) N ;
    - r11_DFFHQNx1_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 4428 4050 ) N ;
    - r11_BUFx2_0 BUFx2_ASAP7_75t_R + PLACED ( 5508 4050 ) N ;
    - r11_BUFx2_1 BUFx2_ASAP7_75t_R + PLACED ( 5778 4050 ) N ;
    - r11_BUFx2_2 BUFx2_ASAP7_75t_R + PLACED ( 6048 4050 ) N ;
    - r11_BUFx2_3 BUFx2_ASAP7_75t_R + PLACED ( 6318 4050 ) N ;
    - r11_BUFx2_4 BUFx2_ASAP7_75t_R + PLACED ( 6588 4050 ) N ;
    - r11_BUFx2_5 BUFx2_ASAP7_75t_R + PLACED ( 6858 4050 ) N ;
    - r11_BUFx2_6 BUFx2_ASAP7_75t_R + PLACED ( 7128 4050 ) N ;
    - r11_BUFx2_7 BUFx2_ASAP7_75t_R + PLACED ( 7398 4050 ) N ;
    - r11_DECAPx10_0 DECAPx10_ASAP7_75t_R + PLACED ( 7668 4050 ) N ;
    - r11_DECAPx10_1 DECAPx10_ASAP7_75t_R + PLACED ( 8856 4050 ) N ;
    - r11_DECAPx10_2 DECAPx10_ASAP7_75t_R + PLACED ( 10044 4050 ) N ;
    - r11_FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 11232 4050 ) N ;
    - r11_FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 11340 4050 ) N ;
    - r11_FILLER_2 FILLER_ASAP7_75t_R + PLACED ( 11448 4050 ) N ;
    - r11_FILLER_3 FILLER_ASAP7_75t_R + PLACED ( 11556 4050 ) N ;
    - r11_FILLER_4 FILLER_ASAP7_75t_R + PLACED ( 11664 4050 ) N ;
    - r11_FILLER_5 FILLER_ASAP7_75t_R + PLACED ( 11772 4050 ) N ;
    - r12_TAPCELL_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 4320 ) FS ;
    - r12_DFFHQNx1_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1188 4320 ) FS ;
    - r12_DFFHQNx1_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2268 4320 ) FS ;
    - r12_DFFHQNx1_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 3348 4320 ) FS ;
    - r12_DFFHQNx1_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 4428 4320 ) FS ;
    - r12_BUFx2_0 BUFx2_ASAP7_75t_R + PLACED ( 5508 4320 ) FS ;
    - r12_BUFx2_1 BUFx2_ASAP7_75t_R + PLACED ( 5778 4320 ) FS ;
    - r12_BUFx2_2 BUFx2_ASAP7_75t_R + PLACED ( 6048 4320 ) FS ;
    - r12_BUFx2_3 BUFx2_ASAP7_75t_R + PLACED ( 6318 4320 ) FS ;
    - r12_BUFx2_4 BUFx2_ASAP7_75t_R + PLACED ( 6588 4320 ) FS ;
    - r12_BUFx2_5 BUFx2_ASAP7_75t_R + PLACED ( 6858 4320 ) FS ;
    - r12_BUFx2_6 BUFx2_ASAP7_75t_R + PLACED ( 7128 4320 ) FS ;
    - r12_BUFx2_7 BUFx2_ASAP7_75t_R + PLACED ( 7398 4320 ) FS ;
    - r12_DECAPx10_0 DECAPx10_ASAP7_75t_R + PLACED ( 7668 4320 ) FS ;
    - r12_DECAPx10_1 DECAPx10_ASAP7_75t_R + PLACED ( 8856 4320 ) FS ;
    - r12_DECAPx10_2 DECAPx10_ASAP7_75t_R + PLACED ( 10044 4320 ) FS ;
    - r12_FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 11232 4320 ) FS ;
    - r12_FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 11340 4320 ) FS ;
    - r12_FILLER_2 FILLER_ASAP7_75t_R + PLACED ( 11448 4320 ) FS ;
    - r12_FILLER_3 FILLER_ASAP7_75t_R + PLACED ( 11556 4320 ) FS ;
    - r12_FILLER_4 FILLER_ASAP7_75t_R + PLACED ( 11664 4320 ) FS ;
    - r12_FILLER_5 FILLER_ASAP7_75t_R + PLACED ( 11772 4320 ) FS ;
    - r13_TAPCELL_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 4590 ) N ;
    - r13_DFFHQNx1_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1188 4590 ) N ;
    - r13_DFFHQNx1_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2268 4590 ) N ;
    - r13_DFFHQNx1_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 3348 4590 ) N ;
    - r13_DFFHQNx1_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 4428 4590 ) N ;
    - r13_BUFx2_0 BUFx2_ASAP7_75t_R + PLACED ( 5508 4590 ) N ;
    - r13_BUFx2_1 BUFx2_ASAP7_75t_R + PLACED ( 5778 4590 ) N ;
    - r13_BUFx2_2 BUFx2_ASAP7_75t_R + PLACED ( 6048 4590 ) N ;
    - r13_BUFx2_3 BUFx2_ASAP7_75t_R + PLACED ( 6318 4590 ) N ;
    - r13_BUFx2_4 BUFx2_ASAP7_75t_R + PLACED ( 6588 4590 ) N ;
    - r13_BUFx2_5 BUFx2_ASAP7_75t_R + PLACED ( 6858 4590 ) N ;
    - r13_BUFx2_6 BUFx2_ASAP7_75t_R + PLACED ( 7128 4590 ) N ;
    - r13_BUFx2_7 BUFx2_ASAP7_75t_R + PLACED ( 7398 4590 ) N ;
    - r13_DECAPx10_0 DECAPx10_ASAP7_75t_R + PLACED ( 7668 4590 ) N ;
    - r13_DECAPx10_1 DECAPx10_ASAP7_75t_R + PLACED ( 8856 4590 ) N ;
    - r13_DECAPx10_2 DECAPx10_ASAP7_75t_R + PLACED ( 10044 4590 ) N ;
    - r13_FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 11232 4590 ) N ;
    - r13_FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 11340 4590 ) N ;
    - r13_FILLER_2 FILLER_ASAP7_75t_R + PLACED ( 11448 4590 ) N ;
    - r13_FILLER_3 FILLER_ASAP7_75t_R + PLACED ( 11556 4590 ) N ;
    - r13_FILLER_4 FILLER_ASAP7_75t_R + PLACED ( 11664 4590 ) N ;
    - r13_FILLER_5 FILLER_ASAP7_75t_R + PLACED ( 11772 4590 ) N ;
    - r14_TAPCELL_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 4860 ) FS ;
    - r14_DFFHQNx1_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1188 4860 ) FS ;
    - r14_DFFHQNx1_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2268 4860 ) FS ;
    - r14_DFFHQNx1_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 3348 4860 ) FS ;
    - r14_DFFHQNx1_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 4428 4860 ) FS ;
    - r14_BUFx2_0 BUFx2_ASAP7_75t_R + PLACED ( 5508 4860 ) FS ;
    - r14_BUFx2_1 BUFx2_ASAP7_75t_R + PLACED ( 5778 4860 ) FS ;
    - r14_BUFx2_2 BUFx2_ASAP7_75t_R + PLACED ( 6048 4860 ) FS ;
    - r14_BUFx2_3 BUFx2_ASAP7_75t_R + PLACED ( 6318 4860 ) FS ;
    - r14_BUFx2_4 BUFx2_ASAP7_75t_R + PLACED ( 6588 4860 ) FS ;
    - r14_BUFx2_5 BUFx2_ASAP7_75t_R + PLACED ( 6858 4860 ) FS ;
    - r14_BUFx2_6 BUFx2_ASAP7_75t_R + PLACED ( 7128 4860 ) FS ;
    - r14_BUFx2_7 BUFx2_ASAP7_75t_R + PLACED ( 7398 4860 ) FS ;
    - r14_DECAPx10_0 DECAPx10_ASAP7_75t_R + PLACED ( 7668 4860 ) FS ;
    - r14_DECAPx10_1 DECAPx10_ASAP7_75t_R + PLACED ( 8856 4860 ) FS ;
    - r14_DECAPx10_2 DECAPx10_ASAP7_75t_R + PLACED ( 10044 4860 ) FS ;
    - r14_FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 11232 4860 ) FS ;
    - r14_FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 11340 4860 ) FS ;
    - r14_FILLER_2 FILLER_ASAP7_75t_R + PLACED ( 11448 4860 ) FS ;
    - r14_FILLER_3 FILLER_ASAP7_75t_R + PLACED ( 11556 4860 ) FS ;
    - r14_FILLER_4 FILLER_ASAP7_75t_R + PLACED ( 11664 4860 ) FS ;
    - r14_FILLER_5 FILLER_ASAP7_75t_R + PLACED ( 11772 4860 ) FS ;
    - r15_TAPCELL_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 5130 ) N ;
    - r15_DFFHQNx1_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1188 5130 ) N ;
    - r15_DFFHQNx1_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2268 5130 ) N ;
    - r15_DFFHQNx1_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 3348 5130 ) N ;
    - r15_DFFHQNx1_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 4428 5130 ) N ;
    - r15_BUFx2_0 BUFx2_ASAP7_75t_R + PLACED ( 5508 5130 ) N ;
    - r15_BUFx2_1 BUFx2_ASAP7_75t_R + PLACED ( 5778 5130 ) N ;
    - r15_BUFx2_2 BUFx2_ASAP7_75t_R + PLACED ( 6048 5130 ) N ;
    - r15_BUFx2_3 BUFx2_ASAP7_75t_R + PLACED ( 6318 5130 ) N ;
    - r15_BUFx2_4 BUFx2_ASAP7_75t_R + PLACED ( 6588 5130 ) N ;
    - r15_BUFx2_5 BUFx2_ASAP7_75t_R + PLACED ( 6858 5130 ) N ;
    - r15_BUFx2_6 BUFx2_ASAP7_75t_R + PLACED ( 7128 5130 ) N ;
    - r15_BUFx2_7 BUFx2_ASAP7_75t_R + PLACED ( 7398 5130 ) N ;
    - r15_DECAPx10_0 DECAPx10_ASAP7_75t_R + PLACED ( 7668 5130 ) N ;
    - r15_DECAPx10_1 DECAPx10_ASAP7_75t_R + PLACED ( 8856 5130 ) N ;
    - r15_DECAPx10_2 DECAPx10_ASAP7_75t_R + PLACED ( 10044 5130 ) N ;
    - r15_FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 11232 5130 ) N ;
    - r15_FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 11340 5130 ) N ;
    - r15_FILLER_2 FILLER_ASAP7_75t_R + PLACED ( 11448 5130 ) N ;
    - r15_FILLER_3 FILLER_ASAP7_75t_R + PLACED ( 11556 5130 ) N ;
    - r15_FILLER_4 FILLER_ASAP7_75t_R + PLACED ( 11664 5130 ) N ;
    - r15_FILLER_5 FILLER_ASAP7_75t_R + PLACED ( 11772 5130 ) N ;
    - r16_TAPCELL_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 5400 ) FS ;
    - r16_DFFHQNx1_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1188 5400 ) FS ;
    - r16_DFFHQNx1_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2268 5400 ) FS ;
    - r16_DFFHQNx1_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 3348 5400 ) FS ;
    - r16_DFFHQNx1_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 4428 5400 ) FS ;
    - r16_BUFx2_0 BUFx2_ASAP7_75t_R + PLACED ( 5508 5400 ) FS ;
    - r16_BUFx2_1 BUFx2_ASAP7_75t_R + PLACED ( 5778 5400 ) FS ;
    - r16_BUFx2_2 BUFx2_ASAP7_75t_R + PLACED ( 6048 5400 ) FS ;
    - r16_BUFx2_3 BUFx2_ASAP7_75t_R + PLACED ( 6318 5400 ) FS ;
    - r16_BUFx2_4 BUFx2_ASAP7_75t_R + PLACED ( 6588 5400 ) FS ;
    - r16_BUFx2_5 BUFx2_ASAP7_75t_R + PLACED ( 6858 5400 ) FS ;
    - r16_BUFx2_6 BUFx2_ASAP7_75t_R + PLACED ( 7128 5400 ) FS ;
    - r16_BUFx2_7 BUFx2_ASAP7_75t_R + PLACED ( 7398 5400 ) FS ;
    - r16_DECAPx10_0 DECAPx10_ASAP7_75t_R + PLACED ( 7668 5400 ) FS ;
    - r16_DECAPx10_1 DECAPx10_ASAP7_75t_R + PLACED ( 8856 5400 ) FS ;
    - r16_DECAPx10_2 DECAPx10_ASAP7_75t_R + PLACED ( 10044 5400 ) FS ;
    - r16_FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 11232 5400 ) FS ;
    - r16_FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 11340 5400 ) FS ;
    - r16_FILLER_2 FILLER_ASAP7_75t_R + PLACED ( 11448 5400 ) FS ;
    - r16_FILLER_3 FILLER_ASAP7_75t_R + PLACED ( 11556 5400 ) FS ;
    - r16_FILLER_4 FILLER_ASAP7_75t_R + PLACED ( 11664 5400 ) FS ;
    - r16_FILLER_5 FILLER_ASAP7_75t_R + PLACED ( 11772 5400 ) FS ;
    - r17_TAPCELL_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 5670 ) N ;
    - r17_DFFHQNx1_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1188 5670 ) N ;
    - r17_DFFHQNx1_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2268 5670 ) N ;
    - r17_DFFHQNx1_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 3348 5670 ) N ;
    - r17_DFFHQNx1_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 4428 5670 ) N ;
    - r17_BUFx2_0 BUFx2_ASAP7_75t_R + PLACED ( 5508 5670 ) N ;
    - r17_BUFx2_1 BUFx2_ASAP7_75t_R + PLACED ( 5778 5670 ) N ;
    - r17_BUFx2_2 BUFx2_ASAP7_75t_R + PLACED ( 6048 5670 ) N ;
    - r17_BUFx2_3 BUFx2_ASAP7_75t_R + PLACED ( 6318 5670 ) N ;
    - r17_BUFx2_4 BUFx2_ASAP7_75t_R + PLACED ( 6588 5670 ) N ;
    - r17_BUFx2_5 BUFx2_ASAP7_75t_R + PLACED ( 6858 5670 ) N ;
    - r17_BUFx2_6 BUFx2_ASAP7_75t_R + PLACED ( 7128 5670 ) N ;
    - r17_BUFx2_7 BUFx2_ASAP7_75t_R + PLACED ( 7398 5670 ) N ;
    - r17_DECAPx10_0 DECAPx10_ASAP7_75t_R + PLACED ( 7668 5670 ) N ;
    - r17_DECAPx10_1 DECAPx10_ASAP7_75t_R + PLACED ( 8856 5670 ) N ;
    - r17_DECAPx10_2 DECAPx10_ASAP7_75t_R + PLACED ( 10044 5670 ) N ;
    - r17_FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 11232 5670 ) N ;
    - r17_FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 11340 5670 ) N ;
    - r17_FILLER_2 FILLER_ASAP7_75t_R + PLACED ( 11448 5670 ) N ;
    - r17_FILLER_3 FILLER_ASAP7_75t_R + PLACED ( 11556 5670 ) N ;
    - r17_FILLER_4 FILLER_ASAP7_75t_R + PLACED ( 11664 5670 ) N ;
    - r17_FILLER_5 FILLER_ASAP7_75t_R + PLACED ( 11772 5670 ) N ;
    - r18_TAPCELL_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 5940 ) FS ;
    - r18_DFFHQNx1_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1188 5940 ) FS ;
    - r18_DFFHQNx1_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2268 5940 ) FS ;
    - r18_DFFHQNx1_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 3348 5940 ) FS ;
    - r18_DFFHQNx1_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 4428 5940 ) FS ;
    - r18_BUFx2_0 BUFx2_ASAP7_75t_R + PLACED ( 5508 5940 ) FS ;
    - r18_BUFx2_1 BUFx2_ASAP7_75t_R + PLACED ( 5778 5940 ) FS ;
    - r18_BUFx2_2 BUFx2_ASAP7_75t_R + PLACED ( 6048 5940 ) FS ;
    - r18_BUFx2_3 BUFx2_ASAP7_75t_R + PLACED ( 6318 5940 ) FS ;
    - r18_BUFx2_4 BUFx2_ASAP7_75t_R + PLACED ( 6588 5940 ) FS ;
    - r18_BUFx2_5 BUFx2_ASAP7_75t_R + PLACED ( 6858 5940 ) FS ;
    - r18_BUFx2_6 BUFx2_ASAP7_75t_R + PLACED ( 7128 5940 ) FS ;
    - r18_BUFx2_7 BUFx2_ASAP7_75t_R + PLACED ( 7398 5940 ) FS ;
    - r18_DECAPx10_0 DECAPx10_ASAP7_75t_R + PLACED ( 7668 5940 ) FS ;
    - r18_DECAPx10_1 DECAPx10_ASAP7_75t_R + PLACED ( 8856 5940 ) FS ;
    - r18_DECAPx10_2 DECAPx10_ASAP7_75t_R + PLACED ( 10044 5940 ) FS ;
    - r18_FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 11232 5940 ) FS ;
    - r18_FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 11340 5940 ) FS ;
    - r18_FILLER_2 FILLER_ASAP7_75t_R + PLACED ( 11448 5940 ) FS ;
    - r18_FILLER_3 FILLER_ASAP7_75t_R + PLACED ( 11556 5940 ) FS ;
    - r18_FILLER_4 FILLER_ASAP7_75t_R + PLACED ( 11664 5940 ) FS ;
    - r18_FILLER_5 FILLER_ASAP7_75t_R + PLACED ( 11772 5940 ) FS ;
    - r19_TAPCELL_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 6210 ) N ;
    - r19_DFFHQNx1_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1188 6210 ) N ;
    - r19_DFFHQNx1_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2268 6210 ) N ;
    - r19_DFFHQNx1_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 3348 6210 ) N ;
    - r19_DFFHQNx1_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 4428 6210 ) N ;
    - r19_BUFx2_0 BUFx2_ASAP7_75t_R + PLACED ( 5508 6210 ) N ;
    - r19_BUFx2_1 BUFx2_ASAP7_75t_R + PLACED ( 5778 6210 ) N ;
    - r19_BUFx2_2 BUFx2_ASAP7_75t_R + PLACED ( 6048 6210 ) N ;
    - r19_BUFx2_3 BUFx2_ASAP7_75t_R + PLACED ( 6318 6210 ) N ;
    - r19_BUFx2_4 BUFx2_ASAP7_75t_R + PLACED ( 6588 6210 ) N ;
    - r19_BUFx2_5 BUFx2_ASAP7_75t_R + PLACED ( 6858 6210 ) N ;
    - r19_BUFx2_6 BUFx2_ASAP7_75t_R + PLACED ( 7128 6210 ) N ;
    - r19_BUFx2_7 BUFx2_ASAP7_75t_R + PLACED ( 7398 6210 ) N ;
    - r19_DECAPx10_0 DECAPx10_ASAP7_75t_R + PLACED ( 7668 6210 ) N ;
    - r19_DECAPx10_1 DECAPx10_ASAP7_75t_R + PLACED ( 8856 6210 ) N ;
    - r19_DECAPx10_2 DECAPx10_ASAP7_75t_R + PLACED ( 10044 6210 ) N ;
    - r19_FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 11232 6210 ) N ;
    - r19_FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 11340 6210 ) N ;
    - r19_FILLER_2 FILLER_ASAP7_75t_R + PLACED ( 11448 6210 ) N ;
    - r19_FILLER_3 FILLER_ASAP7_75t_R + PLACED ( 11556 6210 ) N ;
    - r19_FILLER_4 FILLER_ASAP7_75t_R + PLACED ( 11664 6210 ) N ;
    - r19_FILLER_5 FILLER_ASAP7_75t_R + PLACED ( 11772 6210 ) N ;
END COMPONENTS
END DESIGN
