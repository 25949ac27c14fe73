# Laoag-SIDX functional mode, in ps and fF

# core clock
set core_period 689.6
create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# APB clock
create_clock -name apb_clk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# Clocks stay ideal until the tree is built. The flow then sets clock_tree_built and sources this file again.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test pins
# Functional mode: scan_mode low selects pclk at the APB clock mux and keeps the reset synchronizers in the path.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode: scan_en low makes every scan flop take its functional input and leaves the clock gates to their enables.
# The layout flow sets scan_enable_free, so that repair also sees the scan enable and its fanout.
if {![info exists ::scan_enable_free] || !$::scan_enable_free} {
  set_case_analysis 0 [get_ports scan_en]
}

# derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# The SRAM macros have a typical view only, so they take 10% on their delays and on their setup and hold checks.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early -cell_check 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late -cell_check 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# drivers and loads
# The timing model for chip integration is written with port_drivers at 0, since a driver on clk
# would otherwise be counted into every arc of the model.
if {![info exists ::port_drivers] || $::port_drivers} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 2 [get_ports {lkp_ready* hdr_valid* hdr_desc*}]
set_load 4 [get_ports {apb_prdata* apb_pready apb_pslverr scan_out*}]

# port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set apb_edge [at_mean_arrival apb_clk]

# lookup stage, west edge
set_input_delay {*}$core_edge -max 250 [get_ports {lkp_valid* lkp_desc*}]
set_input_delay {*}$core_edge -min 0 [get_ports {lkp_valid* lkp_desc*}]
set_output_delay {*}$core_edge -max 250 [get_ports lkp_ready*]
set_output_delay {*}$core_edge -min 0 [get_ports lkp_ready*]

# header editor, east edge
set_input_delay {*}$core_edge -max 310 [get_ports hdr_ready*]
set_input_delay {*}$core_edge -min 0 [get_ports hdr_ready*]
set_output_delay {*}$core_edge -max 310 [get_ports {hdr_valid* hdr_desc*}]
set_output_delay {*}$core_edge -min 0 [get_ports {hdr_valid* hdr_desc*}]

# APB, north edge
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_edge -max 5000 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max 5000 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# scan, north edge
# Scan pins carry no data in this mode. They keep a core clock budget so that the first and last flop
# of every chain stay timed at the port.
set_input_delay {*}$core_edge -max 250 [get_ports scan_in*]
set_input_delay {*}$core_edge -min 0 [get_ports scan_in*]
set_output_delay {*}$core_edge -max 250 [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out*]
# A free scan_en is static in both modes, so the layout flow gives it the whole cycle.
if {[info exists ::scan_enable_free] && $::scan_enable_free} {
  set_input_delay {*}$core_edge -max 0 [get_ports scan_en]
  set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
}

# asynchronous resets
# rst_n and presetn are asynchronous and reach only reset synchronizers in this mode. Each is bounded
# to one core period, so that every synchronizer of one reset sees it within the same core cycle.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# crossings between core_clk and apb_clk
# The two clocks are asynchronous. Every crossing is a synchronized request or acknowledge, or data
# held stable while its request is high, so each direction is bounded rather than cut. One core period
# lets the held data settle before its synchronized control is seen. Hold across the crossing has no
# fixed phase to check against.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
