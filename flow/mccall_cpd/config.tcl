# mccall_cpd settings

set design mccall_cpd

# Synthesis
set synth_vts {RVT LVT}
set synth_period_ps 814
set synth_keep_units {top_clocks sync_fanout apb_regs cfg_regs sram_bank stream_out}
set synth_blackboxes {cpd_lane}
set synth_macros {fakeram_256x128}
set synth_args {}
set synth_dff_liberty_args [list -liberty [lindex [kit_libs RVT SS] end]]
set synth_abc_driver BUFx2_ASAP7_75t_R
set synth_abc_load_ff 3.898
set synth_tie_high {TIEHIx1_ASAP7_75t_R H}
set synth_tie_low {TIELOx1_ASAP7_75t_R L}
set synth_buffer {BUFx2_ASAP7_75t_R A Y}

# The reset synchronizers need the one flop with an asynchronous reset, which has no scan twin
set synth_dont_use {
    DFFHQx4_* DFFLQx4_* DHLx* DLLx* SDF* ICG*
    *x1p*_ASAP7* *xp*_ASAP7*
}

# Flow-wide
# Twelve threads: the top is built on the lane's views, so the levels run one after the other,
# and three of the machine's 15 cores stay free beside it
set flow_threads 12
set flow_vts {RVT LVT SLVT}
set sram fakeram_256x128
set lane_build build/cpd_lane
if {[info exists ::env(BUILD_DIR)]} {
    set lane_build [file dirname $::env(BUILD_DIR)]/cpd_lane
}
set lane_views $lane_build/views
set flow_macros [dict create \
    $sram [dict create lef [kit_macro_lef $sram] SS [kit_macro_lib $sram] TT [kit_macro_lib $sram] FF [kit_macro_lib $sram]] \
    cpd_lane [dict create lef $lane_views/cpd_lane.lef SS $lane_views/cpd_lane_SS.lib \
        TT $lane_views/cpd_lane_TT.lib FF $lane_views/cpd_lane_FF.lib gds $lane_build/8_final.gds]]

# Floorplan
set floorplan_kept_cells {*/u_root */u_mux */u_select_inv */u_icg}
set floorplan_utilization 0.52
# The top's cells grew from 2,702 um2 (synthesized, with a buffer per port) to 4,351 um2 in the final
# database of run T9, mostly by hold repair and the clock trees, which left 54.2% against 52%
set floorplan_growth 1.60
# Steps common to the rows (0.27 um) and the M4 tracks (0.048 um), and to the site and M3 and M5 tracks
set floorplan_margin 2.16
set floorplan_height_step 2.16
set floorplan_grid 0.432
set floorplan_trunk_width 10
set floorplan_west_strip_fill 0.6
set floorplan_west_strip_limit 12
set floorplan_sram_gap 2.16
set floorplan_channel_width 12
set floorplan_east_strip 12
set floorplan_lane_count 8
set floorplan_east_pin_span 40
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Power grid
set pdn_tap_cell TAPCELL_ASAP7_75t_R
set pdn_tap_distance 25
set pdn_macro_halo 2

# Placement
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chain_count 4
set scan_chain_first 32
set scan_not_last {*_sync/stage1*}

