VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ecmp_classifier ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 648000 324000 ) ;

COMPONENTS 10 ;
    - gen_tile\[0\].u_tile bank_tile + FIXED ( 12042 167940 ) N + HALO 1080 540 1080 540 ;
    - gen_tile\[1\].u_tile bank_tile + FIXED ( 163242 167940 ) N + HALO 1080 540 1080 540 ;
    - gen_tile\[2\].u_tile bank_tile + FIXED ( 314442 167940 ) N + HALO 1080 540 1080 540 ;
    - gen_tile\[3\].u_tile bank_tile + FIXED ( 465642 167940 ) N + HALO 1080 540 1080 540 ;
    - gen_tile\[4\].u_tile bank_tile + FIXED ( 12042 5940 ) FS + HALO 1080 540 1080 540 ;
    - gen_tile\[6\].u_tile bank_tile + FIXED ( 314442 5940 ) FS + HALO 1080 540 1080 540 ;
    - gen_tile\[7\].u_tile bank_tile + FIXED ( 465642 5940 ) FS + HALO 1080 540 1080 540 ;
    - u_merge.result_q_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 620000 160000 ) N ;
    - u_input.key_q_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 6000 161000 ) FS ;
    - u_engine.state_q_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 630000 300000 ) N ;
END COMPONENTS
END DESIGN
