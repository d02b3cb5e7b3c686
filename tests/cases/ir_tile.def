VERSION 5.8 ;
DESIGN bank_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 139320 150120 ) ;
END DESIGN
