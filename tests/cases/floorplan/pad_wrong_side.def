# ============================================================================
# pad_wrong_side.def    Bad layout for the floorplan check, from make_cases.py
# ============================================================================
# expect FAIL pin side: rpt_clk
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gmel_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2842560 2842560 ) ;
ROW ROW_0 CoreSite 362880 362880 N DO 4410 BY 1 STEP 480 0 ;
ROW ROW_559 CoreSite 362880 2475900 FS DO 3785 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
- u_pad_rpt_clk sg13g2_IOPadOut16mA + FIXED ( 140000 1362880 ) FW ;
- u_bond_rpt_clk bondpad_70x70 + FIXED ( 70000 1367880 ) FW ;
END COMPONENTS
PINS 1 ;
- rpt_clk + NET rpt_clk + DIRECTION OUTPUT + USE SIGNAL + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 105000 1402880 ) N ;
END PINS
SPECIALNETS 0 ;
END SPECIALNETS
NETS 1 ;
- rpt_clk ( PIN rpt_clk ) ( u_pad_rpt_clk pad ) ( u_bond_rpt_clk pad ) + USE SIGNAL ;
END NETS
END DESIGN
