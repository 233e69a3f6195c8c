VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cacao_fec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 236736 147960 ) ;
ROW ROW_0 asap7sc7p5t 2160 1350 N DO 4304 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 146340 FS DO 4304 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - u_llr_buf0.u_mag fakeram_256x128 + FIRM ( 2160 10800 ) FN ;
    - u_llr_buf0.u_sign fakeram_256x64 + FIRM ( 2160 95040 ) FN ;
    - u_llr_buf1.u_mag fakeram_256x128 + FIRM ( 32886 10800 ) N ;
    - u_llr_buf1.u_sign fakeram_256x64 + FIRM ( 32886 95040 ) N ;
    - u_acc_buf0.u_mag fakeram_256x128 + FIRM ( 187110 10800 ) N ;
    - u_acc_buf0.u_sign fakeram_256x64 + FIRM ( 187110 95040 ) N ;
    - u_acc_buf1.u_mag fakeram_256x128 + FIRM ( 217856 10800 ) N ;
    - u_acc_buf1.u_sign fakeram_256x64 + FIRM ( 217856 95040 ) N ;
    - u_core.g_lane\[5\].u_lane.accumulator\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + FIRM ( 100008 20790 ) N ;
    - u_tx.stage1_data\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_R + FIRM ( 60000 146340 ) FS ;
    - u_tx.stage2_data\[5\]$_DFF_P_ SDFHx1_ASAP7_75t_R + FIRM ( 80000 1620 ) FS ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -250 -12 ) ( 250 12 )
        + FIXED ( 250 93420 ) N ;
    - tx_in_data[2] + NET tx_in_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + FIXED ( 60540 147710 ) N ;
    - tx_out_data[5] + NET tx_out_data[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + FIXED ( 80540 250 ) N ;
END PINS
NETS 1 ;
    - clk ( PIN clk ) ( u_core.g_lane\[5\].u_lane.accumulator\[0\]$_DFF_P_ CLK ) + USE SIGNAL ;
END NETS
END DESIGN
