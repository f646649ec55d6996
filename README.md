# MCCALL-CPD

MCCALL-CPD is the calibration pilot decoder of a 64-antenna radio-unit SoC. Eight hardened lane
partitions (`cpd_lane`) turn the pilot subcarriers of eight antennas each into coarse channel
estimates for 16 radio units, and the top (`mccall_cpd`) stores them in 16 SRAMs and streams
them to the calibration solver on AXI4-Stream. It is implemented in ASAP7 at 1228.8 MHz with
the project's own Yosys and OpenROAD Tcl flow, driven by make.

![Routed top, run T26](doc/images/mccall_cpd.png)

The picture is the routed top of run T26 (the current commit) from its GDS: the eight lanes
stacked in the west column behind the port-buffer strip, the SRAM pairs and their channels east
of them, under the M7 grid. Below it is the routed lane of run L19 (M4 to M6). Both are drawn by
`scripts/layout_picture.py`.

![Routed lane, run L19](doc/images/cpd_lane.png)

**Status: not signed off.** The requirements count the design as signed off only when one
`make signoff` run gives SIGNOFF PASS at every level and the project's own checks pass. On the
current commit the sign-off command says SIGNOFF PASS at both levels: lane run L19 (sign-off
S24, record `runs/L19_T25_layout.rst`) and top run T26 (sign-off S27, record
`runs/T26_sram_clock_leaves.rst`). Flat timing, the crossing arrivals, the floorplan, scan and
SLVT checks pass on them. The own clock checks miss at both levels, and the levels were signed
off run by run in one working tree, not by one `make signoff` from a clean clone. Release 1.1 is commit `6c93c8a` and release 1.0 `d08f168`; the own
clock checks missed on both.

The current commit holds the realignment, core-reset and APB change (`doc/design_review.rst`,
Realignment and reset cases). Lane run L19 is L18's layout with its change stage run again, which
now splits a clock leaf that the largest buffer leaves slow; top run T25 was built from synthesis
on L19's views, with every tree register behind the divider tap's registers taking its hold delay
on its own pin. Top run T26 is T25's routed database with its change stage run again, which now
moves the SRAMs' clock buffers and the far registers of their tree to the nearest leaf. What
stands open (with figures in `signoff/pending`):

- the own clock targets: lane `clk_fast` skew 119.0 ps (func SS) and 133.8 ps (shift SS) against
  100; top `clk_fast` insertion 664.7 ps against 600, `clk_fast` skew 465.2 ps and `clk_div2`
  skew 134.2 ps against 100 (all func SS). T26 cleared T25's two new misses, the `clk_div2`
  insertion (727.3 to 697.6 ps, against 715) and the `clk_div2` to `clk_fast` crossing (-139.6
  to -63.1 ps, against 80);
- not run on the current commit: a clean-clone `make signoff`. `make handoff` wrote every view
  and its view check passes at SS, TT and FF (largest difference 0.09 ps). `signoff run --release`
  says SIGNOFF PASS at both levels (lane L19 28 checks, top T26 31 checks, record included).

`make ci` passed on a fresh clone of `e245fe1`, 5 passed and 0 failed (`.ci/run` with an empty
`HOME`, 15.5 minutes). The commit after it changes this README only.

## Targets and results

