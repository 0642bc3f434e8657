# Placed-layout check input: a small placed DEF that breaks every floorplan and scan rule
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kvg ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 200000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 5000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 N DO 5000 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - u_bank0.u_slice0.u_sram.u_ram fakeram_256x128 + FIXED ( 10000 50000 ) N ;
    - u_bank1.u_slice0.u_sram.u_ram fakeram_256x128 + FIXED ( 30000 50000 ) FS ;
    - u_control.u_queue.u_even.u_regfile fakeregfile_64x64 + FIXED ( 2160 10000 ) N ;
    - u_bank0.addr_q\[0\] DFFHQNx1_ASAP7_75t_L + PLACED ( 20016 2160 ) FS ;
    - u_fill.data_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 28100 60000 ) N ;
    - u_control.fast_0 NAND2xp5_ASAP7_75t_SL + PLACED ( 40000 2160 ) FS ;
    - u_control.fast_1 INVx2_ASAP7_75t_SL + PLACED ( 42000 2160 ) FS ;
END COMPONENTS
PINS 3 ;
    - cons2_valid + NET cons2_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 100000 ) N ;
    - idx_valid + NET idx_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -20 -20 ) ( 20 20 )
        + PLACED ( 20 30000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 60000 ) N ;
END PINS
NETS 3 ;
    - cons2_valid ( PIN cons2_valid ) ;
    - idx_valid ( PIN idx_valid ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_fill.data_q\[0\] SI ) ;
END NETS
END DESIGN
