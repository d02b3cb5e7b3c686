VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bumps_shorted ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 108000 108000 ) ;

SPECIALNETS 2 ;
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
    - VSS ( * VSS ) + USE GROUND
      + RECT M9 ( 0 60000 ) ( 20000 70000 )
      + ROUTED M9 1600 + SHAPE STRIPE ( 3782 0 ) ( 3782 108000 )
      NEW M9 1600 + SHAPE STRIPE ( 14582 0 ) ( 14582 108000 )
      NEW M9 1600 + SHAPE STRIPE ( 25382 0 ) ( 25382 108000 )
      NEW M9 1600 + SHAPE STRIPE ( 36182 0 ) ( 36182 108000 )
      NEW M9 1600 + SHAPE STRIPE ( 46982 0 ) ( 46982 108000 )
      NEW M9 1600 + SHAPE STRIPE ( 57782 0 ) ( 57782 108000 )
      NEW M9 1600 + SHAPE STRIPE ( 68582 0 ) ( 68582 108000 )
      NEW M9 1600 + SHAPE STRIPE ( 79382 0 ) ( 79382 108000 )
      NEW M9 1600 + SHAPE STRIPE ( 90182 0 ) ( 90182 108000 )
      NEW M9 1600 + SHAPE STRIPE ( 100982 0 ) ( 100982 108000 )
      NEW M8 1600 + SHAPE STRIPE ( 0 90000 ) ( 108000 90000 )
      NEW M9 0 + SHAPE STRIPE ( 3782 90000 ) via8_9_1600_1600_2_14
      NEW M9 0 + SHAPE STRIPE ( 14582 90000 ) via8_9_1600_1600_2_14
      NEW M9 0 + SHAPE STRIPE ( 25382 90000 ) via8_9_1600_1600_2_14
      NEW M9 0 + SHAPE STRIPE ( 36182 90000 ) via8_9_1600_1600_2_14
      NEW M9 0 + SHAPE STRIPE ( 46982 90000 ) via8_9_1600_1600_2_14
      NEW M9 0 + SHAPE STRIPE ( 57782 90000 ) via8_9_1600_1600_2_14
      NEW M9 0 + SHAPE STRIPE ( 68582 90000 ) via8_9_1600_1600_2_14
      NEW M9 0 + SHAPE STRIPE ( 79382 90000 ) via8_9_1600_1600_2_14
      NEW M9 0 + SHAPE STRIPE ( 90182 90000 ) via8_9_1600_1600_2_14
      NEW M9 0 + SHAPE STRIPE ( 100982 90000 ) via8_9_1600_1600_2_14 ;
END SPECIALNETS
END DESIGN