Figures name the run that made them (`runs/index.rst`). Sign-off figures come from the sign-off
command on the final GDS and its own extraction; "own check" figures from the project's scripts
on the final databases with sign-off's parasitics. Every figure is of the current commit: lane
run L19 (sign-off S24) and top run T26 (sign-off S27), unless another run is named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, lane, every mode and corner | 0 ps | +25.1 ps (func SS) | S24 |
| Hold, lane | 0 ps | +5.0 ps (FF; +23.7 ps at SS) | S24 |
| Setup, top | 0 ps | +10.3 ps (func SS; shift +505.3 ps at SS) | S27 |
| Hold, top | 0 ps | +5.1 ps (FF; +35.1 ps at SS) | S27 |
| Port registers against the mean arrival | 40.7 ps (`clk_fast`), 81.4 ps (`clk_div2`) | lane `clk_fast` 10.0 ps and `clk_div2` 26.7 ps at SS; top `clk_div2` 40.1 ps and `clk_fast` 1.7 ps at SS | S24, S27 |
| Clock-pin slew at TT | 60 ps | lane 58.3 ps (L18: 74.9 ps), top 48.9 ps | S24, S27 |
| Symbol time (bench) | 24,576 `clk_fast` cycles | 24,576 | S24, S27 bench |
| Latency, last pilot in to first east beat | 120 cycles, the same every symbol | 101 on every checked symbol, spread 0 | S27 bench |
| Power, static IR drop | 1.5% per level | lane 24.17 mW, IR 0.38%; top 275.36 mW, IR 0.83% | S24, S27 |
| Equivalence, RTL comparison, gate-level runs | pass | pass at both levels, final netlists included | S24, S27 |
| DRC, LVS, routing | clean | pass at both levels | S24, S27 |
| Electrical | clean | pass at both levels on the lanes' views (every port buffered; the lanes' inputs within their views' 150 ps); flat, 0 slew and 0 capacitance violations in all four sessions | S24, S27; own check |
| SLVT share | 28% | lane and top 0.0% | own check |
| Lane utilization | 58% | 57.5% final | own check |
| Top utilization | 52% +- 2% | 51.4% final | own check |
| `clk_fast` insertion | 600 ps from the top's pin | lane 459.8 ps from its own pin at SS; top 664.7 ps at SS (miss) | own check |
| Divided clock insertion | 715 ps | at SS from the top's pin: top's `clk_div2` 697.6 ps (T25: 727.3 ps); lanes' divided registers 644.5 to 684.4 ps | own check |
| Skew per domain | 100 ps | lane `clk_fast` 119.0 ps func SS and 133.8 ps shift SS (miss), FF passes; top `clk_fast` 465.2 ps over every sink with the divider tap's registers, `clk_div2` 134.2 ps at SS (miss; T25: 232.0 ps) and 94.3 ps at FF; top's `clk_div2` to `clk_fast` crossing -63.1 ps at func SS (80; T25: -139.6 ps) | own check |
| Crossing arrival difference in a lane | 80 ps | flat over all eight lanes: `clk_fast` to `clk_div2` +77.6 ps func SS and +75.2 ps shift SS, 441 pairs a lane; every pair passes at both corners | own check |
| Crossing arrival difference lane to top | 100 ps | pass: lane to top +57.9 ps func SS, top to lane +51.4 ps at FF (table in `doc/integration.rst`) | own check |
| Scan shift, final databases | every chain | lane 4 chains pass; top 36 chains pass | own check |
| Flat timing | 0 ps, and the kit's slew and capacitance limits | every setup and hold path meets in all four sessions: func SS `clk_div2` +12.2 ps and `clk_fast` +12.6 ps, func FF hold +5.0 ps; 0 slew and 0 capacitance violations (release 1.1: 2 pins over 320 ps) | own check |
| Cells at synthesis | 52,000 lane, 24,000 top (planned) | 41,887 lane, 17,769 top | S24, S27 |
| Coverage, lines / branches | 90% / 90% | lane 99.5% / 98.5%, top 99.5% / 99.6% | S24, S27 |
| Mutants caught | 26 of 30, 14 of 20 in control | lane 30 of 30 and 15 of 20 in control (4 proved equivalent); top 30 of 30 and 19 of 20 (1 proved equivalent) | S24, S27 |

Measured outlines (runs L19 and T26): lane die 337.608 x 42.000 um (14,180 um2, goal 14,200), core
336.528 x 40.770 um, 7,855.7 um2 of cells at sign-off (S24); top die 470.016 x 358.560 um
(168,529 um2, goal 169,500), core 465.696 x 354.240 um, 3,558.7 um2 of cells outside the lanes
(S27).

## RTL freeze

The RTL was frozen at commit `c49aee3`. Two changes have been made since, each with its failing
run or test as the reason. Commit `8d4a4e1` resets the top's east port from the first `clk_fast`
edge of `rst_n`, because every gate-level run of the synthesized top saw `east_tvalid` high at
edge 8 while `rst_n` was low (sign-off run S3; the cause is in `doc/design_review.rst`, First
full pass). Commit `0792427` mends the realignment, core-reset and APB cases of
`doc/design_review.rst` (Realignment and reset cases), each shown by a bench run that fails on
the earlier RTL, and commit `c44eca6` takes the top's period-start flag from the divider's phase
after top run T22 stopped on a hold delay in the clock's path (`runs/L18_T23_realignment.rst`).
Both levels were laid out again on them (lane runs L18 and L19, top runs T25 and T26). A change to `rtl/` needs a reason
from a report, a review or a failing test, written in its commit message and in `runs/`.

