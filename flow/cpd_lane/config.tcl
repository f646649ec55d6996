# cpd_lane settings

set design cpd_lane

# Synthesis
set synth_vts {RVT LVT}
set synth_period_ps 814
set synth_keep_units {
    lane_clocks west_rx serializer pilot_strip ifft tap_power median9
    tap_threshold cancel_buffer canceller accumulator lane_tx lane_cfg
}
set synth_blackboxes {}
set synth_macros {}
set synth_args {}
set synth_dff_liberty_args [list -liberty [lindex [kit_libs RVT SS] end]]
set synth_abc_driver BUFx2_ASAP7_75t_R
set synth_abc_load_ff 3.898
set synth_tie_high {TIEHIx1_ASAP7_75t_R H}
set synth_tie_low {TIELOx1_ASAP7_75t_R L}
set synth_buffer {BUFx2_ASAP7_75t_R A Y}

# Flops without a scan twin, latches, clock gates and the narrow cells stay out of mapping
set synth_dont_use {
    DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF* ICG*
    *x1p*_ASAP7* *xp*_ASAP7*
}

# Flow-wide
# Ten threads: the top is built on the lane's views, so the levels run one after the other, and
# five of the machine's 15 cores stay free for sign-off and simulation beside either
set flow_threads 10
set flow_vts {RVT LVT SLVT}
set flow_macros {}

# Floorplan
set floorplan_kept_cells {*/u_root */u_mux */u_select_inv */u_icg}
set floorplan_die_height 42.0
set floorplan_utilization 0.58
# The utilization target counts the placed cells. Placement, the tree and repair added 9% to the
# frozen RTL's cells (run S2: 61.1% of the core at a growth of 1.04)
set floorplan_growth 1.09
set floorplan_margin 0.54
set floorplan_width_step 0.432
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Power grid
set pdn_tap_cell TAPCELL_ASAP7_75t_R
set pdn_tap_distance 25
set pdn_macro_halo 2
set pdn_m5_width 0.12
set pdn_m5_spacing 0.072
set pdn_m5_pitch 5.4
set pdn_m5_offset 0.3
set pdn_m6_width 0.288
set pdn_m6_spacing 0.096
set pdn_m6_pitch 5.4
set pdn_m6_offset 0.513

# Placement
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chain_count 4
set scan_chain_first 0
set scan_not_last {}
set scan_band_height 2.7
set scan_families {clk_fast fast clk_div* divided}
set place_dont_use [concat $synth_dont_use {*_ASAP7_75t_SL}]
set place_port_buffer BUFx4_ASAP7_75t_R
set place_static_inputs {test_mode scan_en}
# Keep every input port's net, pin to port buffer, out of repair (hold cells there cost 604.4 ps
# at SS in flat timing behind the top's bus buffers, run L11)
set place_keep_input_port_nets 1

# The scan enable stays free of case analysis in the flow: repair buffers its net (about 11,800 scan
# flops, which one port buffer drove at 57 ns of slew) and hold repair times the shift paths
set flow_free_inputs {scan_en}
set place_density 0.62
set place_padding 0
set place_global_args {-routability_driven -timing_driven}
set place_slew_margin 20
set place_cap_margin 20
set check_macro_orientations {}

# Clock unit beside the clk_fast pin
set clock_unit_cells {
    u_clocks/div2_q* u_clocks/div4_q* u_clocks/u_div2_mux/* u_clocks/u_div4_mux/*
    u_clocks/u_div2_root/* u_clocks/u_div4_root/*
}
set clock_unit_nets {u_clocks/div2_q u_clocks/div4_q}
set clock_unit_offset 3.0
set clock_unit_masters {
    SDFH* SDFHx4_ASAP7_75t_L INV* INVx3_ASAP7_75t_L AO22* AO22x2_ASAP7_75t_L BUF* BUFx16f_ASAP7_75t_L
}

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
set cts_divider_pins {u_clocks/div2_q*/CLK u_clocks/div4_q*/CLK u_clocks/u_div2_mux/u_mux/B1 u_clocks/u_div4_mux/u_mux/B1}
# Early divided clocks are delayed at their root, which delays them alike in both modes
set cts_divider_clock_pins {clk_div2 u_clocks/u_div2_root/u_root/A clk_div4 u_clocks/u_div4_root/u_root/A}
set cts_divided_lead 50
set cts_entry_buffer BUFx16f_ASAP7_75t_L
set cts_divider_tap_buffer BUFx12_ASAP7_75t_L
set cts_divided_roots {u_clocks/u_div2_root/u_root u_clocks/u_div4_root/u_root}

# Stand-in for the divider flop's clock-to-output and its output inverter (SDFHx4 and INVx3, LVT).
# Run L9 matched the divided registers' latency in both modes to within 13 ps at SS and 4 ps at FF
# with three RVT buffers, which these trim by about 10 ps at SS.
set cts_bypass_delay_cells {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set cts_balance_tolerance 15
set cts_balance_rounds 12
set cts_delay_buffer BUFx2_ASAP7_75t_R
set cts_delay_step 20
set cts_setup_margin 0
set cts_hold_margin 10

# The cfg port registers take a tap of their own, delayed to the mean register (sign-off run S4 had
# them 67.3 ps after it, against 40.7 ps). The source estimate adds 0.3 ps a micron of wire and
# 30 ps for the tap buffer and its load to each tree net's arrival.
set cts_port_tap_buffer BUFx12_ASAP7_75t_L
set cts_port_tap_wire_delay 0.3
set cts_port_tap_delay 30
set cts_port_tap_tolerance 10

# Clock sinks more than 40 um from their leaf buffer get a buffer of their own (S4: 75 um, 105.3 ps
# of slew at TT against 60)
set cts_leaf_max_distance 40
set cts_leaf_split_buffer BUFx8_ASAP7_75t_L

# Free the kit's hold delay cells for hold repair, which the narrow-cell rule bars, because the west inputs'
# minimum delay otherwise takes a score of buffers per pin and crowds the west edge
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set cts_max_utilization 75
set cts_repair_passes 10

# The specification allows 28% SLVT, and the flow keeps 3 points of that in hand
set cts_slvt_cap 25

# Routing
set route_dont_use $place_dont_use
set route_signal_layers M2-M6
set route_clock_layers M4-M6
set groute_adjustment 0.25

# Global route of run L6 used M2 to 46%, M3 and M4 to 24% and M5 and M6 to 2%, and detailed routing
# then left 18,384 violations after its first pass: take capacity off M2 and M3 to lift wires to M4-M6
set groute_layer_adjustments {M2 0.5 M3 0.35 M4 0.2 M5 0.15 M6 0.15}
set route_iterations 64

# Final
set final_fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}
set final_allow_empty {}

# Views
set views_sdc_vars {cpd_lane_views 1}
