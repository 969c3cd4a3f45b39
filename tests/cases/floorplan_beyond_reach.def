VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN marlin_sle ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3149160 2102560 ) ;
ROW ROW_0 unithd 10120 10880 FS DO 6821 BY 1 STEP 460 0 ;
ROW ROW_765 unithd 10120 2091680 N DO 6821 BY 1 STEP 460 0 ;
COMPONENTS 2 ;
    - u_unwrap/near sky130_fd_sc_hd__inv_1 + PLACED ( 2000000 500000 ) N ;
    - u_unwrap/far sky130_fd_sc_hd__inv_1 + PLACED ( 300000 1400000 ) N ;
END COMPONENTS
PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER met2 ( -70 0 ) ( 70 485 ) + PLACED ( 2743210 0 ) N ;
END PINS
NETS 1 ;
    - core_clk ( PIN core_clk ) ;
END NETS
END DESIGN
