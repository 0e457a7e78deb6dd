# ============================================================================
# wire_above_top.def    Bad layout for the floorplan check, from make_cases.py
# ============================================================================
# expect FAIL signal wires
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
SPECIALNETS 0 ;
END SPECIALNETS
NETS 1 ;
- stray ( PIN stray ) + ROUTED TopMetal1 ( 462880 462880 ) ( * 762880 ) ;
END NETS
END DESIGN
