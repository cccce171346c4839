VERSION 5.8 ;
DESIGN syn_shard ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 113022 245970 ) ;
COMPONENTS 3 ;
    - u_way0.u_ram fakeram_256x128 + FIXED ( 1080 76728 ) FS ;
    - u_way1.u_ram fakeram_256x128 + FIXED ( 1296 160848 ) N ;
    - u_keep INVx1_ASAP7_75t_R + PLACED ( 50216 50000 ) N ;
END COMPONENTS
END DESIGN
