VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN short_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 3 ;
- u_inv INVx1_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
- u_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
END COMPONENTS
END DESIGN
