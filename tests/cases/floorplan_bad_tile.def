VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bank_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 100000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - u_bucket_a0.u_macro fakeram7_64x256 + FIXED ( 8640 50000 ) N + HALO 1080 540 1080 540 ;
    - u_bucket_b0.u_macro fakeram7_64x256 + FIXED ( 80000 50000 ) N + HALO 1080 540 1080 540 ;
    - u_bucket_a1.u_macro fakeram7_64x256 + FIXED ( 8640 540 ) FN + HALO 1080 540 1080 540 ;
    - u_bucket_b1.u_macro fakeram7_64x256 + FIXED ( 80000 540 ) N ;
    - u_bitmap0.u_macro fakeram7_128x64 + FIXED ( 150000 60000 ) FN + HALO 1080 540 1080 540 ;
    - u_bitmap1.u_macro fakeram7_128x64 + FIXED ( 150000 20000 ) FN + HALO 1080 540 1080 540 ;
    - u_counter.u_macro fakeram_256x128 + FIXED ( 250000 10000 ) FN + HALO 1080 540 1080 540 ;
    - key_q fakeram_256x128 + FIXED ( 200000 10000 ) N ;
    - state_q DFFHQNx1_ASAP7_75t_R + PLACED ( 60000 20000 ) N ;
    - count_q SDFHx1_ASAP7_75t_R + PLACED ( 120000 540 ) N ;
    - gate BUFx2_ASAP7_75t_R + PLACED ( 42000 60000 ) N ;
END COMPONENTS
PINS 7 ;
    - key0_in_valid + NET key0_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -42 ) ( 12 42 ) + FIXED ( 299988 50000 ) N ;
    - key0_out_valid + NET key0_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M8 ( -20 -42 ) ( 20 42 ) + FIXED ( 299958 50500 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 100000 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 101000 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 102000 42 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M5 ( -60 -50000 ) ( 60 50000 ) + FIXED ( 5000 50000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER M9 ( -800 -50000 ) ( 800 50000 ) + FIXED ( 7000 50000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER ;
    - VSS ( * VSS ) + USE GROUND ;
END SPECIALNETS
NETS 5 ;
    - key0_in_valid ( PIN key0_in_valid ) ( state_q D ) + USE SIGNAL ;
    - key0_out_valid ( PIN key0_out_valid ) ( state_q QN ) + USE SIGNAL
      + ROUTED M8 ( 299958 50500 ) ( 60000 * ) ;
    - clk_core ( PIN clk_core ) ( state_q CLK ) ( count_q CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( gate A ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( count_q SI ) + USE SIGNAL ;
END NETS
END DESIGN
