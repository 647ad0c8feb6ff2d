VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN xbar_plane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 78030 ) ;
VIAS 0 ;
END VIAS
COMPONENTS 0 ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 1080 1593 ) ( 98000 1593 ) ;
END SPECIALNETS
END DESIGN
