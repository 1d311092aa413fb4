VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN xcm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1500000 1500000 ) ;
ROW ROW_0 unithd 5520 5440 N DO 3200 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 5520 8160 FS DO 3200 BY 1 STEP 460 0 ;
ROW ROW_2 unithd 5520 10880 N DO 3200 BY 1 STEP 460 0 ;
ROW ROW_3 unithd 5520 13600 FS DO 3200 BY 1 STEP 460 0 ;
ROW ROW_top unithd 5520 1491840 N DO 3200 BY 1 STEP 460 0 ;
TRACKS X 170 DO 4411 STEP 340 LAYER met1 ;
TRACKS Y 170 DO 4411 STEP 340 LAYER met1 ;
TRACKS X 230 DO 3260 STEP 460 LAYER met2 ;
TRACKS Y 230 DO 3260 STEP 460 LAYER met2 ;
TRACKS X 340 DO 2205 STEP 680 LAYER met3 ;
TRACKS Y 340 DO 2205 STEP 680 LAYER met3 ;
TRACKS X 460 DO 1630 STEP 920 LAYER met4 ;
TRACKS Y 460 DO 1630 STEP 920 LAYER met4 ;
COMPONENTS 11 ;
    - u_pipe.g_word\[0\].u_sram.g_512.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 50000 20000 ) N ;
    - u_pipe.g_word\[1\].u_sram.g_512.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 750000 20000 ) N ;
    - u_pipe.g_word\[2\].u_sram.g_512.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 50000 460000 ) N ;
    - u_pipe.g_word\[3\].u_sram.g_512.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 750000 460000 ) FS ;
    - u_heap.u_level7.g_256.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 50000 900000 ) N ;
    - u_heap.u_level8.g_256.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 550000 900000 ) FS ;
    - u_heap.u_level9.g_512.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1000000 900000 ) N ;
    - u_heap.u_position.g_512.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 50000 1400000 ) N ;
    - TAP_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 20240 5440 ) N ;
    - u_hdr_rx0.entry_valid sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1400000 1450000 ) N ;
    - u_heap.state\[0\] sky130_fd_sc_hd__dfxtp_1 + PLACED ( 30360 8160 ) FS ;
END COMPONENTS
PINS 5 ;
    - hdr_rx0_valid + NET hdr_rx0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1500000 700000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 700000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 710000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 720000 0 ) N ;
    - cmd_valid + NET cmd_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1500000 1400000 ) N ;
END PINS
BLOCKAGES 1 ;
    - LAYER met1 RECT ( 1100000 1200000 ) ( 1500000 1500000 ) ;
END BLOCKAGES
SPECIALNETS 0 ;
END SPECIALNETS
NETS 3 ;
    - clk ( PIN clk ) ( u_hdr_rx0.entry_valid CLK ) ( u_heap.state\[0\] CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_hdr_rx0.entry_valid SCD ) + USE SIGNAL ;
    - hdr_rx0_valid ( PIN hdr_rx0_valid ) ( u_hdr_rx0.entry_valid D ) + USE SIGNAL ;
END NETS
END DESIGN
