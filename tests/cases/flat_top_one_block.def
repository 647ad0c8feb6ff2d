VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN flat_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
VIAS 0 ;
END VIAS
COMPONENTS 1 ;
    - u_plane0 xbar_plane + FIXED ( 1080 1080 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 2000 0 ) ( 2000 100000 ) ;
END SPECIALNETS
END DESIGN
