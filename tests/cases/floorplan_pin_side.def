# expect: pin_sides
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fyne_eq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 209600 107100 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 416 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 7560 FS DO 416 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
    - u_reg_a sg13g2_sdfrbpq_1 + PLACED ( 48000 3780 ) N ;
    - u_reg_b sg13g2_sdfrbpq_1 + PLACED ( 96000 7560 ) FS ;
END COMPONENTS
PINS 3 ;
    - mclk + NET mclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 0 ) ( 150 720 )
        + FIXED ( 60000 0 ) N ;
    - mrst_n + NET mrst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 50000 ) N ;
    - fe_valid + NET fe_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 0 ) ( 150 720 )
        + FIXED ( 120000 0 ) N ;
END PINS
NETS 3 ;
    - mclk ( PIN mclk ) ( u_reg_a CLK ) ( u_reg_b CLK ) + USE CLOCK ;
    - mrst_n ( PIN mrst_n ) ( u_reg_a RESET_B ) ( u_reg_b RESET_B ) + USE SIGNAL ;
    - fe_valid ( PIN fe_valid ) ( u_reg_a D ) + USE SIGNAL ;
END NETS
END DESIGN
