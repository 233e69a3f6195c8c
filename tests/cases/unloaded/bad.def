VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cacao_fec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 16000 10000 ) ;
COMPONENTS 10 ;
- in_buf BUFx2_ASAP7_75t_R + PLACED ( 2160 1350 ) N ;
- half HAxp5_ASAP7_75t_R + PLACED ( 3240 1350 ) N ;
- reg DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 1350 ) N ;
- tie TIELOx1_ASAP7_75t_R + PLACED ( 2160 1620 ) FS ;
- orphan BUFx2_ASAP7_75t_R + PLACED ( 2700 1620 ) FS ;
- tap TAPCELL_ASAP7_75t_R + FIXED ( 1350 1350 ) N ;
- fill FILLER_ASAP7_75t_R + PLACED ( 3780 1620 ) FS ;
- decap DECAPx1_ASAP7_75t_R + PLACED ( 4320 1620 ) FS ;
- spare_lane0w_invx1_0 INVx1_ASAP7_75t_R + FIXED ( 5400 1350 ) N ;
- spare_lane0w_bufx4_0 BUFx4_ASAP7_75t_R + FIXED ( 5400 1620 ) FS ;
END COMPONENTS
PINS 4 ;
- a + NET a + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -250 -12 ) ( 250 12 )
    + PLACED ( 250 1404 ) N ;
- b + NET b + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -250 -12 ) ( 250 12 )
    + PLACED ( 250 1500 ) N ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -250 -12 ) ( 250 12 )
    + PLACED ( 250 1600 ) N ;
- q + NET q + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -250 -12 ) ( 250 12 )
    + PLACED ( 15750 1404 ) N ;
END PINS
NETS 7 ;
- a ( PIN a ) ( in_buf A ) + USE SIGNAL ;
- b ( PIN b ) ( half B ) + USE SIGNAL ;
- clk ( PIN clk ) ( reg CLK ) + USE CLOCK ;
- q ( PIN q ) ( reg QN ) + USE SIGNAL ;
- buffered ( in_buf Y ) ( half A ) + USE SIGNAL ;
- carry ( half CON ) ( reg D ) + USE SIGNAL ;
- low ( tie L ) ( orphan A ) ( spare_lane0w_invx1_0 A ) ( spare_lane0w_bufx4_0 A ) + USE SIGNAL ;
END NETS
END DESIGN
