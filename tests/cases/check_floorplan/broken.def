VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lbist_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 485000 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 7560 FS DO 100 BY 1 STEP 480 0 ;
COMPONENTS 17 ;
    - flop0 sg13g2_sdfrbpq_1 + PLACED ( 4800 3780 ) N ;
    - flop1 sg13g2_sdfrbpq_1 + PLACED ( 12000 3780 ) N ;
    - u_sync.sync_q\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 19200 3780 ) N ;
    - flop3 sg13g2_sdfrbpq_1 + PLACED ( 4800 7560 ) FS ;
    - flop4 sg13g2_dfrbpq_1 + PLACED ( 12000 7560 ) FS ;
    - enable_buffer sg13g2_buf_2 + SOURCE TIMING + PLACED ( 19200 7560 ) FS ;
    - ANTENNA_1 sg13g2_antennanp + PLACED ( 21600 7560 ) FS ;
    - spare_g000_sdfrbpq_0 sg13g2_sdfrbpq_1 + PLACED ( 24000 3780 ) N ;
    - spare_g000_tielow_0 sg13g2_tielo + PLACED ( 33600 3780 ) N ;
    - spare_g000_tiehigh_0 sg13g2_tiehi + PLACED ( 35040 3780 ) N ;
    - spare_g001_sdfrbpq_0 sg13g2_sdfrbpq_1 + PLACED ( 24000 7560 ) FS ;
    - spare_g001_sdfrbpq_1 sg13g2_sdfrbpq_1 + PLACED ( 33600 7560 ) FS ;
    - spare_g001_tielow_0 sg13g2_tielo + PLACED ( 43200 7560 ) FS ;
    - spare_g001_tiehigh_0 sg13g2_tiehi + PLACED ( 44640 7560 ) FS ;
    - spare_g002_sdfrbpq_1 sg13g2_sdfrbpq_1 + PLACED ( 38400 3780 ) N ;
    - spare_g002_tielow_0 sg13g2_tielo + PLACED ( 48000 3780 ) N ;
    - spare_g003_sdfrbpq sg13g2_sdfrbpq_1 + PLACED ( 46080 7560 ) FS ;
END COMPONENTS
PINS 20 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER Metal5 ( -24000 -2000 ) ( 24000 2000 )
        + FIXED ( 28800 20000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER Metal4 ( -420 -2000 ) ( 420 2000 )
        + FIXED ( 40000 20000 ) N ;
    - chan_out[0] + NET chan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 9600 484640 ) N ;
    - chan_in[0] + NET chan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 14400 484640 ) N ;
    - chan_out[1] + NET chan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 12000 484640 ) N ;
    - chan_in[1] + NET chan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 16800 484640 ) N ;
    - dom_scan_en + NET dom_scan_en + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 19200 484640 ) N ;
    - dom_capture_req + NET dom_capture_req + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 21600 484640 ) N ;
    - dom_capture_ack + NET dom_capture_ack + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 24000 484640 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 30240 360 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 52800 360 ) N ;
    - dft_scan_en + NET dft_scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 33600 360 ) N ;
    - dft_scan_in[0] + NET dft_scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 36000 360 ) N ;
    - dft_scan_in[1] + NET dft_scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 38400 360 ) N ;
    - dft_scan_in[2] + NET dft_scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 40800 360 ) N ;
    - dft_scan_in[3] + NET dft_scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 43200 360 ) N ;
    - dft_scan_out[0] + NET dft_scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 45600 360 ) N ;
    - dft_scan_out[1] + NET dft_scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 48000 360 ) N ;
    - dft_scan_out[2] + NET dft_scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 50400 360 ) N ;
    - dft_scan_out[3] + NET dft_scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -100 -360 ) ( 100 360 )
        + PLACED ( 55200 360 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 4800 7560 ) ( 52800 7560 )
      NEW Metal4 840 + SHAPE STRIPE ( 30000 3780 ) ( 30000 11340 )
      NEW Metal5 4000 + SHAPE STRIPE ( 4800 20000 ) ( 52800 20000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 4800 3780 ) ( 52800 3780 )
      NEW Metal3 840 + SHAPE STRIPE ( 4800 5000 ) ( 52800 5000 )
      NEW Metal4 840 + SHAPE STRIPE ( 40000 3780 ) ( 40000 11340 )
      NEW Metal5 4000 + SHAPE STRIPE ( 4800 40000 ) ( 52800 40000 ) ;
