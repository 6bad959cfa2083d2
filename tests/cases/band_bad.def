VERSION 5.8 ;
DESIGN band_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 30000 ) ;
BLOCKAGES 1 ;
    - LAYER M7 RECT ( 4000 1000 ) ( 8000 29000 ) ;
END BLOCKAGES
NETS 2 ;
    - outside ( PIN a ) + ROUTED M7 ( 12016 2000 ) ( * 20000 ) ;
    - crossing ( PIN b ) + ROUTED M6 ( 1000 500 ) ( 6016 * ) VIA67
      NEW M7 ( 6016 500 ) ( * 900 ) ;
END NETS
END DESIGN
