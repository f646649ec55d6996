# mccall_cpd scan shift mode

# clk_fast and pclk at the tester's 100 MHz
# test_mode routes clk_fast around the top divider and every lane divider, so the clk_fast family
# has no divided clock in this mode.
create_clock -name clk_fast -period 10000 [get_ports clk_fast]
create_clock -name pclk -period 10000 [get_ports pclk]

# Propagate the tree once it exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Uncertainty
set_clock_uncertainty -setup 25 [get_clocks clk_fast]
set_clock_uncertainty -setup 200 [get_clocks pclk]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# test_mode high selects clk_fast in every bypass mux and opens every clock gate.
set_case_analysis 1 [get_ports test_mode]
# scan_en high puts every scan register on its chain.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has only a typical view, so it gets twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

source /opt/signoff/sdc.tcl

# Core data ports against the tester's clk_fast
set fast_scan_inputs [get_ports -filter {full_name != scan_in[32]} scan_in*]
set fast_scan_outputs [get_ports -filter {full_name != scan_out[32]} scan_out*]
set fast_inputs [concat $fast_scan_inputs [get_ports {west_* frame_sync east_tready}]]
set fast_outputs [concat $fast_scan_outputs [get_ports {east_tvalid east_tdata* east_tuser* east_tlast}]]
set shift_clock [at_mean_arrival clk_fast]
set_input_delay {*}$shift_clock -max 2000 $fast_inputs
set_input_delay {*}$shift_clock -min 0 $fast_inputs
set_output_delay {*}$shift_clock -max 2000 $fast_outputs
set_output_delay {*}$shift_clock -min 0 $fast_outputs

# APB ports on pclk
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set apb_clock [at_mean_arrival pclk]
set_input_delay {*}$apb_clock -max 4500 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 4500 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# APB scan chain on pclk
# Chain 32 holds the pclk registers, so its ports take the tester's pclk. Against clk_fast they would fall
# under the bound of the crossings below, which no 2,000 ps budget can meet.
set apb_scan_input [get_ports {scan_in[32]}]
set apb_scan_output [get_ports {scan_out[32]}]
set_input_delay {*}$apb_clock -max 2000 $apb_scan_input
set_input_delay {*}$apb_clock -min 0 $apb_scan_input
set_output_delay {*}$apb_clock -max 2000 $apb_scan_output
set_output_delay {*}$apb_clock -min 0 $apb_scan_output

# APB and core crossings
# The chains are stitched by clock family, so no shift path joins pclk and clk_fast. The functional
# crossings keep the bounds of the functional mode, two clk_fast periods into clk_fast and one into
# pclk, and have no hold check.
set_max_delay 1627.6 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_fast]
set_max_delay 813.8 -ignore_clock_latency -from [get_clocks clk_fast] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_fast]
set_false_path -hold -from [get_clocks clk_fast] -to [get_clocks pclk]

# Resets
# rst_n and apb_presetn assert asynchronously at u_rst_sync and u_apb_rst_sync. Bound their wires
# as in the functional mode, and drop the hold check of an input that has no clock.
set reset_inputs [get_ports {rst_n apb_presetn}]
set_max_delay 813.8 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
