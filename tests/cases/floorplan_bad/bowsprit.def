VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bowsprit ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;
ROW ROW_0 CoreSite 100320 100170 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 100320 103950 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 100320 899010 N DO 1667 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
    - u_core.u_snap0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 100320 100170 ) N ;
    - u_core.u_frontend.sample_reg sg13g2_dfrbpq_1 + PLACED ( 120000 300000 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
SPECIALNETS 0 ;
END SPECIALNETS
NETS 0 ;
END NETS
END DESIGN
