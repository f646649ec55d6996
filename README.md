# MCCALL-CPD

MCCALL-CPD is the calibration pilot decoder of a 64-antenna radio-unit SoC. Eight hardened lane
partitions (`cpd_lane`) turn the pilot subcarriers of eight antennas each into coarse channel
estimates for 16 radio units, and the top (`mccall_cpd`) stores them in 16 SRAMs and streams
them to the calibration solver on AXI4-Stream. It is implemented in ASAP7 at 1228.8 MHz with
the project's own Yosys and OpenROAD Tcl flow, driven by make.

![Routed top, run T12](doc/images/mccall_cpd.png)

The picture is the routed top of run T12 from its GDS: the eight lanes stacked in the west
column behind the port-buffer strip, the SRAM pairs and their channels east of them, under the
M7 grid. Below it is the routed lane of run L15 (M4 to M6). Both are drawn by
`scripts/layout_picture.py`.

![Routed lane, run L15](doc/images/cpd_lane.png)

**Status: the lane is signed off; the top is not.** The lane was rebuilt from its tree stage in
this pass (runs L14 and L15); whole sign-off run S14 of L15 from this checkout says SIGNOFF PASS
(27 checks). The top is being rebuilt on L15's views (run T16); its last GDS and sign-off are
still run T12 on the views of L11 (sign-off run S9: setup -6.5 ps on 3 endpoints and its level
check). Every open item stands in `signoff/pending` with its figure and cause.

## Targets and results