## What is closed and what is open

Closed in earlier passes: the lane's clock unit at its pin, the top's binary trunk and divider
tap, the port-buffer strip, the SRAM gap and the M7 grid, repairs of both modes ahead of detailed
routing, the gate-level fault of the synthesized top, the latency check on every symbol, the flat
timing and crossing checks, `make handoff`.

Closed in the third pass (record `runs/T10_L11_T12_third_pass.rst`): the change stage's checks
in ps, the SRAM clock buffers and trunk rule, the lane's port tap, hand-off of the last routed
database, leaf splits at the top, chain-end port buffers, the top's utilization and the own
shift-mode checks.

Closed in the fourth pass (record `runs/L13_T13_fourth_pass.rst`): no hold cell between a lane
pin and its port buffer, the lane's reset tree kept free of hold cells, hold delay on a listed
pin's own net (`flow/scripts/tap_crossings.tcl`), the change stage's retry on RSZ-0074, the own
flat check's shift-mode clock-gate enables, and the cause of the view check's output-arc
differences (`doc/integration.rst`).

The fifth pass (record `runs/L14_T15_fifth_pass.rst`):

- Port budgets count from the register nearest the mean arrival on the session's own wires:
  every session after the tree reads the constraints again once its wires are estimated or
  extracted (read before them, the change stage had counted `scan_in[1]` from a register 45 ps
  late at FF and read +32.5 ps of hold where sign-off read -12.3 ps). The change stage's
  functional session repairs hold at SS too.
- The lane's port tap drives its registers through leaf buffers, each over at most 40 um of the
  lane, and the change stage delays a leaf whose registers stand over 30 ps before the mean at
  SS (clock slew 67.95 to 59.45 ps at TT; port skew 10.3 ps at SS).
- The change script takes the hold cell behind the lane's reset register out by netlist edits
  (the resizer's `remove_buffers` had stopped on GRT-0703).
- At the top, each tap-to-tree hold delay goes up its path to the first gate input whose fan-out
  reaches no register of the divider tap, so the tree registers behind `u_clocks/frame_sync_q`
  no longer delay the tap's own hold registers (-89.9 ps of setup on run T14's routed wires).
- `scripts/crossing_table.py` writes the crossing table of `doc/integration.rst` from the
  crossing check's log.

The release 1.0 pass (record `runs/L16_T18_release.rst`):

- The lane's timing views gave their inputs no slew limit (the model's default of 4 ns), and
  their checks at the inputs are scalars taken with an ideal edge. T16 left 175 lane inputs over
  320 ps (`u_lane7/cfg_wdata[0]` at 916 ps), which is where flat timing read -158.1 ps.
  `flow/scripts/view_limits.tcl` now gives every data input of a view a 150 ps limit, and the
  top's repair meets it (T18: electrical passes with the limit, and flat timing -34.6 ps on 6
  endpoints). An earlier trial of a 150 ps limit on every net of the top, set in its SDCs, had
  made placement insert 6,354 buffers and fail detailed placement.
- The release run: `make signoff` from a clean clone, with `SIGNOFF_FLAGS="-j 14 --record"`
  (runs L16, T18, S17 and S18). Its lane is L15 again, byte for byte in its views.
- After the release, the views time each data input with a 150 ps edge for setup and an ideal
  edge for hold, so that the model holds for any edge within the limit. Trial T19 on such views
  passes flat timing in every session (func SS +0.6 ps) and sign-off's slack, electrical and
  clock checks (setup +2.9 ps, hold +5.2 ps). T19 was not signed off whole.

The release 1.1 pass (record `runs/T20_T21_release11.rst`):

- Release 1.1 (commit `6c93c8a`): the views' setup checks taken with a 150 ps input edge, built
  and signed off whole (runs T20, S19 and S20, both SIGNOFF PASS). Flat timing meets every
  setup and hold path in all four sessions.
- The cause of the view check's output-arc differences, and its fix after the release:
  `write_timing_model` leaves the lane's own output wire out of its driver's load.
  `flow/scripts/view_outputs.tcl` now writes each clock-to-output table from the lane's own
  timing, each load of the table put into the parasitics at the port's node. The view check
  times the inputs as the views are written; on L16's layout it passes at SS, TT and FF (largest
  -0.21 ps).
