VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad_routing ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 60000 ) ;
ROW ROW_0 unithd 5520 10880 N DO 400 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 5520 13600 FS DO 400 BY 1 STEP 460 0 ;
COMPONENTS 6 ;
    - root sky130_fd_sc_hd__clkbuf_4 + PLACED ( 10120 10880 ) N ;
    - leaf sky130_fd_sc_hd__clkbuf_4 + PLACED ( 150240 10880 ) N ;
    - flop sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 160080 13600 ) FS ;
    - select sky130_fd_sc_hd__mux4_1 + PLACED ( 60260 10880 ) N ;
    - after sky130_fd_sc_hd__inv_1 + PLACED ( 69920 10880 ) N ;
    - load sky130_fd_sc_hd__inv_1 + PLACED ( 100280 13600 ) FS ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 0 ) ( 70 1000 )
        + PLACED ( 10580 0 ) N ;
END PINS
SPECIALNETS 0 ;
END SPECIALNETS
NETS 5 ;
    - clk ( PIN clk ) ( root A ) + USE CLOCK
      + ROUTED met2 ( 10580 500 ) ( * 2000 ) ;
    - clk_trunk ( root X ) ( leaf A ) + USE CLOCK
      + ROUTED met1 ( 12500 12000 ) ( 150500 * ) ;
    - clk_leaf ( leaf X ) ( flop CLK ) + USE CLOCK
      + ROUTED met1 ( 152500 12000 ) ( 160500 * ) ;
    - select_out ( select X ) ( after A ) + USE SIGNAL
      + ROUTED met1 ( 68500 12000 ) ( 69700 * ) ;
    - long ( after Y ) ( load A ) + USE SIGNAL
      + ROUTED met4 ( 37260 12000 ) ( * 40000 )
      NEW met4 ( 37260 40000 ) ( 100500 * ) ;
END NETS
END DESIGN
