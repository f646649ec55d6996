# MCCALL-CPD

MCCALL-CPD is the calibration pilot decoder of a 64-antenna radio-unit SoC. Eight hardened lane
partitions (`cpd_lane`) turn the pilot subcarriers of eight antennas each into coarse channel
estimates for 16 radio units, and the top (`mccall_cpd`) stores them in 16 SRAMs and streams
them to the calibration solver on AXI4-Stream. It is implemented in ASAP7 at 1228.8 MHz with
the project's own Yosys and OpenROAD Tcl flow, driven by make.

![Routed top, run T16](doc/images/mccall_cpd.png)

The picture is the routed top of run T16 from its GDS: the eight lanes stacked in the west
column behind the port-buffer strip, the SRAM pairs and their channels east of them, under the
M7 grid. Below it is the routed lane of run L15 (M4 to M6). Both are drawn by
`scripts/layout_picture.py`.

![Routed lane, run L15](doc/images/cpd_lane.png)

**Status: both levels are signed off.** Whole sign-off runs from this checkout say SIGNOFF PASS
at both levels: S14 for the lane (run L15, 27 checks) and S16 for the top (run T16, built on
L15's views, 30 checks). The project's own checks still miss the flat timing of the cfg bus at SS,
the clock skew per domain and the top's `clk_fast` insertion (open items below, with their
figures in `signoff/pending`). The release run from a clean checkout has not been made, so no
commit is named release 1.0 yet.

## Targets and results

