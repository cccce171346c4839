VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN syn_shard ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 102006 221940 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1849 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 1849 BY 1 STEP 54 0 ;
ROW ROW_807 asap7sc7p5t 1080 220590 FS DO 1849 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - u_way0.u_ram fakeram_256x128 + FIXED ( 1080 52776 ) S ;
    - u_way1.u_ram fakeram_256x128 + FIXED ( 36800 52776 ) FN ;
    - u_way2.u_ram fakeram_256x128 + FIXED ( 1080 136848 ) FN ;
    - u_way3.u_ram fakeram_256x128 + FIXED ( 36800 136848 ) E ;
    - u_tenant0.u_ram fakeram_256x128 + FIXED ( 70000 52776 ) FS ;
    - u_tenant1.u_ram fakeram_256x128 + FIXED ( 84206 136848 ) N ;
    - flop_a SDFHx1_ASAP7_75t_R + PLACED ( 40000 1080 ) N ;
    - flop_b SDFHx1_ASAP7_75t_R + PLACED ( 40000 1350 ) FS ;
    - near_macro INVx1_ASAP7_75t_R + PLACED ( 20000 60000 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 50988 221840 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 50412 100 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -100 ) ( 12 100 )
        + FIXED ( 50476 100 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 51564 100 ) N ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 60012 100 ) N ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( flop_a CLK ) ( flop_b CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( flop_a SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) + USE SIGNAL ;
    - chain_a ( flop_a QN ) ( flop_b D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( flop_b QN ) + USE SIGNAL ;
    - req_valid ( PIN req_valid ) ( near_macro A ) + USE SIGNAL ;
END NETS
END DESIGN
