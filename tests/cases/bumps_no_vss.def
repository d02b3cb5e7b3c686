VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bumps_no_vss ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 108000 108000 ) ;

SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 9182 0 ) ( 9182 108000 )
      NEW M9 1600 + SHAPE STRIPE ( 19982 0 ) ( 19982 108000 )
      NEW M9 1600 + SHAPE STRIPE ( 30782 0 ) ( 30782 108000 )
      NEW M9 1600 + SHAPE STRIPE ( 41582 0 ) ( 41582 108000 )
      NEW M9 1600 + SHAPE STRIPE ( 52382 0 ) ( 52382 108000 )
      NEW M9 1600 + SHAPE STRIPE ( 63182 0 ) ( 63182 108000 )
      NEW M9 1600 + SHAPE STRIPE ( 73982 0 ) ( 73982 108000 )
      NEW M9 1600 + SHAPE STRIPE ( 84782 0 ) ( 84782 108000 )
      NEW M9 1600 + SHAPE STRIPE ( 95582 0 ) ( 95582 108000 )
      NEW M9 1600 + SHAPE STRIPE ( 106382 0 ) ( 106382 108000 )
      NEW M8 1600 + SHAPE STRIPE ( 0 20000 ) ( 108000 20000 )
      NEW M9 0 + SHAPE STRIPE ( 9182 20000 ) via8_9_1600_1600_2_14
      NEW M9 0 + SHAPE STRIPE ( 19982 20000 ) via8_9_1600_1600_2_14
      NEW M9 0 + SHAPE STRIPE ( 30782 20000 ) via8_9_1600_1600_2_14
      NEW M9 0 + SHAPE STRIPE ( 41582 20000 ) via8_9_1600_1600_2_14
      NEW M9 0 + SHAPE STRIPE ( 52382 20000 ) via8_9_1600_1600_2_14
      NEW M9 0 + SHAPE STRIPE ( 63182 20000 ) via8_9_1600_1600_2_14
      NEW M9 0 + SHAPE STRIPE ( 73982 20000 ) via8_9_1600_1600_2_14
      NEW M9 0 + SHAPE STRIPE ( 84782 20000 ) via8_9_1600_1600_2_14
      NEW M9 0 + SHAPE STRIPE ( 95582 20000 ) via8_9_1600_1600_2_14
      NEW M9 0 + SHAPE STRIPE ( 106382 20000 ) via8_9_1600_1600_2_14 ;
END SPECIALNETS
END DESIGN
