# deliberately bad floorplan for scripts/check_floorplan.py: u_replica is
# moved up under the lower bank pair, so its pins face their backs at 10 um
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cinnabar ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2366000 2366000 ) ;
ROW ROW_0_2 CoreSite 566880 355320 N DO 424 BY 1 STEP 480 0 ;
ROW ROW_116_1 CoreSite 355200 793800 N DO 3008 BY 1 STEP 480 0 ;
ROW ROW_437_1 CoreSite 355200 2007180 FS DO 1154 BY 1 STEP 480 0 ;
ROW ROW_56_2 CoreSite 566880 567000 N DO 3008 BY 1 STEP 480 0 ;
COMPONENTS 11 ;
    - u_core\/u_engine\/u_bank0\/u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 756000 1149120 ) N ;
    - u_core\/u_engine\/u_bank1\/u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1192800 1149120 ) N ;
    - u_core\/u_engine\/u_bank2\/u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 756000 831600 ) FS ;
    - u_core\/u_engine\/u_bank3\/u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1192800 831600 ) FS ;
    - u_core\/u_engine\/u_replica\/u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 790560 630260 ) FS ;
    - u_core\/u_engine\/u_twiddle\/u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 577440 839160 ) W ;
    - u_core\/u_magnitude\/u_tvg\/u_macro RM_IHPSG13_1P_256x16_c2_bm_bist + FIXED ( 1773600 1890000 ) N ;
    - u_core\/u_resampler\/u_line_port\/u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 929280 1818180 ) N ;
    - u_core\/u_resampler\/u_line_stbd\/u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1819200 657720 ) E ;
    - u_core\/u_sample_in\/u_stage_port\/u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 355200 1315440 ) W ;
    - u_core\/u_sample_in\/u_stage_stbd\/u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 355200 355320 ) W ;
END COMPONENTS
END DESIGN
