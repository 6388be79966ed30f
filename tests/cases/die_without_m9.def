VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spindletree_mmu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 170100 221130 ) ;
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M8 2000 + SHAPE STRIPE ( 6500 47500 ) ( 168200 47500 )
      NEW M8 2000 + SHAPE STRIPE ( 6500 97500 ) ( 168200 97500 )
      NEW M7 544 + SHAPE STRIPE ( 7500 1071 ) ( 7500 220059 ) ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED M8 2000 + SHAPE STRIPE ( 1500 52500 ) ( 168200 52500 )
      NEW M8 2000 + SHAPE STRIPE ( 1500 102500 ) ( 168200 102500 )
      NEW M7 544 + SHAPE STRIPE ( 2500 1071 ) ( 2500 220059 ) ;
END SPECIALNETS
END DESIGN
