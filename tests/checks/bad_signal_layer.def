# A net routed on TopMetal1 and another through a via to it; the signal layer check must fail on both.
VERSION 5.8 ;
DESIGN bad_signal_layer ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
VIAS 1 ;
    - via5_6_test + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ROWCOL 1 1  ;
END VIAS
NETS 3 ;
    - low ( a Y ) ( b A ) + USE SIGNAL
      + ROUTED Metal2 ( 1000 1000 ) ( 5000 * )
      NEW Metal1 ( 1000 1000 ) Via1_XX ;
    - high ( c Y ) ( d A ) + USE SIGNAL
      + ROUTED Metal3 ( 2000 2000 ) ( 9000 * )
      NEW TopMetal1 ( 9000 2000 ) ( * 20000 ) ;
    - stacked ( e Y ) ( f A ) + USE SIGNAL
      + ROUTED Metal5 ( 3000 3000 ) ( 8000 * )
      NEW Metal5 ( 8000 3000 ) via5_6_test ;
END NETS
END DESIGN
