T10 to T12: the change stage's units, the port tap, leaf splits and the SRAM clocks built
========================================================================================

Runs T10 and L10 built the fixes that the second pass (sign-off runs S4 and S5) had committed
but not built: the top's SRAM clock buffers and trunk rule, and in the lane a tap for its port
registers, split clock leaves and a buffered chain end. Runs L11 and T12 then rebuilt from what
their sign-off runs (S6, S7) showed. Run T11 was stopped in its change stage.

The change stage compared seconds with ps
-----------------------------------------

Sign-off run S5 read -36.3 ps of hold at FF on the top where the change stage's own extracted
check had read -0.0 ps. Timing run T9's final database with the FF corner alone, both with the
flow's own extraction (``7_eco_check_hold_in.spef``) and with S5's FF parasitics, gave the same
path at -36.3 ps. The figure was right; its units were not. OpenSTA's ``sta::worst_slack_cmd``
gives seconds (-3.63e-11), and each session check printed it with ``%.1f`` as ps and compared it
with a tolerance of 1 ps, so every check read -0.0 and passed. No round at either level had
repaired hold, and the stage's final check could not fail.

Each check now takes the figure to ps with ``sta::time_sta_ui``. The fixed hold session, in
check-only mode on T9's final database, reads ``func hold -36.3 ps`` and writes
``clean 0``: the check is seen to fail on a bad input.

Run T10 (top, L9's lane views)
------------------------------

Built by ``make top-final`` at eight threads from the flow of commit 2293f99 as far as the tree
stage's inputs go (the SRAM clock buffers on ungated leaves, the trunk rule on M6 and M7 only,
``floorplan_growth`` 1.60), with the corrected change stage.

.. list-table:: T10's change stage, on extracted wires
   :header-rows: 1

   * - Round
     - Shift hold (both corners)
     - Setup (SS)
     - Hold (FF)
     - Cells changed
   * - 1
     - +1.0 ps (3 clock leaves upsized)
     - -89.3 ps, 27 slew violations
     - -56.5 ps
     - 5 + 71 + 25
   * - 2
     - +5.4 ps
     - -70.3 ps
     - +4.5 ps
     - 11
   * - 3
     - +5.3 ps
     - -50.6 ps
     - +4.1 ps
     - 8
   * - final check
     - +5.3 ps
     - +0.7 ps
     - +3.6 ps
     - -

The setup misses of rounds 1 to 3 all ran from ``u_clocks/div2_start_q`` on the divider tap
into ``u_cfg/bus_wdata_q``: the hold repair put four HB4 cells (110 ps each at SS) on its one
output net, which also feeds the setup paths.

Sign-off run S6 (``signoff run signoff/mccall_cpd.toml -j 8 --record`` in a clone of the same
commit whose build folder held T10 and L9): 20 checks pass. Setup +0.65 ps, hold +1.9 ps, power
274.06 mW, die 168,530 um2. The SRAM clock buffers cleared equivalence, the RTL comparison,
the final netlist's gate-level runs, power and IR; the trunk rule cleared the 32 M4.W.3 markers.
Each of those checks failed only because its pending row was now stale. Still failing: clock
slew at TT, 63.4 ps on 7 register clock pins of ``clkbuf_leaf_32_clk_div2_regs`` (from 145.6),
and the lane level (S4).

The slow leaf: the SRAM clock buffers joined after the tree stretched that leaf from y = 259 to
y = 356 um (22 sinks), and the change stage's upsizing to BUFx16f does not cure the wire.

Run L10 (lane)
--------------

Built by ``make BUILD=... lane-views`` at six threads in a separate folder.

* Port tap: 39 port registers, 8.1 ps before the mean of 374.5 ps at the tree stage. The first
  source chosen by estimate came out 62.3 ps late; the measured correction moved the tap to
  ``delaynet_3_clk_fast``.
* Leaf splits: 8 leaves whose registers stood over 40 um from their buffer (the first version,
  which also split nets between tree buffers, split 31 and raised the mean by about 100 ps).
* Every chain end (all four feed logic) now has a port buffer.
* Change stage: setup +2.5 ps, hold +1.5 ps, shift hold -0.4 ps before round 1; +13.0, +0.9 and
  +5.9 ps in round 2, which changed nothing.

