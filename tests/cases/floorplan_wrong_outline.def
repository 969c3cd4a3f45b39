VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN marlin_sle ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3157900 2105280 ) ;
ROW ROW_0 unithd 10120 10880 FS DO 6821 BY 1 STEP 460 0 ;
ROW ROW_765 unithd 10120 2091680 N DO 6821 BY 1 STEP 460 0 ;
END DESIGN
