Runs
====

Each row is one run of the flow. Slack is setup at SS with the functional SDC, the worst clock
first; hold is the worst hold slack at that stage. A dash means the stage did not report the
figure. Records of the runs that decided something are beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - L1
     - cpd_lane
     - placement
     - -710 (clk_fast)
     - -179
     - -150 (clk_div4)
     - -
     - -
     - 6,644 (synthesis)
     - L1_first_synthesis
   * - L2
     - cpd_lane
     - placement
     - -282 (clk_fast)
     - -53.7
     - -150 (clk_div4)
     - -
     - -
     - 6,323 (synthesis)
     - L1_first_synthesis (RTL fixes)
   * - L3
     - cpd_lane
     - clock tree (failed in FF hold)
     - -279 (clk_fast)
     - -34.3
     - 3,046 endpoints at FF
     - -
     - -
     - -
     - L3_L4_clock_tree
   * - X1
     - cpd_lane
     - placement
     - -13 (clk_fast)
     - -0.013
     - -150 (clk_div4)
     - -
     - -
     - 7,348 (placed)
     - X1_adder_mapping
   * - L4
     - cpd_lane
     - global route (failed, overflow)
     - -123 (clk_fast, after the tree)
     - -0.14
     - +8.8 (FF, after 5,612 hold buffers)
     - 2,717
     - -
     - -
     - L3_L4_clock_tree, L5_L6_hold_and_route
   * - T1
     - mccall_cpd
     - placement
     - -263 (clk_div2)
     - -
     - -
     - -
     - -
     - 2,185 (synthesis, own cells)
     - T1_top_placement
   * - L5
     - cpd_lane
     - global route (detailed route stopped on a deprecated option)
     - -
     - -
     - hold buffers 173 (SS), 2,832 (FF)
     - 0
     - -
     - -
     - L5_L6_hold_and_route
   * - L6
     - cpd_lane
     - global route; detailed route stopped in its third pass
     - -43.2 (clk_fast)
     - -0.07
     - -13.7 (clk_div2, SS)
     - 0
     - 18,384, then 1,718 after two router passes
     - 7,348 (placed)
     - L5_L6_hold_and_route
   * - T2
     - mccall_cpd
     - placement
     - -353 (clk_div2)
     - -6.7
     - +58 (clk_fast)
     - -
     - -
     - 2,185 (synthesis, own cells)
     - T1_top_placement
   * - T3
     - mccall_cpd
     - placement
     - +44.0 (clk_fast)
     - 0
     - +58.7 (clk_fast)
     - -
     - -
     - 25,764 (cells and SRAMs)
     - T3_top_timing
   * - L7
     - cpd_lane
     - global route; detailed route running at the end of the session
     - -43.2 (clk_fast)
     - -0.07
     - -13.7 (clk_div2, SS)
     - 0
     - -
     - 7,348 (placed)
     - L5_L6_hold_and_route (L7 repeats L6)
   * - L8
     - cpd_lane
     - GDS (flow's own two-corner report before the change stage)
     - -28.2 (clk_fast, global route)
     - -0.04
     - +9.7 (FF, after the tree)
     - 0
     - 0 router violations
     - 7,991 (final)
     - L8_lane_to_gds
   * - S1
     - cpd_lane
     - sign-off of L8, whole
     - -22.9 (setup/func/SS)
     - -0.27
     - -78.8 (shift, SS)
     - -
     - drc, lvs, routing pass
     - 7,955
     - L8_lane_to_gds
   * - E1, E2
     - cpd_lane
     - change stage, stopped (E1 rerouted every net among the kept wires, E2 timed unannotated wires)
     - -
     - -
     - -
     - -
     - 900,698 in E1's first pass
     - -
     - L8_lane_to_gds
   * - E3, S2
     - cpd_lane
     - change stage, routed again, GDS; sign-off whole
     - -28.8 (setup/func/SS, 4 endpoints)
     - -0.06
     - -27.8 (func, SS); -22.3 (shift, SS)
     - 0
     - 0 router violations; drc, lvs, routing pass
     - 7,957
     - L8_lane_to_gds
   * - T4, T5
     - mccall_cpd
     - clock tree; global route (T5 overflowed)
     - -394 (clk_fast, T4 before balancing converged)
     - -5.4
     - -
     - 487,592 (T5)
     - -
     - -
     - T4_T7_top_clock_and_route
   * - T7
     - mccall_cpd
     - clock tree only, scratch folder (binary trunk)
     - -115.3 (clk_fast)
     - -0.12
     - +10.0
     - -
     - -
     - -
     - T4_T7_top_clock_and_route
   * - T6
     - mccall_cpd
     - GDS (against the lane views of E3)
     - -143.7 (clk_fast, global route, one path)
     - -0.14
     - +13.7 (FF, global route)
     - 0
     - 12 router violations (M4 spacing at abutting SRAMs)
     - 26,462 (cells and SRAMs, final)
     - T6_S3_top_to_gds
   * - S3
     - mccall_cpd
     - sign-off of T6, whole
     - -116.6 (setup/func/SS, 2 endpoints)
     - -0.14
     - -6.3 (func, FF); -90.4 (shift, SS)
     - -
     - 12 routing markers; lvs passes
     - -
     - T6_S3_top_to_gds
   * - E4
     - cpd_lane
     - change stage test on E3's routed lane, scratch folder (hold margin 25 ps, changed nets only)
     - -
     - -
     - -
     - -
     - 1,004,025 at the end of the first pass; stopped
     - -
     - E4_E5_routing_changed_nets
   * - E5
     - cpd_lane
     - the same, 19 changed cells, guides of the routed nets removed
     - -
     - -
     - -
     - -
     - 411,712 at 30% of the first pass; stopped
     - -
     - E4_E5_routing_changed_nets
   * - L9
     - cpd_lane
     - GDS (clock unit at the pin, 337.608 x 42.0 um); change stage taken from its first routed round
     - +7.2 (clk_fast, tree stage); -0.0 on extracted wires
     - 0
     - +10.6 (tree stage, SS); -0.0 (FF, extracted)
     - 0
     - 0 router violations
     - 7,851.8 (sign-off)
     - L9_lane_clock_latency
   * - S4
     - cpd_lane
     - sign-off of L9, whole, recorded
     - -0.5 (setup/func/SS, 1 endpoint)
     - -0.0005
     - -22.3 (func, FF, 31 endpoints)
     - -
     - drc, lvs and routing pass
     - 7,851.8
     - L9_lane_clock_latency
   * - T8
     - mccall_cpd
     - clock tree and global route, scratch folder, E3's lane views (trunk variants)
     - -352.7 (clk_fast, global route, frame_sync_q into the divider)
     - -0.35
     - +10.0 (FF, global route)
     - 0
     - -
     - -
     - T9_top_clock_and_floorplan
   * - T9
     - mccall_cpd
     - GDS against the lane views of L9 (port strip, SRAM gap, M7 grid, binary trunk)
     - -2.1 (clk_fast, global route)
     - -0.003
     - +8.7 (FF, global route)
     - 0
     - 0 router violations (first route)
     - -
     - T9_top_clock_and_floorplan
   * - S5
     - mccall_cpd
     - sign-off of T9, whole, recorded
     - +10.1 (setup, every mode and corner)
     - 0
     - -36.3 (FF, 5 endpoints from u_clocks/div2_start_q)
     - -
     - lvs and routing pass; 32 M4.W.3 markers
     - 3,894 (top's own cells)
     - T9_top_clock_and_floorplan
   * - T10
     - mccall_cpd
     - GDS against L9's lane views (SRAM clock buffers, trunk rule on M6 and M7, growth 1.60, corrected change stage)
     - +0.7 (clk_fast, change stage's final check)
     - 0
     - +3.6 (FF, change stage's final check)
     - 0
     - 0 router violations
     - -
     - T10_L11_T12_third_pass
   * - S6
     - mccall_cpd
     - sign-off of T10, whole, recorded
     - +0.65 (setup, every mode and corner)
     - 0
     - +1.9
     - -
     - drc, lvs and routing pass
     - 3,493 (top's own cells)
     - T10_L11_T12_third_pass
   * - L10
     - cpd_lane
     - GDS (port tap, leaf splits, chain-end buffers); handed off a timing session's copy
     - +13.0 (change stage, round 2)
     - 0
     - +0.9 (FF, change stage, round 2)
     - 0
     - 0 router violations
     - -
     - T10_L11_T12_third_pass
   * - S7
     - cpd_lane
     - sign-off of L10, whole, recorded
     - +3.7
     - 0
     - +0.85
     - -
     - 9,253 V1.M2.EN.2, 17 shapes missing from the GDS, 2,360 routing markers (the copy's lost patches)
     - 7,854
     - T10_L11_T12_third_pass
   * - T11
     - mccall_cpd
     - change stage, stopped in round 2 (period-start flag on the tree, L10's views)
     - -224.2 (round 1), -56.4 (round 2)
     - -
     - -34.3 (FF, round 1)
     - 0
     - 0 router violations (first route)
     - -
     - T10_L11_T12_third_pass
   * - L11
     - cpd_lane
     - change stage again on L10's route (output port registers to the tap, leaf split), GDS
     - +6.1 (change stage, round 2)
     - 0
     - +4.0 (FF, change stage, round 2)
     - 0
     - 0 router violations
     - 7,856.5 (sign-off)
     - T10_L11_T12_third_pass
   * - S8
     - cpd_lane
     - sign-off of L11, whole, recorded
     - +14.3
     - 0
     - +2.7
     - -
     - drc, lvs and routing pass
     - 7,856.5
     - T10_L11_T12_third_pass
   * - L12
     - cpd_lane
     - change stage on L10's route with the tap delay and grouped split; stopped in round 2
     - -173.3 (round 2, from u_clocks/rst_q)
     - -
     - -56.6 (FF, round 1)
     - 0
     - 0 router violations (round 1)
     - -
     - T10_L11_T12_third_pass
   * - T12
     - mccall_cpd
     - GDS against L11's views (period-start flag on the tap, grouped leaf split, 55 ps clock-pin limit)
     - -6.5 (change stage's final check, fails)
     - -
     - +4.2 (FF, change stage's final check)
     - 0
     - 0 router violations
     - -
     - T10_L11_T12_third_pass
   * - S9
     - mccall_cpd
     - sign-off of T12, whole, recorded
     - -6.5 (setup/func/SS, 3 endpoints)
     - -0.015
     - +4.2
     - -
     - drc, lvs and routing pass
     - 3,498.8 (top's own cells)
     - T10_L11_T12_third_pass
   * - L13 (first)
     - cpd_lane
     - GDS, synthesis to views by make (input port nets kept, leaves upsized, never split)
     - +9.7 (change stage's round 2)
     - -
     - +4.2 (FF, change stage's round 2)
     - 0
     - 0 router violations
     - 7,861.0 (sign-off)
     - L13_T13_fourth_pass
   * - S10
     - cpd_lane
     - sign-off of L13's first build, whole, recorded
     - +9.7 (setup/func/SS)
     - -
     - -6.2 (hold/func/FF, scan_in[1] into a first scan flop's SI)
     - -
     - drc, lvs and routing pass; clock slew 68.1 ps at TT on the port tap
     - 7,861.0
     - L13_T13_fourth_pass
   * - T13
     - mccall_cpd
     - global route on the first L13's views (flag off the tap); stopped in detailed route
     - +1.6 (clk_fast, global route)
     - 0.0
     - +13.6 (FF, global route)
     - -
     - -
     - -
     - L13_T13_fourth_pass
   * - L13
     - cpd_lane
     - GDS (final build: change stage rerun with the scan inputs' first flops delayed on their pins)
     - +7.7 (change stage's round 2)
     - -
     - +5.7 (FF, change stage's round 2)
     - 0
     - 0 router violations
     - 7,861.5 (sign-off)
     - L13_T13_fourth_pass
   * - S11
     - cpd_lane
     - sign-off of L13, whole, recorded
     - +7.7 (setup/func/SS)
     - -
     - -18.5 (hold/func/SS, scan_in[1] into a first scan flop's SI)
     - -
     - drc, lvs and routing pass; clock slew 67.95 ps at TT on the port tap
     - 7,861.5
     - L13_T13_fourth_pass
   * - L14
     - cpd_lane
     - GDS (tree stage on: port budgets counted on the session's wires, the port tap in two leaves, hold at SS in the change stage)
     - +6.3 (change stage's round 3)
     - -
     - +4.7 (FF, change stage's round 3)
     - 0
     - 0 router violations
     - 7,860.4 (sign-off)
     - L14_T15_fifth_pass
   * - S12
     - cpd_lane
     - sign-off of L14, whole, recorded
     - +6.3 (setup/func/SS)
     - -
     - +4.7 (hold/func/FF)
     - -
     - drc, lvs and routing pass; clock slew 59.45 ps at TT (pass); port skew 51.3 ps at SS on the tap's eastern leaf (miss)
     - 7,860.4
     - L14_T15_fifth_pass
   * - T14
     - mccall_cpd
     - change stage on L13's views; stopped in round 2
     - -89.9 (routed, ``frame_sync_q`` into ``hold_q[1]`` through six HB4 cells)
     - -
     - +5.8 (FF, round 2)
     - -
     - 0 router violations (detailed route)
     - -
     - L14_T15_fifth_pass
   * - T15
     - mccall_cpd
     - change stage's round 1 on L14's views; stopped for T16
     - -21.8 (routed, into ``u_lane7/cfg_wdata[0]``; -13.8 after the round's repair)
     - -
     - -20.0 (FF, routed, before repair)
     - -
     - -
     - -
     - L14_T15_fifth_pass
   * - L15
     - cpd_lane
     - GDS (change stage rerun with the port tap's leaves delayed to the mean)
     - +22.7 (change stage's round 2)
     - -
     - +4.2 (FF, change stage's round 2)
     - 0
     - 0 router violations
     - 7,860.3 (sign-off)
     - L14_T15_fifth_pass
   * - S13
     - cpd_lane
     - sign-off of L15 from its worktree, whole (figures not kept)
     - +22.7 (output_setup/func/SS)
     - -
     - +4.2 (hold/func/FF)
     - -
     - every check passes but the two stale pending rows; lock had nothing to compare there
     - 7,860.3
     - L14_T15_fifth_pass
   * - S14
     - cpd_lane
     - sign-off of L15, whole, recorded: SIGNOFF PASS
     - +22.7 (output_setup/func/SS)
     - -
     - +4.2 (hold/func/FF)
     - -
     - 27 checks pass
     - 7,860.3
     - L14_T15_fifth_pass
   * - T16
     - mccall_cpd
     - GDS on L15's views
     - +3.8 (change stage's round 2)
     - -
     - +4.6 (FF, change stage's round 2)
     - 0
     - 0 router violations
     - 3,509.7 (sign-off, outside the lanes)
     - L14_T15_fifth_pass
   * - S15
     - mccall_cpd
     - sign-off of T16, stopped before its DRC ended
     - pass but for a stale pending row
     - -
     - -
     - -
     - every finished group passes
     - -
     - L14_T15_fifth_pass
   * - S16
     - mccall_cpd
     - sign-off of T16, whole, recorded: SIGNOFF PASS
     - +3.8 (setup/func/SS)
     - -
     - +4.6 (hold/func/FF)
     - -
     - 30 checks pass
     - 3,509.7
     - L14_T15_fifth_pass
   * - T17
     - mccall_cpd
     - GDS on L15's views with the 150 ps input slew limit (trial, worktree)
     - +6.2 (change stage's round 3)
     - -
     - +4.8 (FF, change stage)
     - 0
     - 0 router violations
     - 3,557.9 (trial sign-off)
     - L16_T18_release
   * - L16
     - cpd_lane
     - GDS, release run from a clean clone (L15 again, the same views)
     - +22.7 (change stage's round 1)
     - -
     - +4.2 (FF, change stage)
     - 0
     - 0 router violations
     - 7,860.3 (sign-off)
     - L16_T18_release
   * - T18
     - mccall_cpd
     - GDS on L16's views with the slew limit, release run
     - +6.3 (change stage's round 3)
     - -
     - +4.8 (FF, change stage)
     - 0
     - 0 router violations
     - 3,557.9 (sign-off, outside the lanes)
     - L16_T18_release
   * - S17
     - cpd_lane
     - sign-off of L16, whole, --record: SIGNOFF PASS
     - +22.7 (setup/func/SS)
     - -
     - +4.2 (hold/func/FF)
     - -
     - 27 checks pass
     - 7,860.3
     - L16_T18_release
   * - S18
     - mccall_cpd
     - sign-off of T18, whole, --record: SIGNOFF PASS
     - +6.3 (setup/func/SS)
     - -
     - +4.8 (hold/func/FF)
     - -
     - 30 checks pass
     - 3,557.9
     - L16_T18_release
   * - T19
     - mccall_cpd
     - GDS on views timed with a 150 ps edge for setup (trial after the release, worktree)
     - +2.9 (sign-off slack check)
     - -
     - +5.2 (FF, sign-off slack check)
     - 0
     - DRC not run
     - -
     - L16_T18_release
   * - T20
     - mccall_cpd
     - GDS, release run of release 1.1 on L16's views (the same final netlist as T19)
     - +2.9 (setup/func/SS)
     - -
     - +5.2 (hold/func/FF)
     - 0
     - 0
     - 3,551.8
     - T20_T21_release11
   * - S19
     - cpd_lane
     - sign-off of L16 in the release 1.1 run, whole, --record: SIGNOFF PASS; --release: SIGNOFF PASS
     - +22.7 (setup/func/SS)
     - -
     - +4.2 (hold/func/FF)
     - -
     - 27 checks pass
     - 7,860.3
     - T20_T21_release11
   * - S20
     - mccall_cpd
     - sign-off of T20, whole, --record: SIGNOFF PASS; --release: SIGNOFF PASS (31 checks)
     - +2.9 (setup/func/SS)
     - -
     - +5.2 (hold/func/FF)
     - -
     - 30 checks pass
     - 3,551.8
     - T20_T21_release11
   * - T21
     - mccall_cpd
     - change stage, on views with the lane's own clock-to-output tables (trial); its final check fails
     - -0.8 (setup/func/SS, change stage)
     - -
     - +5.6 (FF, change stage)
     - 0
     - 13 slew violations
     - -
     - T20_T21_release11
   * - L17
     - cpd_lane
     - GDS and views (trial: output port buffers held at their pins)
     - +0.8 (setup/func/SS, change stage)
     - -
     - +6.3 (FF, change stage)
     - 0
     - 0 (router)
     - 7,907.3 (S21)
     - T20_T21_release11
   * - S21
     - cpd_lane
     - sign-off of L17 (trial, not of record): SIGNOFF FAIL on clocks (clock slew 98.5 ps at TT) and record
     - +0.8 (setup/func/SS)
     - -
     - +6.3 (hold/func/FF)
     - -
     - 26 checks pass, 2 fail
     - 7,907.3
     - T20_T21_release11
   * - L18
     - cpd_lane
     - GDS and views, on the RTL of 0792427 (realignment, core-reset and APB change), from synthesis
     - +26.5 (setup/func/SS, change stage)
     - -
     - +4.1 (FF, change stage)
     - 0
     - 0 (router)
     - 7,853.8 (S22)
     - L18_T23_realignment
   * - S22
     - cpd_lane
     - sign-off of L18, whole, --record: SIGNOFF FAIL on clocks (clock slew 74.9 ps at TT on one pin)
     - +26.5 (setup/func/SS)
     - -
     - +4.1 (hold/func/FF)
     - -
     - 26 checks pass, 1 fails
     - 7,853.8
     - L18_T23_realignment
   * - T22
     - mccall_cpd
     - tree stage on L18's views: hold session stopped (RSZ-0060), a tap-crossing delay in clk_div2's path
     - -
     - -
     - -564.5 (SS, tree stage)
     - -
     - -
     - -
     - L18_T23_realignment
   * - T23
     - mccall_cpd
     - change stage on L18's views (RTL of c44eca6): three rounds, each finding setup short at u_clocks/div2_start_q; not finished
     - -90.1 (setup/func/SS, change stage round 3, before repair)
     - -
     - -29.4 (FF, change stage round 2, before repair)
     - 0 (global route)
     - 0 (router)
     - -
     - L18_T23_realignment
   * - L19
     - cpd_lane
     - GDS and views: L18's change stage again, with a split of each clock leaf that BUFx24 leaves slow
     - +25.1 (setup/func/SS, change stage)
     - -
     - +5.0 (FF, change stage)
     - 0
     - 0 (router)
     - 7,855.7 (S24)
     - L19_T25_layout
   * - S23
     - cpd_lane
     - sign-off of L19, whole, --record; stopped after 28 checks: clocks failed only on the stale pending row of L18's slew
     - -
     - -
     - -
     - -
     - 23 checks pass, 1 fails
     - -
     - L19_T25_layout
   * - T24
     - mccall_cpd
     - trial on L18's views (tree registers behind the divider tap delayed on their own pins), five threads; stopped in the change stage's first route
     - +0.62 (setup/clk_fast/SS, global route)
     - 0
     - +10.0 (FF, global route)
     - 0
     - 0 (router)
     - -
     - L19_T25_layout
   * - S24
     - cpd_lane
     - sign-off of L19, whole, --record: SIGNOFF PASS
     - +25.1 (setup/func/SS)
     - -
     - +5.0 (hold/func/FF)
     - -
     - 27 checks pass
     - 7,855.7
     - L19_T25_layout
   * - T25
     - mccall_cpd
     - GDS on L19's views, from synthesis; change stage clean in round 3
     - +9.4 (setup/func/SS, change stage)
     - -
     - +4.2 (FF, change stage)
     - 0 (global route)
     - 0 (router)
     - 3,556.1 (S26)
     - L19_T25_layout
   * - S25
     - mccall_cpd
     - sign-off of T25, whole, --record: SIGNOFF FAIL on faults only (the fault patch no longer applied to the east buffer)
     - +9.4 (setup/func/SS)
     - -
     - +4.2 (hold/func/FF)
     - -
     - 29 checks pass, 1 fails
     - 3,556.1
     - L19_T25_layout
   * - S26
     - mccall_cpd
     - sign-off of T25 with the fault patch written again, whole, --record: SIGNOFF PASS
     - +9.4 (setup/func/SS)
     - -
     - +4.2 (hold/func/FF)
     - -
     - 30 checks pass
     - 3,556.1
     - L19_T25_layout
   * - T26
     - mccall_cpd
     - GDS from T25's routed database; change stage with the SRAMs' clock pins moved to nearer leaves, clean in round 3
     - +10.3 (setup/func/SS, change stage)
     - -
     - +5.1 (FF, change stage)
     - -
     - 0 (router)
     - 3,558.7 (S27)
     - T26_sram_clock_leaves
   * - S27
     - mccall_cpd
     - sign-off of T26, whole, --record: SIGNOFF PASS
     - +10.3 (setup/func/SS)
     - -
     - +5.1 (hold/func/FF)
     - -
     - 30 checks pass
     - 3,558.7
     - T26_sram_clock_leaves
