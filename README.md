# MCCALL-CPD

MCCALL-CPD is the calibration pilot decoder of a 64-antenna radio-unit SoC. Eight hardened lane
partitions (`cpd_lane`) turn the pilot subcarriers of eight antennas each into coarse channel
estimates for 16 radio units, and the top (`mccall_cpd`) stores them in 16 SRAMs and streams
them to the calibration solver on AXI4-Stream. It is implemented in ASAP7 at 1228.8 MHz with
the project's own Yosys and OpenROAD Tcl flow, driven by make.

![Routed top, run T12](doc/images/mccall_cpd.png)

The picture is the routed top of run T12 from its GDS: the eight lanes stacked in the west
column behind the port-buffer strip, the SRAM pairs and their channels east of them, under the
M7 grid. Below it is the routed lane of run L11 (M4 to M6). Both are drawn by
`scripts/layout_picture.py`.

![Routed lane, run L11](doc/images/cpd_lane.png)

**Status: not signed off.** Both levels have GDS and a whole sign-off run of this pass (lane run
S8 of run L11: 26 checks pass, 1 fails; top run S9 of run T12: 28 pass, 2 fail); neither says
SIGNOFF PASS. The lane fails clock slew at TT on 12 pins; the top fails setup by 6.5 ps on 3
endpoints, and its level check because the lane fails. Every miss stands in `signoff/pending` with its figure and cause.

## Targets and results

Figures name the run that made them (`runs/index.rst`). Sign-off figures come from the sign-off
command on the final GDS and its own extraction; "own check" figures from the project's scripts
on the final databases with sign-off's parasitics (runs S8 and S9).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, lane, every mode and corner | 0 ps | +14.3 ps | S8 |
| Hold, lane | 0 ps | +2.7 ps | S8 |
| Setup, top | 0 ps | -6.5 ps func SS, 3 endpoints from `u_clocks/div2_start_q` into `u_cfg/bus_wdata_q` (miss) | S9 |
| Hold, top | 0 ps | +4.2 ps | S9 |
| Port registers against the mean arrival | 40.7 ps | lane and top pass at every corner | S8, S9 |
| Clock-pin slew at TT | 60 ps | lane 69.5 ps on 12 pins of one gated leaf (miss); top passes | S8, S9 |
| Symbol time (bench) | 24,576 `clk_fast` cycles | 24,576 | S8, S9 bench |
| Latency, last pilot in to first east beat | 120 cycles, the same every symbol | 101 on every checked symbol (19 symbols over 7 traffic runs) | top bench |
| Power, static IR drop | 1.5% per level | lane 24.07 mW and top 274.47 mW; IR passes at both levels | S8, S9 |
| Equivalence, RTL comparison, gate-level runs | pass | pass at both levels, final netlists included | S8, S9 |
| DRC, LVS, routing | clean | pass at both levels | S8, S9 |
| Electrical | clean | pass at both levels (every port buffered) | S8, S9 |
| SLVT share | 28% | lane and top 0.0% | own check |
| Lane utilization | 58% | 57.5% final | own check, L11 |
| Top utilization | 52% +- 2% | 51.3% final | own check, T12 |
| `clk_fast` insertion | 600 ps from the top's pin | lane 460.5 ps from its own pin; top 661.5 ps at SS (miss), 436.5 ps at FF | own check |
| Divided clock insertion | 715 ps | at SS from the top's pin: top's `clk_div2` 699.1 ps; lanes' `clk_div2` 703.8 to 707.1 ps, `clk_div4` 660.0 to 660.8 ps | own check |
| Skew per domain | 100 ps | lane `clk_fast` 121.7 ps func SS and 161.1 ps shift SS (miss), FF passes; top `clk_fast` 462.4 ps over every sink with the divider tap's registers, `clk_div2` 184.2 ps (miss) | own check |
| Crossing arrival difference in a lane | 80 ps | flat over all eight lanes: `clk_fast` to `clk_div2` 85.1 ps func SS and 83.3 ps shift SS (miss, 441 pairs a lane); FF passes (40.2 ps); every other pair passes | own check |
| Crossing arrival difference lane to top | 100 ps | pass: lane to top -84.0 ps shift SS, top to lane -50.9 ps SS and +55.2 ps FF (table in `doc/integration.rst`) | own check |
| Scan shift, final databases | every chain | lane 4 chains pass; top 36 chains pass (with the lanes) | own check |
| Flat timing | 0 ps | func SS `clk_fast` setup -207.2 ps (131 endpoints, miss); func FF passes; shift: timing passes, 194 clock-gate test-enable pins unconstrained (miss) | own check |
| Cells at synthesis | 52,000 lane, 24,000 top (planned) | 41,866 lane, 17,857 top | S8, S9 |
| Coverage, lines / branches | 90% / 90% | pass at both levels | S8, S9 |
| Mutants caught | 26 of 30, 14 of 20 in control | pass at both levels | S8, S9 |

