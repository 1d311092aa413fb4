# clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name apb_pclk -period 40.0 [get_ports apb_pclk]
set_clock_uncertainty -setup 0.38 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view (TT, 1.8 V, 25 C), and this file serves every corner. Their arcs and setup
# checks take the ss_100C_1v60 factor when late, and their arcs the ff_n40C_1v95 factor when early, both derived
# from the kit's views with the 5% above folded in (make sram-margin). Their hold checks are negative, so the fast
# factor would move them toward zero; that margin is held as hold uncertainty at their clock pins instead. The pins
# are given the clocks' setup uncertainty as well, so that their setup checks take 0.38 ns whether a timer reads
# the pins' value or the clocks'.
set_timing_derate -early 0.58 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 2.20 -cell_delay -cell_check [get_lib_cells */sky130_sram_*]
set_clock_uncertainty -setup 0.38 [get_pins {*.u_macro/clk0 *.u_macro/clk1}]
set_clock_uncertainty -hold 0.074 [get_pins {*.u_macro/clk0 *.u_macro/clk1}]

# shift mode: every register shifts, and test_mode hands the raw reset pins to the registers
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# the tester holds both resets inactive while it shifts, so no register is cleared in the chains
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports apb_presetn]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.010 [all_inputs]

# the SRAMs' address and mask pins carry a 0.04 ns limit that no cell meets; they are held to this one
set_max_transition 1.0 [current_design]

source /opt/signoff/sdc.tcl

# core clock ports and scan chains 0 to 6
set core [at_mean_arrival clk]
set core_inputs [get_ports {rst_n scan_en test_mode hdr_*_valid hdr_*_data[*] cmd_valid cmd_data[*] res_ready evt_ready
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {hdr_*_ready cmd_ready res_valid res_data[*] evt_valid evt_data[*]
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 10.0 $core_inputs
set_input_delay {*}$core -min 0.1 $core_inputs
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# APB ports and scan chain 7
set bus [at_mean_arrival apb_pclk]
set bus_inputs [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[7]}]
set bus_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[7]}]
set_input_delay {*}$bus -max 10.0 $bus_inputs
set_input_delay {*}$bus -min 0.1 $bus_inputs
set_output_delay {*}$bus -max 10.0 $bus_outputs
set_output_delay {*}$bus -min 0.0 $bus_outputs

# no chain crosses between clk and apb_pclk, and the functional crossings keep the bound of the func mode: request
# and acknowledge pass two-register synchronizers, and the levels that they qualify are held while the request is up
set_max_delay 12.55 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
set_max_delay 12.55 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
