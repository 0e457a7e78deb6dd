# ============================================================================
# grid_tm2_spacing.def    Bad layout for the floorplan check, from make_cases.py
# ============================================================================
# expect FAIL grid TM2.bR
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gmel_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2842560 2842560 ) ;
ROW ROW_0 CoreSite 362880 362880 N DO 4410 BY 1 STEP 480 0 ;
ROW ROW_559 CoreSite 362880 2475900 FS DO 3785 BY 1 STEP 480 0 ;
COMPONENTS 0 ;
END COMPONENTS
PINS 0 ;
END PINS
SPECIALNETS 2 ;
- VSS ( * VSS ) + ROUTED TopMetal2 12000 + SHAPE RING ( 362880 2491680 ) ( 2479680 * ) + USE GROUND ;
- VDD ( * VDD ) + ROUTED TopMetal2 4800 + SHAPE STRIPE ( 662880 2480280 ) ( 862880 * ) + USE POWER ;
END SPECIALNETS
NETS 0 ;
END NETS
END DESIGN