END SPECIALNETS
NETS 19 ;
    - dft_scan_en ( PIN dft_scan_en ) ( enable_buffer A ) + USE SIGNAL ;
    - scan_enable ( enable_buffer X ) ( flop0 SCE ) ( flop1 SCE ) ( u_sync.sync_q\[0\]$_DFF_P_ SCE ) ( flop3 SCE ) ( ANTENNA_1 A ) ( spare_g001_sdfrbpq_1 SCE ) ( flop4 D ) + USE SIGNAL ;
    - dft_scan_in[0] ( PIN dft_scan_in[0] ) ( flop0 SCD ) + USE SIGNAL ;
    - dft_scan_out[0] ( PIN dft_scan_out[0] ) ( flop0 Q ) + USE SIGNAL ;
    - dft_scan_in[1] ( PIN dft_scan_in[1] ) ( flop1 SCD ) + USE SIGNAL ;
    - flop1_q ( flop1 Q ) ( u_sync.sync_q\[0\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - dft_scan_out[1] ( PIN dft_scan_out[1] ) ( u_sync.sync_q\[0\]$_DFF_P_ Q ) + USE SIGNAL ;
    - dft_scan_in[2] ( PIN dft_scan_in[2] ) ( flop3 SCD ) + USE SIGNAL ;
    - flop3_q ( flop3 Q ) ( spare_g000_sdfrbpq_0 SCD ) + USE SIGNAL ;
    - dft_scan_out[2] ( PIN dft_scan_out[2] ) ( spare_g000_sdfrbpq_0 Q ) + USE SIGNAL ;
    - dft_scan_in[3] ( PIN dft_scan_in[3] ) ( PIN dft_scan_out[3] ) + USE SIGNAL ;
    - clk ( PIN clk ) ( flop0 CLK ) ( flop1 CLK ) ( u_sync.sync_q\[0\]$_DFF_P_ CLK ) ( flop3 CLK ) ( flop4 CLK ) ( spare_g001_sdfrbpq_0 CLK ) + USE CLOCK ;
    - rst_n ( PIN rst_n ) ( flop4 RESET_B ) + USE SIGNAL ;
    - spare_g000_low_0 ( spare_g000_tielow_0 L_LO ) ( spare_g000_sdfrbpq_0 CLK ) ( spare_g000_sdfrbpq_0 D ) ( spare_g000_sdfrbpq_0 SCE ) + USE SIGNAL ;
    - spare_g000_high_0 ( spare_g000_tiehigh_0 L_HI ) ( spare_g000_sdfrbpq_0 RESET_B ) + USE SIGNAL ;
    - spare_g001_low_0 ( spare_g001_tielow_0 L_LO ) ( spare_g001_sdfrbpq_0 D ) ( spare_g001_sdfrbpq_0 SCD ) ( spare_g001_sdfrbpq_0 SCE ) ( spare_g001_sdfrbpq_1 CLK ) ( spare_g001_sdfrbpq_1 D ) ( spare_g001_sdfrbpq_1 SCD ) + USE SIGNAL ;
    - spare_g001_high_0 ( spare_g001_tiehigh_0 L_HI ) ( spare_g001_sdfrbpq_0 RESET_B ) ( spare_g001_sdfrbpq_1 RESET_B ) ( spare_g002_sdfrbpq_1 RESET_B ) + USE SIGNAL ;
    - spare_g002_low_0 ( spare_g002_tielow_0 L_LO ) ( spare_g002_sdfrbpq_1 CLK ) ( spare_g002_sdfrbpq_1 D ) ( spare_g002_sdfrbpq_1 SCD ) ( spare_g002_sdfrbpq_1 SCE ) + USE SIGNAL ;
    - spare_g003_low_0 ( spare_g000_tielow_0 L_LO ) ( spare_g003_sdfrbpq CLK ) ( spare_g003_sdfrbpq D ) ( spare_g003_sdfrbpq SCD ) ( spare_g003_sdfrbpq SCE ) + USE SIGNAL ;
    - spare_g003_high_0 ( spare_g000_tiehigh_0 L_HI ) ( spare_g003_sdfrbpq RESET_B ) + USE SIGNAL ;
END NETS
END DESIGN