Sign-off run S7: setup +3.7 ps, hold +0.85 ps in every mode and corner, port buffers pass,
24.07 mW. New failures: 17 shapes of the database missing from the GDS (LVS), 9,253
V1.M2.EN.2 markers (DRC) and 2,360 routing markers. The change stage had handed off
``7_eco_r2_hold``, a timing session's copy of the routed database, because round 2 changed
nothing. Extraction drops the router's patches (the final stage already saves its database
before extracting for that reason): a DEF of that copy has 300 ``RECT`` statements against
72,584 in the routed round's, and 40,608 M2 lines against 463,724. The change stage now hands off
its last routed database.

Two registers still missed the port-skew limit: ``u_clocks/phase_q[0]`` and ``[1]`` (behind
``lane_phase``), 87.5 ps after the mean at SS. The tree stage found the registers behind inputs
only (the path's pin list is not in launch order), and a leaf split had taken these two further
out. Clock slew: 62.6 ps at TT on two ``u_serializer`` registers (from 105.3 ps).

Run L11 (lane, change stage again)
----------------------------------

The change stage's first shift session now also traces each output back through buffers and
inverters to its register and moves a register whose clock comes through buffers alone onto the
port tap, and splits any clock leaf with a pin over 70 ps at SS whose registers stand over 40 um
from its buffer. L11 reran the change stage of L10's routed database with it:

* ``u_clocks/phase_q[0]`` and ``[1]`` moved to the port tap; one leaf split; one leaf upsized.
* Round 1: shift hold -0.4 ps (9 cells with the edits), setup -19.0 ps (3 cells), hold -2.8 ps
  (17 cells). Round 2 changed nothing:
  shift hold +3.5 ps, setup +6.1 ps, hold +4.0 ps. ``7_eco.odb`` is ``7_eco_r1_route``.

The tree stage itself still finds only the input-side port registers; the change stage completes
the tap, so a rebuild from the committed files gives this lane.

Run T11 (top, stopped)
----------------------

T11 took ``u_clocks/div2_start_q`` off the divider tap. At the tree stage and at global route it
met setup (+0.3 ps), but on the routed wires the first round of the change stage read -224.2 ps
of setup from ``u_clocks/frame_sync_q`` into it: its input cone, which it shares with the phase
registers, carried eleven HB4 cells for the tap-to-tree hold. The second round read -56.4 ps.
T11 was also built on L10's lane views, so it was stopped and the flag went back on the tap.

Run L12 (lane, stopped)
-----------------------

L12 ran the change stage on L10's route again with two more edits: the far registers of a slow
leaf grouped by side (a buffer for each group), and the port tap delayed to the mean register in
the first functional session. The tap's registers read 321.2 ps against a mean of 344.7 ps, and
one BUFx2 went ahead of the tap. The first round's hold session then read -56.6 ps and added 86
cells, three of them HB4 behind ``u_clocks/rst_q`` (a port register on the tap), and the second
round read -173.3 ps of setup from it into ``u_pilot_strip``. L12 was stopped; the lane stays
L11, and the tap delay and the grouped split are settings that the lane leaves off, so that its
change stage rebuilds L11.

Sign-off run S8 (lane L11)
--------------------------

``signoff run signoff/cpd_lane.toml -j 6 --record``: 26 checks pass, among them slack (setup
+14.3 ps, hold +2.7 ps in every mode and corner), clocks' port skew at every corner, electrical,
DRC, LVS and routing; 24.07 mW. One fails: clock slew at TT, 69.5 ps on 12 register pins of
``u_serializer``'s gated leaf. Its change-stage split put one buffer at the middle of the far
registers, and they stand on both sides of the leaf buffer (x = 7 to 139 um around a buffer at
51 um).

Run T12 (top, L11's lane views)
-------------------------------

T10's arrangement (the period-start flag on the tap) against L11's views, at eight threads, with
the grouped leaf split and a clock-pin limit of 55 ps at SS in its change stage. The change stage
first ran with the lane's 70 ps limit and was stopped in its first round, because at that limit
it had only upsized ``clkbuf_leaf_32_clk_div2_regs`` again, as in T10; the run that counts split
four leaves (``clkbuf_leaf_32`` into the seven registers 57 um south of its buffer).

.. list-table:: T12's change stage, on extracted wires
   :header-rows: 1

   * - Round
     - Shift hold
     - Setup (SS)
     - Hold (FF)
   * - 1
     - +0.1 ps (5 clock leaves upsized, 4 split)
     - -83.7 ps, 30 slew violations
     - -56.2 ps
   * - 2
     - +4.4 ps
     - -72.2 ps
     - +4.5 ps
   * - 3
     - +4.6 ps
     - -62.5 ps
     - +4.6 ps
   * - final check
     - +4.2 ps
     - -6.5 ps (fails)
     - +4.2 ps

The stage failed on its final check and wrote ``7_eco.odb`` from its third routed round; the final
stage was run on it by make. The misses are the T10 paths from ``u_clocks/div2_start_q``.

Sign-off run S9 (top T12)
-------------------------

``signoff run signoff/mccall_cpd.toml -j 12 --record``: 28 checks pass, 2 fail. Passing: clocks
(port skew, and clock slew at TT at every pin), hold +4.2 ps, electrical, equivalence, the RTL
comparison, the gate-level runs on the final netlist, power 274.47 mW, IR, DRC, LVS, routing,
bench, coverage, mutants, faults and goals. Failing: setup, -6.5 ps on 3 endpoints from
``u_clocks/div2_start_q`` into ``u_cfg/bus_wdata_q`` (the change stage's own final check read the
same -6.5 ps), and levels, because the lane's run S8 fails. Die 168,530 um2, 3,498.8 um2 of the
top's own cells.

Worst setup paths at SS
-----------------------

From the sign-off runs' ``timing/func/SS/setup.rpt``:

.. list-table::
   :header-rows: 1

   * - Level (run)
     - Startpoint
     - Endpoint
     - Arrival
     - Slack
   * - lane (S8)
     - ``cfg_wdata[1]`` (input, budget from the mean register)
     - ``u_cfg/port_wdata_q[1]``
     - 1,054.0 ps
     - +14.3 ps
   * - top (S9)
     - ``u_clocks/div2_start_q`` (divider tap)
     - ``u_cfg/bus_wdata_q[1]``
     - 1,271.8 ps
     - -6.5 ps


Own checks on L11 and T12 with S8's and S9's parasitics
--------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check_floorplan.tcl``
     - pass at both levels; top utilization 51.3%, lane 57.5%
   * - ``check_slvt.tcl``
     - pass, 0.0% at both levels
   * - ``check_scan.py``
     - lane: 4 chains shift; top: 36 chains shift (with the lanes)
   * - ``check_clocks.sh``, lane
     - func SS: ``clk_fast`` skew 121.7 ps (fail), crossing ``clk_fast`` to ``clk_div2`` 85.0 ps
       (fail), insertion 460.5 / 506.1 / 462.3 ps pass; func FF pass (skew 72.2 ps); shift SS:
       skew 161.1 ps and crossing 83.2 ps (fail); shift FF pass
   * - ``check_clocks.sh``, top
     - func SS: ``clk_fast`` insertion 661.5 ps (fail), ``clk_fast`` skew 462.4 ps and ``clk_div2``
       skew 184.2 ps (fail), ``clk_div2`` insertion 699.1 ps, lanes' ``clk_div2`` 703.8 to 707.1 ps
       and ``clk_div4`` 660.0 to 660.8 ps, crossings 54.1 and -65.9 ps pass
   * - ``check_flat_timing.sh``
     - func SS: ``clk_fast`` setup -207.2 ps on 131 endpoints (fail); func FF passes (setup
       +200.9 ps, hold +4.0 ps); shift SS and FF: timing passes (hold +4.9 and +4.0 ps), and 194
       unconstrained endpoints fail the check: the clock gates' ``SE`` pins, which the shift
       helper leaves free of case analysis so that the gates pass the clock
   * - ``check_crossing_arrivals.sh``
     - lanes' ``clk_fast`` to ``clk_div2``: 85.1 ps func SS and 83.3 ps shift SS (fail, from
       ``u_cancel_buffer/estimate_q[8]`` to ``u_canceller/in_q_q[8]``), 40.2 and 39.4 ps at FF;
       every other pair passes, boundary pairs within 84.0 ps (table in ``doc/integration.rst``)

The flat setup miss runs from ``u_cfg/bus_wdata_q[16]`` through the top's ``max_cap2047``
(BUFx24, one driver for the bus bit to all eight lanes) into ``u_lane7/hold6389``, an HB4 that the
lane's hold repair put between the ``cfg_wdata[16]`` pin and its port buffer ``input12``. At SS the
HB4 takes 604.4 ps there.

``make HANDOFF_AS_BUILT=1 handoff`` on L11 and T12 wrote every view; its lane view check fails on
output arcs only (283, 271 and 158 failures at SS, TT and FF; largest +56.0 ps, ``scan_out[0]``).

Unchecked here: the own checks on T10, L10 and T11 (superseded).
