# Top with three faults for scripts/check_targets.tcl: the shards east of u_shard0 and
# u_shard4 moved 6.534 um east (a 14.04 um channel), the third M7 stripe gone, and a signal
# wire, a VDD strap and a signal via on M7 inside the first, second and fourth stripes.
# The via of edge_via stands on the first track east of the fifth stripe and is clear of it.
# Cut from a placed top.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN syn_admit ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 534870 545670 ) ;
TRACKS X 16 DO 8357 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 8526 STEP 64 LAYER M7 ;
COMPONENTS 8 ;
    - u_shard0 syn_shard + FIXED ( 29376 296460 ) N ;
    - u_shard1 syn_shard + FIXED ( 156870 296460 ) N ;
    - u_shard2 syn_shard + FIXED ( 277830 296460 ) N ;
    - u_shard3 syn_shard + FIXED ( 398790 296460 ) N ;
    - u_shard4 syn_shard + FIXED ( 29376 2160 ) FS ;
    - u_shard5 syn_shard + FIXED ( 156870 2160 ) FS ;
    - u_shard6 syn_shard + FIXED ( 277830 2160 ) FS ;
    - u_shard7 syn_shard + FIXED ( 398790 2160 ) FS ;
END COMPONENTS
BLOCKAGES 39 ;
    - LAYER M7 RECT ( 3248 0 ) ( 7728 545670 ) ;
    - LAYER M7 RECT ( 16688 0 ) ( 21168 545670 ) ;
    - LAYER M7 RECT ( 43568 0 ) ( 48048 545670 ) ;
    - LAYER M7 RECT ( 57008 0 ) ( 61488 545670 ) ;
    - LAYER M7 RECT ( 70448 0 ) ( 74928 545670 ) ;
    - LAYER M7 RECT ( 83888 0 ) ( 88368 545670 ) ;
    - LAYER M7 RECT ( 97328 0 ) ( 101808 545670 ) ;
    - LAYER M7 RECT ( 110768 0 ) ( 115248 545670 ) ;
    - LAYER M7 RECT ( 124208 0 ) ( 128688 545670 ) ;
    - LAYER M7 RECT ( 137648 0 ) ( 142128 545670 ) ;
    - LAYER M7 RECT ( 151088 0 ) ( 155568 545670 ) ;
    - LAYER M7 RECT ( 164528 0 ) ( 169008 545670 ) ;
    - LAYER M7 RECT ( 177968 0 ) ( 182448 545670 ) ;
    - LAYER M7 RECT ( 191408 0 ) ( 195888 545670 ) ;
    - LAYER M7 RECT ( 204848 0 ) ( 209328 545670 ) ;
    - LAYER M7 RECT ( 218288 0 ) ( 222768 545670 ) ;
    - LAYER M7 RECT ( 231728 0 ) ( 236208 545670 ) ;
    - LAYER M7 RECT ( 245168 0 ) ( 249648 545670 ) ;
    - LAYER M7 RECT ( 258608 0 ) ( 263088 545670 ) ;
    - LAYER M7 RECT ( 272048 0 ) ( 276528 545670 ) ;
    - LAYER M7 RECT ( 285488 0 ) ( 289968 545670 ) ;
    - LAYER M7 RECT ( 298928 0 ) ( 303408 545670 ) ;
    - LAYER M7 RECT ( 312368 0 ) ( 316848 545670 ) ;
    - LAYER M7 RECT ( 325808 0 ) ( 330288 545670 ) ;
    - LAYER M7 RECT ( 339248 0 ) ( 343728 545670 ) ;
    - LAYER M7 RECT ( 352688 0 ) ( 357168 545670 ) ;
    - LAYER M7 RECT ( 366128 0 ) ( 370608 545670 ) ;
    - LAYER M7 RECT ( 379568 0 ) ( 384048 545670 ) ;
    - LAYER M7 RECT ( 393008 0 ) ( 397488 545670 ) ;
    - LAYER M7 RECT ( 406448 0 ) ( 410928 545670 ) ;
    - LAYER M7 RECT ( 419888 0 ) ( 424368 545670 ) ;
    - LAYER M7 RECT ( 433328 0 ) ( 437808 545670 ) ;
    - LAYER M7 RECT ( 446768 0 ) ( 451248 545670 ) ;
    - LAYER M7 RECT ( 460208 0 ) ( 464688 545670 ) ;
    - LAYER M7 RECT ( 473648 0 ) ( 478128 545670 ) ;
    - LAYER M7 RECT ( 487088 0 ) ( 491568 545670 ) ;
    - LAYER M7 RECT ( 500528 0 ) ( 505008 545670 ) ;
    - LAYER M7 RECT ( 513968 0 ) ( 518448 545670 ) ;
    - LAYER M7 RECT ( 527408 0 ) ( 531888 545670 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD + ROUTED M7 544 + SHAPE STRIPE ( 18896 0 ) ( 18896 545670 ) + USE POWER ;
END SPECIALNETS
NETS 3 ;
    - stray_m7 + ROUTED M7 ( 5456 100000 ) ( 5456 120000 ) + USE SIGNAL ;
    - stray_via + ROUTED M6 ( 43776 130016 ) ( 45776 130016 ) VIA67 + USE SIGNAL ;
    - edge_via + ROUTED M6 ( 63520 140016 ) ( 61520 140016 ) VIA67 + USE SIGNAL ;
END NETS
END DESIGN
