VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cacao_fec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 150000 150000 ) ;
ROW ROW_0 asap7sc7p5t 2160 1350 N DO 2700 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 148380 FS DO 2700 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - u_llr_buf0.u_mag fakeram_256x128 + FIRM ( 2160 2160 ) N ;
    - u_llr_buf0.u_sign fakeram_256x64 + FIRM ( 2160 86400 ) N ;
    - u_llr_buf1.u_mag fakeram_256x128 + FIRM ( 24000 2160 ) N ;
    - u_llr_buf1.u_sign fakeram_256x64 + FIRM ( 24000 86400 ) N ;
    - u_acc_buf0.u_mag fakeram_256x128 + FIRM ( 100000 2160 ) N ;
    - u_acc_buf0.u_sign fakeram_256x64 + FIRM ( 100000 86400 ) N ;
    - u_acc_buf1.u_mag fakeram_256x128 + FIRM ( 130000 2160 ) N ;
    - u_acc_buf1.u_sign fakeram_256x64 + FIRM ( 130000 86400 ) N ;
    - u_core.g_lane\[0\].u_lane.accumulator\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 60000 20000 ) N ;
    - u_tx.stage1_valid DFFHQNx1_ASAP7_75t_R + PLACED ( 70000 140000 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -250 -12 ) ( 250 12 )
        + FIXED ( 250 20000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -250 -12 ) ( 250 12 )
        + FIXED ( 149750 75000 ) N ;
    - tx_in_valid + NET tx_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -250 -12 ) ( 250 12 )
        + FIXED ( 250 90000 ) N ;
END PINS
NETS 2 ;
    - clk ( PIN clk ) ( u_core.g_lane\[0\].u_lane.accumulator\[0\] CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
END NETS
END DESIGN
