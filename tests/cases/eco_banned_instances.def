# Two banned instances (u_wide, u_small) beside two allowed ones, for scripts/check_banned_cells.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN syn_shard ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 4 ;
    - u_wide AOI332xp33_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - u_small INVxp33_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - u_sized INVx2_ASAP7_75t_SL + PLACED ( 3240 1080 ) N ;
    - u_narrow NAND2xp5_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
END COMPONENTS
END DESIGN
