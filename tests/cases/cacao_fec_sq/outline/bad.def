VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cacao_fec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
ROW ROW_0 asap7sc7p5t 1620 1620 N DO 3643 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1620 198110 FS DO 3643 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
- u_llr_buf0.u_mag fakeram_256x128 + FIXED ( 1620 30240 ) FN ;
- u_llr_buf0.u_sign fakeram_256x64 + FIXED ( 1620 114480 ) FN ;
- u_llr_buf1.u_mag fakeram_256x128 + FIXED ( 32346 30240 ) N ;
- u_llr_buf1.u_sign fakeram_256x64 + FIXED ( 32346 114480 ) N ;
- u_acc_buf0.u_mag fakeram_256x128 + FIXED ( 137754 30240 ) FN ;
- u_acc_buf0.u_sign fakeram_256x64 + FIXED ( 137754 114480 ) FN ;
- u_acc_buf1.u_mag fakeram_256x128 + FIXED ( 168500 30240 ) N ;
- u_acc_buf1.u_sign fakeram_256x64 + FIXED ( 168500 114480 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