Figures name the run that made them (`runs/index.rst`). Sign-off figures come from the sign-off
command on the final GDS and its own extraction; "own check" figures from the project's scripts
on the final databases with sign-off's parasitics (runs S8 and S9 unless named). Figures from S8,
S9 and the own checks on L11 and T12 describe the top T12 and the lane it was built on, not L15.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, lane, every mode and corner | 0 ps | +22.7 ps (func SS, `lane_phase[0]`) | S14 |
| Hold, lane | 0 ps | +4.2 ps (FF; +12.4 ps at SS) | S14 |
| Setup, top | 0 ps | -6.5 ps func SS, 3 endpoints from `u_clocks/div2_start_q` into `u_cfg/bus_wdata_q` (miss) | S9 |
| Hold, top | 0 ps | +4.2 ps | S9 |
| Port registers against the mean arrival | 40.7 ps | lane passes at every corner (`clk_fast` 10.3 ps at SS); top passes | S14, S9 |
| Clock-pin slew at TT | 60 ps | lane 59.45 ps (pass); top passes | S14, S9 |
| Symbol time (bench) | 24,576 `clk_fast` cycles | 24,576 | S11, S9 bench |
| Latency, last pilot in to first east beat | 120 cycles, the same every symbol | 101 on every checked symbol (19 symbols over 7 traffic runs) | top bench |
| Power, static IR drop | 1.5% per level | lane 24.07 mW, IR 0.31%; top 274.47 mW; IR passes at both levels | S14, S9 |
| Equivalence, RTL comparison, gate-level runs | pass | pass at both levels, final netlists included | S11, S9 |
| DRC, LVS, routing | clean | pass at both levels | S11, S9 |
| Electrical | clean | pass at both levels (every port buffered) | S11, S9 |
| SLVT share | 28% | lane (L15) and top 0.0% | own check |
| Lane utilization | 58% | 57.6% final | own check, L15 |
| Top utilization | 52% +- 2% | 51.3% final | own check, T12 |
| `clk_fast` insertion | 600 ps from the top's pin | lane 468.4 ps from its own pin at SS (L15); top 661.5 ps at SS (miss), 436.5 ps at FF (T12) | own check |
| Divided clock insertion | 715 ps | at SS from the top's pin: top's `clk_div2` 699.1 ps; lanes' `clk_div2` 703.8 to 707.1 ps, `clk_div4` 660.0 to 660.8 ps | own check |
| Skew per domain | 100 ps | lane (L15, S13's parasitics) `clk_fast` 106.3 ps func SS and 132.8 ps shift SS (miss), FF passes; top `clk_fast` 462.4 ps over every sink with the divider tap's registers, `clk_div2` 184.2 ps (miss) | own check |
| Crossing arrival difference in a lane | 80 ps | one lane alone (L15, S13's parasitics): `clk_fast` to `clk_div2` 68.4 ps func SS and 66.5 ps shift SS (pass); flat over all eight lanes of T12 (L11's lanes, S8 and S9): `clk_fast` to `clk_div2` 85.1 ps func SS and 83.3 ps shift SS (miss, 441 pairs a lane); FF passes (40.2 ps); every other pair passes | own check |
| Crossing arrival difference lane to top | 100 ps | pass: lane to top -84.0 ps shift SS, top to lane -50.9 ps SS and +55.2 ps FF (table in `doc/integration.rst`) | own check |
| Scan shift, final databases | every chain | lane 4 chains pass (L15); top 36 chains pass (T12 with L11's lanes) | own check |
| Flat timing | 0 ps | on L11 and T12: func SS `clk_fast` setup -207.2 ps (131 endpoints, miss); func FF passes; shift SS passes, the 194 clock-gate test enables named apart (run again on S8 and S9 in this pass); not run on L13 | own check |
| Cells at synthesis | 52,000 lane, 24,000 top (planned) | 41,866 lane, 17,857 top | S11, S9 |
| Coverage, lines / branches | 90% / 90% | pass at both levels | S11, S9 |
| Mutants caught | 26 of 30, 14 of 20 in control | pass at both levels | S11, S9 |

Measured outlines (runs L13 and T12): lane die 337.608 x 42.000 um (14,180 um2, goal 14,200), core
336.528 x 40.770 um, 7,861.5 um2 of cells at sign-off (S11); top die 470.016 x 358.560 um (168,529 um2,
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

This pass (record `runs/L13_T13_fourth_pass.rst`):

- The lane was rebuilt by make from synthesis (run L13): its stamps no longer matched the
  committed settings. Placement keeps every input net whose one load is the port buffer out of
  repair, so no hold cell stands between a lane pin and its port buffer (L11 had 540 on 147
  nets); the change stage keeps them, releases the two scan inputs that feed their first flop
  directly, keeps `u_clocks/rst_q`'s output net (the lane's reset tree) free of hold cells, and
  gives the first flops and `u_clocks/stretch_q[0]` their hold delay on their own pins.
- `flow/scripts/tap_crossings.tcl` puts the hold delay of a listed data pin on that pin's own net
  before every hold repair. The top's period-start flag stands on the tree with its delay so
  placed (run T13 to global route: its paths are no longer among the worst); the top's change
  stage gives it an SDFHx4. The top has not been built to GDS with it.
- A change-stage repair that stops on RSZ-0074 routes every net globally again and repeats once.
- The own flat check names the clock gates' test enables apart in shift and fails on every other
  unconstrained endpoint.
- The cause of the view check's output-arc differences is found (`doc/integration.rst`).

Open, each with its figure in `signoff/pending`:

- Lane hold, -18.5 ps at SS (S11) on one endpoint, `scan_in[1]` into
  `u_accumulator/g_held[2].held_q[0][55]/SI`: sign-off times the input from the mean register
  arrival and reads the path 37 ps worse than the change stage, whose own pin delay (four HB1
  cells) read +24.8 ps at FF. S10, on the lane's first build, read -6.2 ps there.
- Lane clock slew at TT, 67.95 ps on 9 pins of the port tap (S11): the change stage moves the two
  phase registers onto the tap; upsizing the tap made the stage's first round time the port
  registers on an unrouted tap net, so it is left as the tree stage built it.
- Top: not rebuilt on L13. Its last sign-off (S9, T12 on L11's views) misses setup by 6.5 ps on
  3 endpoints from `u_clocks/div2_start_q` and fails its level check. The flow's fix (flag on
  the tree, delay on its own data pin, SDFHx4) was judged only at global route (T13).
- A slew limit on the top's nets (150 ps in both SDCs) made placement insert 6,354 buffers and
  detailed placement fail (DPL-0036): the cfg bus bits, one BUFx24 each for all eight lanes,
  reach the farthest lane pin with 769.2 ps of slew at SS, which the lanes' budgets do not
  assume. The floorplan has no repeater rows along the lanes' west pins.
- Clock targets of the own check: lane (L13) `clk_fast` skew 125.3 ps at SS and the lane's
  `clk_fast` to `clk_div2` crossing 86.6 ps (L11: 121.7 and 85.0 ps); on T12, the top's `clk_fast` insertion 661.5 ps
  against 600 and its skew, which counts the divider tap's registers.
- Flat timing (L11 and T12): `clk_fast` setup -207.2 ps at SS on 131 endpoints, from the top's
  cfg bus into the lanes' cfg port registers through the hold cells that L13 no longer has.
- `make handoff`'s view check fails on the lane's clock-to-output arcs (L11's views: -27.0 to
  +56.0 ps at SS): OpenSTA's model writer times outputs with no external load and adds the
  driver's delay from no load to the table's load, which over-counts a weak last driver
  (`scan_out[0]`'s HB4: +53.1 ps at its own load) and leaves out how a long output wire slows
  under the top's load (-27.0 ps behind 25.7 fF of wire).
- Not run: `make signoff` end to end from a clean checkout, `make handoff` on L13, and the
  release run.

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
