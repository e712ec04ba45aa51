VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 50600 16320 ) ;
ROW ROW_0 unithd 2300 2720 N DO 100 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 2300 5440 FS DO 100 BY 1 STEP 460 0 ;
ROW ROW_2 unithd 2300 8160 N DO 100 BY 1 STEP 460 0 ;
ROW ROW_3 unithd 2300 10880 FS DO 100 BY 1 STEP 460 0 ;
COMPONENTS 4 ;
    - first sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 2300 2720 ) N ;
    - second sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 20240 2720 ) N ;
    - third sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 49000 5440 ) FS ;
    - spare sky130_fd_sc_hd__buf_4 + UNPLACED ;
END COMPONENTS
PINS 5 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met5 ( -800 -800 ) ( 800 800 )
        + FIXED ( 5000 8160 ) N ;
    - lane[0] + NET lane[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 50200 8160 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 25300 245 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 5290 245 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 10350 245 ) N ;
END PINS
NETS 5 ;
    - scan_in[0] ( PIN scan_in[0] ) ( first SCD ) + USE SIGNAL ;
    - first_q ( first Q ) ( second D ) + USE SIGNAL ;
    - second_q ( second Q ) ( third SCD ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( first SCE ) ( second SCE ) ( third SCE ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( first CLK ) ( second CLK ) ( third CLK ) + USE CLOCK ;
END NETS
END DESIGN
