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
TRACKS X 460 DO 1630 STEP 920 LAYER met4 ;
TRACKS Y 460 DO 1630 STEP 920 LAYER met4 ;
COMPONENTS 28 ;
    - TAP_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 19320 5440 ) N ;
    - spare_g00_tie sky130_fd_sc_hd__conb_1 + PLACED ( 100280 5440 ) N ;
    - spare_g00_buf0 sky130_fd_sc_hd__buf_2 + PLACED ( 101660 5440 ) N ;
    - spare_g00_inv0 sky130_fd_sc_hd__buf_2 + PLACED ( 111320 5440 ) N ;
    - spare_g00_inv1 sky130_fd_sc_hd__inv_2 + PLACED ( 115920 5440 ) N ;
    - spare_g00_buf1 sky130_fd_sc_hd__buf_2 + PLACED ( 120520 5440 ) N ;
    - spare_g00_dly0 sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 125120 5440 ) N ;
    - spare_g00_nand0 sky130_fd_sc_hd__nand2_2 + PLACED ( 132020 5440 ) N ;
    - spare_g00_nor0 sky130_fd_sc_hd__nor2_2 + PLACED ( 138920 5440 ) N ;
    - spare_g00_aoi0 sky130_fd_sc_hd__a21oi_2 + PLACED ( 100280 8160 ) FS ;
    - spare_g00_xor0 sky130_fd_sc_hd__xor2_2 + PLACED ( 106720 8160 ) FS ;
    - spare_g00_mux0 sky130_fd_sc_hd__mux2_2 + PLACED ( 115920 8160 ) FS ;
    - spare_g00_dff0 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 125120 8160 ) FS ;
    - spare_g00_dff1 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 143520 8160 ) FS ;
    - r_head sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 100280 10880 ) N ;
    - r_a1 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 115920 10880 ) N ;
    - r_b1 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 129720 10880 ) N ;
    - r_a2 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 143520 10880 ) N ;
    - r_tail sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 157320 10880 ) N ;
    - r_apb sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 171120 10880 ) N ;
    - clkbuf_clk_root_0 sky130_fd_sc_hd__clkbuf_4 + PLACED ( 100280 13600 ) FS ;
    - clkbuf_clk_leaf_0 sky130_fd_sc_hd__clkbuf_4 + PLACED ( 106720 13600 ) FS ;
    - clkbuf_clk_leaf_1 sky130_fd_sc_hd__clkbuf_4 + PLACED ( 115920 13600 ) FS ;
    - clock_gate_0 sky130_fd_sc_hd__sdlclkp_1 + PLACED ( 138000 13600 ) FS ;
    - clkbuf_clk_leaf_2 sky130_fd_sc_hd__clkbuf_4 + PLACED ( 161000 13600 ) FS ;
    - spare_g01_tie sky130_fd_sc_hd__conb_1 + PLACED ( 189520 13600 ) FS ;
    - r_far sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 1385520 1491840 ) N ;
    - spare_g01_inv0 sky130_fd_sc_hd__inv_2 ;
END COMPONENTS
PINS 8 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 700000 0 ) N ;
    - clknet_gated ( clock_gate_0 GCLK ) ( clkbuf_clk_leaf_2 A ) + USE SIGNAL ;
    - clknet_leaf_2 ( clkbuf_clk_leaf_2 X ) ( spare_g00_dff1 CLK ) + USE SIGNAL ;
    - apb_pclk + NET apb_pclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 710000 0 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 720000 0 ) N ;
    - apb_rst_n + NET apb_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 730000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 740000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 750000 0 ) N ;
    - hdr_rx0_valid + NET hdr_rx0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 760000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 770000 0 ) N ;
END PINS
BLOCKAGES 0 ;
END BLOCKAGES
SPECIALNETS 0 ;
END SPECIALNETS
NETS 20 ;
    - clk ( PIN clk ) ( clkbuf_clk_root_0 A ) + USE SIGNAL ;
    - clknet_root ( clkbuf_clk_root_0 X ) ( clkbuf_clk_leaf_0 A ) ( clkbuf_clk_leaf_1 A ) ( clock_gate_0 CLK ) + USE SIGNAL ;
    - clknet_leaf_0 ( clkbuf_clk_leaf_0 X ) ( r_a1 CLK ) ( r_a2 CLK ) ( spare_g00_dff0 CLK ) + USE SIGNAL ;
    - clknet_leaf_1 ( clkbuf_clk_leaf_1 X ) ( r_head CLK ) ( r_b1 CLK ) ( r_tail CLK ) ( r_far CLK ) + USE SIGNAL ;
    - clknet_gated ( clock_gate_0 GCLK ) ( clkbuf_clk_leaf_2 A ) + USE SIGNAL ;
    - clknet_leaf_2 ( clkbuf_clk_leaf_2 X ) ( spare_g00_dff1 CLK ) + USE SIGNAL ;
    - apb_pclk ( PIN apb_pclk ) ( r_apb CLK ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( r_head RESET_B ) ( r_a1 RESET_B ) ( r_b1 RESET_B ) ( r_a2 RESET_B ) ( r_tail RESET_B ) ( r_far RESET_B ) ( spare_g00_dff0 RESET_B ) + USE SIGNAL ;
    - apb_rst_n ( PIN apb_rst_n ) ( r_apb RESET_B ) ( spare_g00_dff1 RESET_B ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( r_head SCE ) ( r_a1 SCE ) ( r_b1 SCE ) ( r_a2 SCE ) ( r_tail SCE ) ( r_far SCE ) ( r_apb SCE ) ( spare_g00_dff1 SCE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( r_head SCD ) + USE SIGNAL ;
    - chain_0 ( r_head Q ) ( r_a1 SCD ) + USE SIGNAL ;
    - chain_1 ( r_a1 Q ) ( r_b1 SCD ) + USE SIGNAL ;
    - chain_2 ( r_b1 Q ) ( r_a2 SCD ) + USE SIGNAL ;
    - chain_3 ( r_a2 Q ) ( r_tail SCD ) + USE SIGNAL ;
    - scan_out[0] ( r_tail Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - spare_g00_lo ( spare_g00_tie LO ) ( spare_g00_inv0 A ) ( spare_g00_inv1 A ) ( spare_g00_buf0 A ) ( spare_g00_buf1 A ) ( spare_g00_dly0 A ) ( spare_g00_nand0 A ) ( spare_g00_nor0 A ) ( spare_g00_nor0 B ) ( spare_g00_aoi0 A1 ) ( spare_g00_aoi0 A2 ) ( spare_g00_aoi0 B1 ) ( spare_g00_xor0 A ) ( spare_g00_xor0 B ) ( spare_g00_mux0 A0 ) ( spare_g00_mux0 A1 ) ( spare_g00_mux0 S ) ( spare_g00_dff0 D ) ( spare_g00_dff1 D ) + USE SIGNAL ;
    - hdr_rx0_valid ( PIN hdr_rx0_valid ) ( spare_g00_nand0 B ) ( spare_g00_dff0 SCE ) + USE SIGNAL ;
    - spare_g00_inv1_y ( spare_g00_inv1 Y ) ( r_a1 D ) + USE SIGNAL ;
    - spare_g01_low ( spare_g01_tie LO ) ( spare_g01_inv0 A ) + USE SIGNAL ;
END NETS
END DESIGN