- Flat timing judges slew and capacitance at every cell pin (it fails on both releases, below).

The realignment pass (record `runs/L18_T23_realignment.rst`):

- The RTL change of commit `0792427`: a symbol whose first beat follows a realignment or the
  first frame sync after a reset streams; a symbol whose last beat a realignment cuts off is
  aborted, dropped and counted; a read answered as `rst_n` falls returns the register's value
  or PSLVERR; a symbol whose first east beat a divider hold would delay is dropped, so every
  streamed symbol keeps the fixed latency; and `cfg_regs` decodes the held APB address and data
  one `clk_fast` edge later, with a full period in hand under the two-period bound. Four bench
  tests fail on release 1.1's RTL and pass on it.
- The documents state the wait states of `ID` and `RESET_STATUS` and close eight gaps
  (interface specification, plan, integration notes).
- Both levels built again on it: lane L18 and top T23 (whose change stage did not converge).

The layout pass of that change (record `runs/L19_T25_layout.rst`):

- The lane's change stage splits a clock leaf that its largest buffer leaves slow, the far
  registers grouped by side (run L19): the clock slew at TT went from 74.9 ps on one pin (S22)
  to 58.3 ps (S24), and S24 says SIGNOFF PASS.
- At the top, every tree register behind the divider tap's registers takes its hold delay on its
  own pin (`phase_seen_q`, `since_hold_q`, `hold_recent_q` and `reset_chain[2]` added to the
  list). Run T23's generic repair had put six hold cells on `u_clocks/phase_q[0]`'s output ahead
  of a gate shared with the period-start flag and the divider flop, and its change stage did not
  converge. T25's global route read `clk_fast` setup +1.65 ps at SS (T23: -6.7 ps) and its change
  stage ended clean in its third round; S26 says SIGNOFF PASS.
- The deliberate fault `late_first_beat` was written again for the east buffer of the change,
  whose stream cut its old patch no longer matched (sign-off S25 failed only on it).
- Flat timing passes every session on T25 with L19's lanes, slew and capacitance included: the
  lane's output buffers at their pins (since commit `f75ff5d`) cleared the 2 pins over 320 ps of
  release 1.1.

The SRAM clock pass (record `runs/T26_sram_clock_leaves.rst`):

- The top's tree stage hangs each SRAM's clock buffer on the leaf of the nearest ungated
  register. On T25 that put `u_bank2/u_sram_a` on a leaf whose buffer stood 77 um away, for
  `u_stream/decision_streamed_q`, and `u_bank3/u_sram_b` on a net of the tree's second level.
  Those two SRAMs set both ends of the `clk_div2` skew (232.0 ps), and the split buffer that the
  stretched leaf then took for `decision_streamed_q` set the `clk_div2` insertion (727.3 ps) and
  the `clk_div2` to `clk_fast` crossing (-139.6 ps).
- The top's change stage now moves an SRAM's buffer that is not on a leaf, or whose leaf buffer
  stands over 40 um away, to the leaf with the nearest buffer, and a register of that tree over
  40 um from its leaf buffer to the nearest leaf buffer within 40 um (12 pins in run T26). S27
  says SIGNOFF PASS (setup +10.3 ps, hold +5.1 ps). The own check then reads the `clk_div2`
  insertion at 697.6 ps, the crossing at -63.1 ps and the `clk_div2` skew at 134.2 ps (SS) and
  94.3 ps (FF).

Open, each with its figure in `signoff/pending`:

