VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN route_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
NETS 1 ;
    - thin_patch
      + ROUTED M3 ( 2016 1000 ) ( * 5000 )
      NEW M3 ( 4032 3000 ) RECT ( -4 -4 4 4 ) ;
END NETS
END DESIGN
