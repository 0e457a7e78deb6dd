# ============================================================================
# port_off_pad.def    Bad layout for the floorplan check, from make_cases.py
# ============================================================================
# expect FAIL port layers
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
PINS 1 ;
- stray + NET stray + DIRECTION INPUT + USE SIGNAL + LAYER TopMetal2 ( -5000 -5000 ) ( 5000 5000 ) + FIXED ( 562880 562880 ) N ;
END PINS
SPECIALNETS 0 ;
END SPECIALNETS
NETS 1 ;
- stray ( PIN stray ) + USE SIGNAL ;
END NETS
END DESIGN
