# Written by hand as the broken input of the drop-site check (scripts/drop_sites.py): two rows, VDD
# straps at 5 and 15 um and one VSS strap at 5.2 um, so that some of the worst instances in the
# voltage files beside it stand past the last strap of their net.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN drop_sites_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 2540 ) ;
ROW ROW_0 asap7sc7p5t 1000 1000 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1000 1270 N DO 300 BY 1 STEP 54 0 ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 5000 900 ) ( 5000 1640 )
      NEW M5 120 + SHAPE STRIPE ( 15000 900 ) ( 15000 1640 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M5 120 + SHAPE STRIPE ( 5200 900 ) ( 5200 1640 ) ;
END SPECIALNETS
END DESIGN
