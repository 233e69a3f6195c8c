VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cacao_fec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 320000 200000 ) ;
ROW ROW_0 asap7sc7p5t 2160 1350 N DO 5846 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 198380 FS DO 5846 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
- u_llr_buf0.u_mag fakeram_256x128 + FIXED ( 2160 10800 ) FN ;
- u_llr_buf0.u_sign fakeram_256x64 + FIXED ( 2160 95040 ) FN ;
- u_llr_buf1.u_mag fakeram_256x128 + FIXED ( 32886 10800 ) N ;
- u_llr_buf1.u_sign fakeram_256x64 + FIXED ( 32886 95040 ) N ;
- u_acc_buf0.u_mag fakeram_256x128 + FIXED ( 268398 10800 ) FN ;
- u_acc_buf0.u_sign fakeram_256x64 + FIXED ( 268398 95040 ) FN ;
- u_acc_buf1.u_mag fakeram_256x128 + FIXED ( 299124 10800 ) N ;
- u_acc_buf1.u_sign fakeram_256x64 + FIXED ( 299124 95040 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
