VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN supply_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;
VIAS 1 ;
    - via4_5_case + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 290 290  + ENCLOSURE 110 145 50 145  + ROWCOL 2 3  ;
END VIAS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 10000 ) ( 100000 10000 )
      NEW Metal4 2000 + SHAPE STRIPE ( 50000 0 ) ( 50000 50000 )
      NEW Metal5 2400 + SHAPE STRIPE ( 0 30000 ) ( 100000 30000 )
      NEW Metal4 0 + SHAPE STRIPE ( 50000 30000 ) via4_5_case ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 20000 ) ( 100000 20000 )
      NEW Metal5 2400 + SHAPE STRIPE ( 0 40000 ) ( 100000 40000 ) ;
END SPECIALNETS
END DESIGN