Measured outlines (runs L11 and T12): lane die 337.608 x 42.000 um (14,180 um2, goal 14,200), core
336.528 x 40.770 um, 7,856.5 um2 of cells at sign-off; top die 470.016 x 358.560 um (168,529 um2,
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

Closed in this pass (record `runs/T10_L11_T12_third_pass.rst`):

- The change stage's checks compared OpenSTA's seconds with a tolerance in ps, so they read
  -0.0 ps and no round had repaired hold. They now work in ps: the top's hold misses (-36.3 ps
  in S5) and the lane's input hold misses (-22.3 ps in S4) are gone.
- The top's SRAM clock pins each have a buffer on an ungated leaf: equivalence, the RTL
  comparison, the final netlist's gate-level runs, power and IR pass at the top. The trunk's
  rule widens M6 and M7 only: no M4.W.3 marker.
- The lane's port registers have a tap of their own, the registers behind outputs included:
  port skew passes at both levels.
- The change stage hands off its last routed database, never a timing session's copy, whose
  extraction had dropped the router's patches (run L10's DRC, LVS and routing misses).
- Clock leaves whose far registers stand over 40 um from their buffer are split (by side at the
  top): the top's clock slew passes (145.6 ps in S5).
- Every scan chain that ends on a flop with other loads reaches its port through a buffer.
- The top's utilization is 51.3% (floorplan growth taken from T9's measured growth).
- The own shift-mode checks clock every gated register (test_mode held at the bypass muxes).

Open, each with its figure in `signoff/pending`:

- Top setup, -6.5 ps on 3 endpoints: `u_clocks/div2_start_q` sits on the divider tap and the
  hold delay on its one output net costs the `u_cfg/bus_wdata_q` paths their setup. Off the tap
  (run T11) its input cone took the hold delay and read -224.2 ps.
- Lane clock slew, 69.5 ps at TT on 12 registers of `u_serializer`'s gated leaf: the lane's
  split puts one buffer between far registers on both sides of the leaf buffer; the grouped
  split that closed the top is not yet run on the lane alone.
- Clock targets of the own check: lane `clk_fast` skew 121.7 ps at SS (the port tap's registers
  come out 35 ps before the mean on the routed wires) and the lane's `clk_fast` to `clk_div2`
  crossing 85.0 ps; the top's `clk_fast` insertion 661.5 ps against 600 and its skew, which
  counts the divider tap's registers.
- Flat timing: `clk_fast` setup -207.2 ps at SS on 131 endpoints, from the top's cfg bus into
  the lanes' cfg port registers. The lane's hold repair put HB4 cells on the nets between its
  `cfg_wdata` pins and their port buffers; driven from the lane pin behind the top's one BUFx24
  for all eight lanes, such a cell takes 604.4 ps flat, far more than the lane's view gives it.
  The lane's next build keeps hold repair off its port nets.
- The top levels check fails while the lane's own run fails.
- `make handoff` writes every view from the final databases of L11 and T12, and its view check
  fails on the lane's clock-to-output arcs only: the model differs from the lane's own timing by
  -27.0 to +56.0 ps at SS, -17.0 to +35.3 at TT and -11.6 to +24.2 at FF (largest `scan_out[0]`);
  pins, size and every setup and hold arc agree. The cause is not found.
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
| `scripts/check_flat_timing.sh` | flat timing of the whole hierarchy with all 17 generated clocks, every driver with a load annotated |
| `scripts/check_crossing_arrivals.sh` | every `clk_fast`/divided crossing pair within each lane (80 ps) and between each lane and the top (100 ps), flat, per mode and corner |
| `scripts/check_views.tcl` | the lane's LEF and Liberty against its own layout and timing at each corner |
| `scripts/check_scan.py` | a scan shift simulation through every chain |
| `scripts/four_state.sh` | a four-state power-up run of the top in Icarus |
