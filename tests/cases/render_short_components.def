VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN marlin_sle ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3149160 2102560 ) ;
COMPONENTS 3 ;
    - u_demod/_100_ sky130_fd_sc_hd__dfxtp_1 + PLACED ( 500000 500000 ) N ;
    - u_cordic/_200_ sky130_fd_sc_hd__nand2_1 + PLACED ( 600000 500000 ) N ;
END COMPONENTS
PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 2743210 242 ) N ;
END PINS
NETS 1 ;
    - core_clk ( PIN core_clk ) ( u_demod/_100_ CLK ) + USE CLOCK ;
END NETS
END DESIGN