Figures name the run that made them (`runs/index.rst`). Sign-off figures come from the sign-off
command on the final GDS and its own extraction; "own check" figures from the project's scripts
on the final databases with sign-off's parasitics (runs S14 and S15 or S16 unless named).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, lane, every mode and corner | 0 ps | +22.7 ps (func SS, `lane_phase[0]`) | S14 |
| Hold, lane | 0 ps | +4.2 ps (FF; +12.4 ps at SS) | S14 |
| Setup, top | 0 ps | +3.8 ps (func SS, the cfg bus into `u_lane7/cfg_wdata[25]`) | S16 |
| Hold, top | 0 ps | +4.6 ps (FF) | S16 |
| Port registers against the mean arrival | 40.7 ps | lane passes at every corner (`clk_fast` 10.3 ps at SS); top passes | S14, S16 |
| Clock-pin slew at TT | 60 ps | lane 59.45 ps, top 45.9 ps (pass) | S14, S16 |
| Symbol time (bench) | 24,576 `clk_fast` cycles | 24,576 | S14, S16 bench |
| Latency, last pilot in to first east beat | 120 cycles, the same every symbol | 101 on every checked symbol (19 symbols over 7 traffic runs) | top bench |
| Power, static IR drop | 1.5% per level | lane 24.07 mW, IR 0.31%; top 274.47 mW, IR 0.82% | S14, S16 |
| Equivalence, RTL comparison, gate-level runs | pass | pass at both levels, final netlists included | S14, S16 |
| DRC, LVS, routing | clean | pass at both levels | S14, S16 |
| Electrical | clean | pass at both levels (every port buffered) | S14, S16 |
| SLVT share | 28% | lane (L15) and top (T16) 0.0% | own check |
| Lane utilization | 58% | 57.6% final | own check, L15 |
| Top utilization | 52% +- 2% | 51.3% final | own check, T16 |
| `clk_fast` insertion | 600 ps from the top's pin | lane 468.4 ps from its own pin at SS (L15); top 668.9 ps at SS (miss), 440.5 ps at FF (T16) | own check |
| Divided clock insertion | 715 ps | at SS from the top's pin (T16): top's `clk_div2` 697.9 ps; lanes' `clk_div2` 699.9 to 702.0 ps, `clk_div4` 657.7 to 659.8 ps | own check |
| Skew per domain | 100 ps | lane (L15) `clk_fast` 106.3 ps func SS and 132.8 ps shift SS (miss), FF passes; top (T16) `clk_fast` 471.4 ps over every sink with the divider tap's registers, `clk_div2` 205.0 ps (miss) | own check |
| Crossing arrival difference in a lane | 80 ps | flat over all eight lanes (T16 with L15's lanes): `clk_fast` to `clk_div2` 68.5 ps func SS and 66.6 ps shift SS, 441 pairs a lane; every pair passes at both corners | own check |
| Crossing arrival difference lane to top | 100 ps | pass: lane to top -80.1 ps shift SS, top to lane +46.0 ps FF (table in `doc/integration.rst`) | own check |
| Scan shift, final databases | every chain | lane 4 chains pass (L15); top 36 chains pass (T16 with L15's lanes) | own check |
| Flat timing | 0 ps | T16 with L15's lanes: func SS `clk_fast` setup -158.1 ps (87 endpoints, the cfg bus into the lanes, miss); func FF passes; shift passes at SS and FF | own check |
| Cells at synthesis | 52,000 lane, 24,000 top (planned) | 41,866 lane, 17,857 top | S14, S16 |
| Coverage, lines / branches | 90% / 90% | lane 99.5% / 98.5%, top 99.5% / 99.5% | S14, S16 |
| Mutants caught | 26 of 30, 14 of 20 in control | pass at both levels (all mutants, 75% and 90% of control mutants) | S14, S16 |

Measured outlines (runs L15 and T16): lane die 337.608 x 42.000 um (14,180 um2, goal 14,200), core
336.528 x 40.770 um, 7,860.3 um2 of cells at sign-off (S14); top die 470.016 x 358.560 um (168,529 um2,
goal 169,500), core 465.696 x 354.240 um.

## RTL freeze

The RTL was frozen at commit `c49aee3`. One change has been made since, with its failing run as
the reason: commit `8d4a4e1` resets the top's east port from the first `clk_fast` edge of
`rst_n`, because every gate-level run of the synthesized top saw `east_tvalid` high at edge 8
while `rst_n` was low (sign-off run S3; the cause is in `doc/design_review.rst`, First full
pass). A change to `rtl/` needs a reason from a report, a review or a failing test, written in
its commit message and in `runs/`.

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

This pass (record `runs/L14_T15_fifth_pass.rst`):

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

Open, each with its figure in `signoff/pending`:

- Flat timing (T16 with L15's lanes, func SS): `clk_fast` setup -158.1 ps on 87 endpoints, from
  the top's cfg bus into the lanes' cfg port registers. One BUFx24 drives each bus bit to all
  eight lanes (141.9 fF), and the farthest lane's port buffer takes 527.1 ps at SS in flat timing,
  more than the lane's view gives it. A 150 ps slew limit in the top's SDCs (an earlier trial)
  made placement insert 6,354 buffers and detailed placement fail: the floorplan has no repeater
  rows along the lanes' west pins. func FF and shift pass.
- Clock targets of the own check: lane (L15) `clk_fast` skew 106.3 ps at SS in func and 132.8 ps
  in shift; top (T16) `clk_fast` insertion 668.9 ps at SS against 600, its `clk_fast` skew over
  every sink (471.4 ps) and `clk_div2` skew (205.0 ps), and the shift-mode `clk_div2` to
  `clk_fast` crossing at FF (-81.5 ps against 80). The top's registers wait for the lanes'.
- `make handoff` on L15 and T16 writes every view; its view check fails on the lane's
  clock-to-output arcs (284 arc edges at SS, largest -27.8 ps on `lane_symbol_num[1]`; 271 at TT,
  -17.5 ps; 162 at FF, -12.0 ps): OpenSTA's model writer times outputs with no external load and adds the driver's
  delay from no load to the table's load (cause in `doc/integration.rst`).
- Not run: `make signoff` end to end from a clean checkout, and the release run.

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
| `make views` | the lane's LEF, Liberty (one session a corner) and register latency for the top |
| `make handoff` | GDS (lane, whole top, top alone), LEF, Liberty at SS, TT and FF, netlists with and without supplies, SPEF, both modes' SDC and the lane's budgets in `build/handoff/`, then `scripts/check_views.tcl` |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command and every own check |
| `make -C model` | the reference model's test cases in `tests/cases/` |

Every stage rebuilds when the content of its inputs changes; a stage whose inputs come out the
same leaves the later stages as they are. The lane runs at six threads and the top at eight, so
that both fit side by side on the machine's 15 cores.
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
| `scripts/check_flat_timing.sh` | flat timing of the whole hierarchy with all 17 generated clocks, every driver with a load annotated; in shift, the clock gates' test enables that `scripts/shift_clock_gates.tcl` leaves free are named apart and every other unconstrained endpoint fails |
| `scripts/check_crossing_arrivals.sh` | every `clk_fast`/divided crossing pair within each lane (80 ps) and between each lane and the top (100 ps), flat, per mode and corner |
| `scripts/check_views.tcl` | the lane's LEF and Liberty against its own layout and timing at each corner |
| `scripts/check_scan.py` | a scan shift simulation through every chain |
| `scripts/four_state.sh` | a four-state power-up run of the top in Icarus |
