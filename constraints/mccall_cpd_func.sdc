# mccall_cpd functional mode

# clk_fast
create_clock -name clk_fast -period 813.8 [get_ports clk_fast]

# Top divided clock
# It is created on the root buffer after the bypass mux, not on the divider flop, because the tree
# builder fails on a clock that starts at a register output.
create_generated_clock -name clk_div2 -source [get_ports clk_fast] -master_clock clk_fast \
    -divide_by 2 -add [get_pins u_clocks/u_div2_root/u_root/Y]

# pclk
create_clock -name pclk -period 10000 [get_ports pclk]

# Propagate the tree once it exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Uncertainty
set_clock_uncertainty -setup 25 [get_clocks clk_fast]
set_clock_uncertainty -setup 40 [get_clocks clk_div2]
set_clock_uncertainty -setup 200 [get_clocks pclk]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# test_mode low selects the dividers in every bypass mux and leaves the clock gates to their enables.
set_case_analysis 0 [get_ports test_mode]
# scan_en low keeps the inserted scan muxes on their functional inputs. The shift mode times the chains.
set_case_analysis 0 [get_ports scan_en]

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
set fast_clock [at_mean_arrival clk_fast]
set div2_clock [at_mean_arrival clk_div2]
set apb_clock [at_mean_arrival pclk]

# West interface, one bus for each lane
# The front end launches on its own clk_div4, which frame sync keeps in phase with the lanes'.
# The window is counted from clk_fast because the top has no clk_div4.
set west_inputs [get_ports west_*]
set_input_delay {*}$fast_clock -max 1300 $west_inputs
set_input_delay {*}$fast_clock -min 0 $west_inputs

# West capture on clk_div4 inside the lanes
# The lane's timing model refers west_rx to its clk_fast pin, but west_rx samples only at the
# clk_fast edge that starts divider phase 0, four edges after the launch. Move the setup capture to
# the fourth clk_fast edge and hold back to the launch edge. The count is start-referenced, so that
# it stays right when a flat run captures on the lanes' own clk_div4. The lane assertions
# phase_matches_dividers and divided_clocks_follow_phase and the top assertion lane_phase_matches
# check the phase that this relies on.
set_multicycle_path 4 -setup -start -from $west_inputs
set_multicycle_path 3 -hold -start -from $west_inputs

# Lane words and symbol done into sram_bank on clk_div2
# The lane's timing model refers its clk_div2 outputs to its clk_fast pin. They change only at the
# clk_fast edge that starts a clk_div2 period, which is also a top clk_div2 edge, so move the launch
# back by one clk_fast cycle to give the full clk_div2 period. The top assertion
# lane_outputs_on_div2 checks the edge, and lane_phase_matches the phase. The paths are named from
# the lanes' clock pins, which only the timing model has, so that a flat run never picks them up.
set lane_clock_pins [get_pins u_lane*/clk_fast]
set lane_div2_outputs [get_pins {u_lane*/lane_wr_* u_lane*/lane_symbol_*}]
set_multicycle_path 2 -setup -start -from $lane_clock_pins -through $lane_div2_outputs \
    -to [get_clocks clk_div2]
set_multicycle_path 1 -hold -start -from $lane_clock_pins -through $lane_div2_outputs \
    -to [get_clocks clk_div2]

# Frame sync on clk_fast
set_input_delay {*}$fast_clock -max 330 [get_ports frame_sync]
set_input_delay {*}$fast_clock -min 0 [get_ports frame_sync]

# East AXI4-Stream on clk_div2
set east_inputs [get_ports east_tready]
set east_outputs [get_ports {east_tvalid east_tdata* east_tuser* east_tlast}]
set_input_delay {*}$div2_clock -max 810 $east_inputs
set_input_delay {*}$div2_clock -min 0 $east_inputs
set_output_delay {*}$div2_clock -max 810 $east_outputs
set_output_delay {*}$div2_clock -min 0 $east_outputs

# North APB3 on pclk
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max 4500 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 4500 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# APB and core crossings
# pclk is asynchronous to the clk_fast family. Every path between them ends in u_req_sync,
# u_ack_sync or u_core_reset_sync, or carries data that the request or acknowledge qualifies, so
# drop the hold check, which has no meaning between them.
# Bound paths into clk_fast to two clk_fast periods. The address and data leave on the pclk edge
# that raises the request, and cfg_regs decodes them two edges after the request has passed both
# synchronizer stages, which leaves them a full period beyond the bound.
# Bound paths into pclk to one clk_fast period. The answer is loaded no later than the
# acknowledge, which takes two pclk edges to pass u_ack_sync.
set_max_delay 1627.6 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_fast]
set_max_delay 813.8 -ignore_clock_latency -from [get_clocks clk_fast] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_fast]
set_false_path -hold -from [get_clocks clk_fast] -to [get_clocks pclk]

# Resets
# rst_n and apb_presetn assert asynchronously at u_rst_sync and u_apb_rst_sync and are released
# through two stages. Bound their wires to one clk_fast period, and drop the hold check of an input
# that has no clock.
set reset_inputs [get_ports {rst_n apb_presetn}]
set_max_delay 813.8 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Scan ports
# No functional data crosses them, so they get no external delay. Chain 32 holds the pclk registers and
# takes pclk. The other top chains and the lanes' chains run on the clk_fast family.
set fast_scan_inputs [get_ports -filter {full_name != scan_in[32]} scan_in*]
set fast_scan_outputs [get_ports -filter {full_name != scan_out[32]} scan_out*]
set_input_delay {*}$fast_clock 0 $fast_scan_inputs
set_output_delay {*}$fast_clock 0 $fast_scan_outputs
set_input_delay {*}$apb_clock 0 [get_ports {scan_in[32]}]
set_output_delay {*}$apb_clock 0 [get_ports {scan_out[32]}]

# Scan chains
# The synthesized netlist has no scan flops yet, so the cut of their SI pins waits for the scan swap.
set scan_data_pins [get_pins -quiet -hierarchical */SI]

# scan_en holds every scan mux on D in this mode, and the lanes' own, so nothing that leaves a scan_in port
# or reaches an SI pin or a scan_out port is captured. Cut their setup, which the wires to the south edge
# and a hop into the divider flop, clocked at the port ahead of the tree, cannot meet, and keep their hold,
# so that repair still spaces the chain hops. The shift mode times both sides.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]
if {[llength $scan_data_pins] > 0} {
    set_false_path -setup -to $scan_data_pins
}
