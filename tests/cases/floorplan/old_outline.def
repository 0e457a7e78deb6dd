# ============================================================================
# old_outline.def    Bad layout for the floorplan check, from make_cases.py
# ============================================================================
# expect FAIL core outline
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gmel_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2872800 2872800 ) ;
ROW ROW_0 CoreSite 362880 362880 N DO 4473 BY 1 STEP 480 0 ;
ROW ROW_567 CoreSite 362880 2506140 FS DO 3848 BY 1 STEP 480 0 ;
COMPONENTS 0 ;
END COMPONENTS
PINS 0 ;
END PINS
SPECIALNETS 0 ;
END SPECIALNETS
NETS 0 ;
END NETS
END DESIGN