# Keep the reset synchronizers off the chains: their flop has an asynchronous reset and no scan twin
set scan_excluded {u_clocks/u_rst_sync/* u_clocks/u_apb_rst_sync/*}
set scan_band_height 2.7
set scan_families {clk_fast fast clk_div* divided pclk* apb}
set place_dont_use [concat $synth_dont_use {*_ASAP7_75t_SL}]
set place_port_buffer BUFx4_ASAP7_75t_R
set place_static_inputs {test_mode scan_en}

# The scan enable stays free of case analysis in the flow, so that repair buffers its net and hold
# repair times the shift paths
set flow_free_inputs {scan_en}
set place_density 0.50
set place_padding 0

# Hold buffers at the lanes' pins can find the nearest free site beyond the default 27 um in the
# channels between lanes (run T4: one of 1,819 hold buffers failed to legalize)
set place_max_displacement {1500 300}
set place_global_args {-overflow 0.2}
set place_slew_margin 20
set place_cap_margin 20
set check_macro_orientations [dict create cpd_lane R0 $sram {MY R0}]

# Clock unit beside the clk_fast pin
# The registers of the divider's next-state logic (frame-sync capture, phase, hold and the first
# two reset-chain stages) join the divider flop on its tap. On the tree,
# frame_sync_q launched into the divider flop after the whole clk_fast tree and the trunk's delay,
# and missed setup by 27.8 ps at the tree stage of run T9; alone on the tap, it took 560 ps of hold
# buffers for the phase registers, which share its logic cone, and missed by 9.0 ps.
# The period-start flag stands on the tree. From the tap, its one output net to the cfg and reset
# registers took the tap-to-tree hold delay, which left -6.5 ps of setup into u_cfg/bus_wdata_q
# (sign-off run S9 of run T12). On the tree, its own data pin takes that delay instead
# (hold_tap_crossing_pins): run T11 had left it to the generic hold repair, which put eleven HB4
# cells into the input cone that the flag shares with the phase registers and cost them 224.2 ps
# of setup on the routed wires.
set clock_control_registers {
    u_clocks/frame_sync_q* u_clocks/phase_q* u_clocks/hold_q*
    u_clocks/reset_chain?0?$* u_clocks/reset_chain?1?$*
}
# The tree registers behind u_clocks/frame_sync_q take their hold delay on their own pins too. Left
# to the generic repair, they got six HB4 cells and a buffer on the frame_sync_q branch that the
# tap's hold registers share, and the routed wires of run T14 read -89.9 ps of setup at SS from
# frame_sync_q into u_clocks/hold_q[1] (the change stage could not remove them).
set hold_tap_crossing_pins {
    u_clocks/div2_start_q*/D u_clocks/aligned_q*/D u_clocks/phase_error_q*/D u_fanout/frame_sync_q*/SI
}
# Their delay goes up each path to the first gate input whose fan-out reaches none of the tap's
# registers (flow/scripts/tap_crossings.tcl)
set hold_tap_crossing_tap_registers [concat $clock_control_registers {u_clocks/div2_q* u_clocks/div4_q*}]
# The other tree registers that the tap's registers feed take their delay so too: the phase
# comparison (phase_seen_q), the frame-sync hold window (since_hold_q, hold_recent_q) and the
# reset chain's third stage. Left to the generic repair in run T23, phase_seen_q[0] got six hold
# cells on u_clocks/phase_q[0]'s own output, ahead of the one gate through which phase_q[0] feeds
# it, the divider flop, the phase and hold registers and the period-start flag. The flag's path
# then carried them and its own tap-crossing delay, and the change stage read -182.0, -58.9 and
# -90.1 ps of setup at SS into u_clocks/div2_start_q/D in its three rounds.
lappend hold_tap_crossing_pins {*}{
    u_clocks/since_hold_q*/D u_clocks/hold_recent_q*/D
    u_clocks/phase_seen_q*/D u_clocks/reset_chain?2?$*/D
}
set hold_tap_crossing_cell HB4xp67_ASAP7_75t_R
set clock_unit_cells [concat {u_clocks/div2_q* u_clocks/u_div2_mux/* u_clocks/u_div2_root/*} $clock_control_registers]
set clock_unit_nets {u_clocks/div2_q}
set clock_unit_offset 3.0
set clock_unit_masters {
    SDFH* SDFHx4_ASAP7_75t_L INV* INVx3_ASAP7_75t_L AO22* AO22x2_ASAP7_75t_L BUF* BUFx16f_ASAP7_75t_L
}
set pdn_m5_width 0.12
set pdn_m5_spacing 0.072
set pdn_m5_pitch 5.4
set pdn_m5_offset 0.3
set pdn_m6_width 0.288
set pdn_m6_spacing 0.096
set pdn_m6_pitch 5.4
set pdn_m6_offset 0.513
set pdn_m7_width 0.544
set pdn_m7_spacing 0.128
set pdn_m7_pitch 5.4
set pdn_sram_m5_pitch 2.7
set pdn_v6_cut_pitch {0.34 0.08}

# Clock tree
set cts_dont_use $place_dont_use
set cts_wire_layer M5
set cts_root_port clk_fast
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_cluster_size 20
set cts_cluster_diameter 30

# Keep as many levels behind each clock gate as on the free branches, which the builder balances only coarsely
set cts_extra_args {-balance_levels}
set cts_divider_pins [concat {u_clocks/div2_q*/CLK u_clocks/u_div2_mux/u_mux/B1} \
    [lmap pattern $clock_control_registers {string cat $pattern /CLK}]]

# An early divided clock is delayed at the divider tap, which delays it alike in both modes and
# takes the divider flop closer to the registers that feed it (u_clocks/frame_sync_q missed setup
# by 352.7 ps at global route of run T8 with the divider at the port)
set cts_divider_clock_pins {clk_div2 divider_tap/A}
set cts_late_macro_pins {u_bank*/u_sram_*/u_macro/clk clk_div2}
set cts_macro_buffer BUFx8_ASAP7_75t_L
set cts_divided_lead 50
set cts_entry_buffer BUFx16f_ASAP7_75t_L
set cts_divider_tap_buffer BUFx12_ASAP7_75t_L
set cts_divided_roots {u_clocks/u_div2_root/u_root}

# Stand-in for the divider flop's clock-to-output and its output inverter, as in the lane
set cts_bypass_delay_cells {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set cts_balance_tolerance 15
set cts_balance_rounds 30

# The lanes' clock pins join the clk_fast root, and the top's tree is delayed to the lanes' register
# latency behind their pin, which the lane's slow view session records
set cts_macro_clock_pins [dict create u_lane*/clk_fast $lane_views/cpd_lane_SS_latency.txt]
set cts_trunk_buffer BUFx16f_ASAP7_75t_L
set cts_trunk_leaf_pins 2
# Double width on M6 and M7 only: on M4, an even multiple of the minimum width breaks the deck's
# M4.W.3 (32 markers in sign-off run S5 along the trunk)
set cts_trunk_ndr_width {M6 *2 M7 *2}
set cts_trunk_ndr_spacing *2
set cts_delay_buffer BUFx2_ASAP7_75t_R
set cts_delay_step 20
set cts_setup_margin 0
set cts_hold_margin 10

# Free the kit's hold delay cells for hold repair, which the narrow-cell rule bars, because the west inputs'
# minimum delay otherwise takes a score of buffers per pin and crowds the west edge
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# The resizer counts the lanes and SRAMs into utilization, which puts the top at about 83% before repair
set cts_max_utilization 95
set cts_repair_passes 10
set cts_slvt_cap 25

# Routing
set route_dont_use $place_dont_use
set route_signal_layers M2-M7
set route_clock_layers M4-M7
set groute_adjustment 0.25
set route_iterations 64

# Final
set final_fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}

# The kit ships the SRAM without a layout
set final_allow_empty {fakeram.*}

# Views
set views_sdc_vars {}
