VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN marlin_sle ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3157900 2105280 ) ;
ROW ROW_0 unithd 10120 10880 FS DO 6821 BY 1 STEP 460 0 ;
ROW ROW_765 unithd 10120 2091680 N DO 6821 BY 1 STEP 460 0 ;
COMPONENTS 8 ;
    - u_hist_even/u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 956800 10880 ) FS ;
    - u_hist_odd/u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1700160 10880 ) FS ;
    - u_err0/u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 956800 783360 ) FS ;
    - u_corr_even/u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1700160 783360 ) N ;
    - u_corr_odd/u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2403280 783360 ) N ;
    - u_err1/u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 956800 1536800 ) N ;
    - u_base_even/u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1700160 1536800 ) FS ;
    - u_base_odd/u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2423280 1536800 ) FS ;
END COMPONENTS
END DESIGN
