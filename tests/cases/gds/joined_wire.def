VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN joined_wire ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000 2000 ) ;
NETS 2 ;
- short_end
  + ROUTED M2 ( 100 100 0 ) ( 900 100 ) ( 900 108 0 )
  NEW M2 ( 100 100 ) VIA12 ;
- plain
  + ROUTED M2 ( 100 500 ) ( 900 500 ) VIA12 ;
END NETS
END DESIGN
