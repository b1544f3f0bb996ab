# Bad floorplan for the check's self-test
# expect: north edge

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ananas_trg ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2640000 1663200 ) ;

ROW ROW_0 CoreSite 10080 11340 N DO 5458 BY 1 STEP 480 0 ;
ROW ROW_433_3 CoreSite 1966560 1648080 FS DO 1382 BY 1 STEP 480 0 ;

COMPONENTS 9 ;
    - u_band_map.u_sram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 471250 441340 ) N ;
    - u_charge\[0\].u_buffer.u_sram.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 570240 1432090 ) N ;
    - u_charge\[1\].u_buffer.u_sram.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 1275730 1432090 ) N ;
    - u_charge\[2\].u_buffer.u_sram.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 570240 1122320 ) FS ;
    - u_charge\[3\].u_buffer.u_sram.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 1275730 1122320 ) FS ;
    - u_charge\[4\].u_buffer.u_sram.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 570240 882550 ) N ;
    - u_charge\[5\].u_buffer.u_sram.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 1275730 882550 ) N ;
    - u_charge\[6\].u_buffer.u_sram.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 570240 572780 ) FS ;
    - u_charge\[7\].u_buffer.u_sram.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 1275730 572780 ) FS ;
END COMPONENTS

PINS 4 ;
    - apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1525920 360 ) N ;
    - cand_valid + NET cand_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2639640 941220 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1320000 360 ) N ;
    - pad_sof + NET pad_sof + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 300000 1662840 ) N ;
END PINS

END DESIGN
