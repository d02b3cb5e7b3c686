VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN placed_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 7 ;
- clkbuf_0_clk BUFx12f_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
- hold1 HB1xp67_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
- tie_lo_1 TIELOx1_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
- u_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
- TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 1080 ) N ;
- FILLER_0_1 FILLERxp5_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
- u_ram fakeram7_64x256 + FIXED ( 6000 2000 ) N ;
END COMPONENTS
END DESIGN