- Clock targets of the own check, each missed by three or more different tree builds (lane runs
  L11, L13, L15 and L18; top runs T12, T16, T18 and T25, whose tree T26 keeps), so they stay open
  under that rule: lane `clk_fast` skew 119.0 ps at SS in func and 133.8 ps in shift; top
  `clk_fast` insertion 664.7 ps at SS against 600, its `clk_fast` skew over every sink (465.2 ps)
  and `clk_div2` skew (134.2 ps at SS, from the gated `u_stream` registers at 518.0 ps to the
  SRAMs' pins at up to 652.2 ps).
- `make handoff` on L19 and T26 wrote all 26 views into `build/handoff/`, and its view check
  passes at SS, TT and FF (874 arc edges, largest difference 0.09 ps), where release 1.1's failed
  at every corner.
- Control mutants that survive with no port-visible effect in simulation: lane survivors 90, 98
  (`div4_rst_launch_q`'s next value inverted, in the changed code), 102, 105 and 112, and top
  survivor 104 (`beat_cut` of `u_lane7` stuck at 0). The mutant check passes at both levels.
- Not run: a clean-clone `make signoff` on the current commit. `signoff run --release` on the
  same build says SIGNOFF PASS at both levels (lane L19 28 checks, top T26 31 checks, record
  included).

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking, resets and latency budget.
- `doc/interface.rst`: ports, registers and the outcome of requests that meet.
- `doc/constraints.rst`: the timing constraints and the derivation of the lane's budgets.
- `doc/design_review.rst`: the review's failing cases and what covers each.
- `doc/integration.rst`: how to instantiate the block and what the hand-off views are.
- `runs/index.rst`: the run table and the records of the runs that decided something.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only its verdict
SIGNOFF PASS counts as signed off. It also needs Yosys (with `read_slang`), OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module, GNU make and Python 3 with
numpy, and the ASAP7 platform of the OpenROAD flow scripts under `/opt/orfs/flow`
(`FLOW_HOME`), read in place.

## Test command

```
make ci
```

`.ci/run` installs the packages and runs it. It runs, side by side: the benches, coverage and
mutants of both levels (`signoff run --only lock,design,bench,coverage,mutants`), the lane's flow
through placement with `signoff run --early` on the placed database and the floorplan, scan and
SLVT checks, the top's synthesis with `signoff run --early` on its netlist, and the four-state
power-up run.

## Building

| Target | Result |
|---|---|
| `make lane-place`, `make top-place` | a level through placement (`build/LEVEL/4_place.odb`) |
| `make lane-route`, `make top-route` | a level routed in detail |
| `make lane-eco`, `make top-eco` | rounds of repair on the extracted wires (shift hold with both corners, slew, capacitance and setup at SS, hold at FF), each followed by a detailed route of every net along its kept global route, until a round finds nothing to repair; fails when the last extracted check misses by more than 1 ps |
| `make lane-final`, `make top-final` | a level filled and streamed to GDS |
| `make views` | the lane's LEF, Liberty (one session a corner, its clock-to-output tables from the lane's own timing) and register latency for the top |
| `make handoff` | GDS (lane, whole top, top alone), LEF, Liberty at SS, TT and FF, netlists with and without supplies, SPEF, both modes' SDC and the lane's budgets in `build/handoff/`, then `scripts/check_views.tcl` |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command and every own check |
| `make -C model` | the reference model's test cases in `tests/cases/` |

Every stage rebuilds when the content of its inputs changes; a stage whose inputs come out the
same leaves the later stages as they are. The lane runs at ten threads and the top at twelve, one after
the other, since the top is built on the lane's views.
`build/` is a work folder and is never committed.

## Own checks

These cover what the sign-off command does not measure. Each has been seen to fail on a bad
input.

| Script | Checks |
|---|---|
| `scripts/check_floorplan.tcl` | utilization, pin sides, macro order and orientation, channels, scan chains, routing layers |
| `scripts/check_slvt.tcl` | SLVT share of the cells |
| `scripts/check_clocks.sh` | insertion delay, skew and crossing arrival differences on a built tree, per mode and corner |
| `scripts/shift_clock_gates.tcl` | (used by the clock, flat and crossing checks in shift) holds `test_mode` at the bypass muxes and leaves the clock gates' test enables free, so that OpenSTA passes the clock through the kit's gate; refuses a count of muxes that does not match |
| `scripts/check_flat_timing.sh` | flat timing of the whole hierarchy with all 17 generated clocks, every driver with a load annotated, and the kit's slew and capacitance limits at every cell pin; in shift, the clock gates' test enables that `scripts/shift_clock_gates.tcl` leaves free are named apart and every other unconstrained endpoint fails |
| `scripts/check_crossing_arrivals.sh` | every `clk_fast`/divided crossing pair within each lane (80 ps) and between each lane and the top (100 ps), flat, per mode and corner |
| `scripts/check_views.tcl` | the lane's LEF and Liberty against its own layout and timing at each corner, the inputs timed and the outputs loaded as the view sessions do |
| `scripts/check_scan.py` | a scan shift simulation through every chain |
| `scripts/four_state.sh` | a four-state power-up run of the top in Icarus |
