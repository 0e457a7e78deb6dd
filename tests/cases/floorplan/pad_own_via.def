# ============================================================================
# pad_own_via.def    Bad layout for the floorplan check, from make_cases.py
# ============================================================================
# expect FAIL pad vias: 1 of 1
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gmel_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2842560 2842560 ) ;
ROW ROW_0 CoreSite 362880 362880 N DO 4410 BY 1 STEP 480 0 ;
ROW ROW_559 CoreSite 362880 2475900 FS DO 3785 BY 1 STEP 480 0 ;
VIAS 1 ;
- pad_band_via + VIARULE viagen56 + CUTSIZE 420 420 + LAYERS Metal5 TopVia1 TopMetal1 + CUTSPACING 420 420 + ENCLOSURE 100 100 100 100 + ROWCOL 2 2 ;
END VIAS
COMPONENTS 1 ;
- u_pad_vdd_w sg13g2_IOPadVdd + FIXED ( 140000 1800000 ) FW ;
END COMPONENTS
PINS 0 ;
END PINS
SPECIALNETS 1 ;
- VDD ( * VDD ) + ROUTED Metal5 0 + SHAPE STRIPE ( 289000 1840000 ) pad_band_via + USE POWER ;
END SPECIALNETS
NETS 0 ;
END NETS
END DESIGN
