VERSION 5.8 ;
DESIGN rpu_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 38016 76140 ) ;
NETS 1 ;
    - stray ( PIN plane_load )
      + ROUTED M5 ( 19308 150 ) ( * 2000 )
      NEW M6 ( 19308 2000 ) ( 30000 * ) ;
END NETS
END DESIGN
