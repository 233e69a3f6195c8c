VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cacao_fec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
TRACKS X 9 DO 555 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 277 STEP 36 LAYER M1 ;
TRACKS X 9 DO 555 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 37 STEP 270 LAYER M2 ;
TRACKS X 9 DO 555 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 277 STEP 36 LAYER M3 ;
TRACKS X 45 DO 555 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 208 STEP 48 LAYER M4 ;
TRACKS X 12 DO 416 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 208 STEP 48 LAYER M5 ;
TRACKS X 60 DO 312 STEP 64 LAYER M6 ;
TRACKS Y 16 DO 156 STEP 64 LAYER M6 ;
TRACKS X 16 DO 312 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 156 STEP 64 LAYER M7 ;
TRACKS X 116 DO 249 STEP 80 LAYER M8 ;
TRACKS Y 116 DO 124 STEP 80 LAYER M8 ;
TRACKS X 116 DO 249 STEP 80 LAYER M9 ;
TRACKS Y 116 DO 124 STEP 80 LAYER M9 ;
COMPONENTS 10 ;
- clkbuf_root BUFx4_ASAP7_75t_SL + PLACED ( 2160 4320 ) N ;
- r0 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 3240 ) N ;
- r1 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 5400 ) N ;
- r2 DFFHQNx1_ASAP7_75t_R + PLACED ( 9400 3240 ) N ;
- r3 DFFHQNx1_ASAP7_75t_R + PLACED ( 9400 5400 ) N ;
- r4 DFFHQNx1_ASAP7_75t_R + PLACED ( 13400 3240 ) N ;
- r5 DFFHQNx1_ASAP7_75t_R + PLACED ( 13400 5400 ) N ;
- delay0 HB4xp67_ASAP7_75t_R + PLACED ( 15984 4320 ) N ;
- delay1 HB4xp67_ASAP7_75t_R + PLACED ( 16740 4320 ) N ;
- late_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 17496 4320 ) N ;
END COMPONENTS
PINS 1 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -250 -12 ) ( 250 12 )
    + FIXED ( 250 4428 ) N ;
END PINS
NETS 4 ;
- clk ( PIN clk ) ( clkbuf_root A ) + USE CLOCK
  + ROUTED M4 ( 250 4428 ) ( 2300 * )
  NEW M3 ( 2300 4428 ) VIA34 ;
- clk_root ( clkbuf_root Y ) ( r0 CLK ) ( r1 CLK ) ( r2 CLK ) ( r3 CLK ) ( r4 CLK ) ( r5 CLK ) ( delay0 A ) + USE CLOCK
  + ROUTED M4 ( 2600 4428 ) ( 16100 * )
  NEW M5 ( 6100 3348 ) ( * 5508 )
  NEW M5 ( 10100 3348 ) ( * 5508 )
  NEW M5 ( 14100 3348 ) ( * 5508 )
  NEW M3 ( 2600 4428 ) VIA34
  NEW M4 ( 6100 4428 ) VIA45
  NEW M4 ( 10100 4428 ) VIA45
  NEW M4 ( 14100 4428 ) VIA45
  NEW M3 ( 16100 4428 ) VIA34 ;
- clk_delay0 ( delay0 Y ) ( delay1 A ) + USE CLOCK
  + ROUTED M4 ( 16300 4428 ) ( 17000 * )
  NEW M3 ( 16300 4428 ) VIA34
  NEW M3 ( 17000 4428 ) VIA34 ;
- clk_delay1 ( delay1 Y ) ( late_reg CLK ) + USE CLOCK
  + ROUTED M4 ( 17100 4428 ) ( 17800 * )
  NEW M3 ( 17100 4428 ) VIA34
  NEW M3 ( 17800 4428 ) VIA34 ;
END NETS
END DESIGN
