VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 5 ;
- first SDFHx1_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
- second SDFHx1_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
- third SDFHx1_ASAP7_75t_R + PLACED ( 9000 1080 ) N ;
- hold1 BUFx2_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
- hold2 BUFx2_ASAP7_75t_R + PLACED ( 7000 1080 ) N ;
END COMPONENTS
PINS 4 ;
- clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
- scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL ;
- scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 8 ;
- clk_core ( PIN clk_core ) ( first CLK ) ( second CLK ) ( third CLK ) + USE CLOCK ;
- scan_en ( PIN scan_en ) ( first SE ) ( second SE ) ( third SE ) + USE SIGNAL ;
- scan_in ( PIN scan_in ) ( first SI ) ( first D ) ( second D ) ( third D ) + USE SIGNAL ;
- first_q ( first QN ) ( hold1 A ) + USE SIGNAL ;
- second_si ( hold1 Y ) ( second SI ) + USE SIGNAL ;
- second_q ( second QN ) ( hold2 A ) ( third SI ) + USE SIGNAL ;
- open_end ( hold2 Y ) + USE SIGNAL ;
- scan_out ( third QN ) ( PIN scan_out ) + USE SIGNAL ;
END NETS
END DESIGN
