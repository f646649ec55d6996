T20 and T21: release 1.1, the views' clock-to-output tables, and slew behind lane outputs
=========================================================================================

Release 1.0 (lane run L16, top run T18) signed off at both levels, but flat timing missed the cfg
bus at func SS by 34.6 ps. The commit after it (563cc39) times the views' setup checks with a
150 ps edge, and trial T19 met flat timing on such views. This pass signed that commit off as
release 1.1 (top run T20, sign-off runs S19 and S20), found why the hand-off's view check failed
on the lane's output arcs and corrected the views' clock-to-output tables, and tried a top on the
corrected views (run T21). The corrected views show three lane outputs whose slew the writer's
tables had hidden, and flat timing now finds them on both releases.

The release run (T20, S19, S20)
-------------------------------

A fresh clone of the repository at commit 6c93c8a (563cc39 and two commits of records and README
only), with ``build/`` linked to an empty folder into which the lane build of release 1.0 (run
L16) was copied. None of the lane's stage inputs changed since L16 (the clone's ``make`` found
every lane stage up to date by its content stamps and rewrote only the three view sessions, whose
script had changed). ``make signoff SIGNOFF_FLAGS="-j 14 --record"`` ran from 20:14 to 23:21 (187 minutes, beside
run T21 until 22:50); it ended with exit 1, from the own clock checks:

- The lane's three view sessions (54, 53 and 53 s) and the top, run T20, from synthesis to GDS
  in 120 minutes: detailed route 1,073 s with 0 violations, the change stage 4,354 s over three
  rounds (its last extracted check: setup +2.9 ps at SS, hold +5.2 ps at FF in func and shift).
  T20's final netlist, synthesized netlist and lane views are byte for byte those of trial T19.
  Global route read -0.92 ps at SS, as T19's.
- Sign-off run S19 (lane, L16), whole, ``-j 14 --record``: **SIGNOFF PASS cpd_lane**, 27 checks
  passed (lock included); not applicable: frozen, macros, antenna, rebuilt, levels, faults,
  record. Setup +22.7 ps (func SS), hold +4.2 ps (FF), clock slew 59.45 ps at TT, 24.07 mW, IR
  drop 0.31%, 7,860.3 um2 of cells, 185,095 um of wire: S17's figures.
- Sign-off run S20 (top, T20), whole, ``-j 14 --record``: **SIGNOFF PASS mccall_cpd**, 30 checks
  passed (lock, levels, faults and DRC included); not applicable: frozen, antenna, rebuilt,
  record. Setup +2.9 ps (func SS), hold +5.2 ps (FF; +31.4 ps at SS), shift setup +493.0 ps at
  SS, clock slew 45.8 ps at TT, 274.47 mW, IR drop 0.82%, 3,551.8 um2 of cells outside the lanes,
  325,457 um of wire, 0 DRC and router violations, bench latency 101 cycles. Both runs wrote
  ``runs/signoff.csv``.
- ``signoff run --release`` on the same build, each level in a folder of its own: lane
  **SIGNOFF PASS cpd_lane**, 28 checks passed (record included); top **SIGNOFF PASS
  mccall_cpd**, 31 checks passed (faults and record included). Neither was run with
  ``--record``; they took 10 and 30 minutes.

Own checks of the release run (``make signoff``, scripts of commit 6c93c8a):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan, scan shift (4 and 36 chains), SLVT
     - pass at both levels
   * - Flat timing (setup and hold only at this commit)
     - **every session passes**: func SS ``clk_fast`` setup +0.6 ps, hold +23.4 ps; func FF hold
       +4.2 ps; shift SS and FF pass (T18: -34.6 ps on 6 endpoints)
   * - Lane clocks (L16)
     - as L15 and L16: ``clk_fast`` skew 106.3 ps func SS and 132.8 ps shift SS (miss); FF passes
   * - Top clocks (T20), func SS
     - ``clk_fast`` insertion 670.6 ps (miss, 600), ``clk_fast`` skew 470.7 ps over 49,680 sinks
       and ``clk_div2`` skew 201.7 ps (miss, 100); divided insertions 699.3 ps (top) and 659.6 to
       703.7 ps (lanes) (pass); ``clk_div2`` to ``clk_fast`` crossing -72.1 ps (pass)
   * - Top clocks (T20), func FF and shift
     - skews miss as at SS (330.2 ps FF, 497.2 ps shift SS); the ``clk_div2`` to ``clk_fast``
       crossing -82.5 ps func FF (miss, 80), -67.5 ps shift SS and -79.9 ps shift FF (pass)
   * - Crossing arrivals (flat)
     - every pair passes in both modes and corners: in a lane +68.4 ps (func SS), lane to top
       -78.1 ps (shift SS), top to lane +45.1 ps (func FF); table in ``doc/integration.rst``

``make -k -j 3 handoff HANDOFF_THREADS=4`` in the release clone after ``make signoff`` (23:21 to
23:29): every view of the hand-off list was written into ``build/handoff/`` (26 files) from L16
and T20. The view check of this commit fails at every corner, 574, 562 and 467 mismatches at SS,
TT and FF (largest +47.85 ps, ``cfg_wdata[3]`` setup fall): it timed the lane's inputs with an
ideal edge, while the views' setup checks have a 150 ps edge since 563cc39, and it fails the
writer's output arcs. The check of commit 2a33519 on the same files (by hand, each corner in a
session of its own): every setup and hold arc within tolerance, and 284, 271 and 162 output arc
edges outside (largest -27.78, -17.46 and -11.96 ps, all ``lane_symbol_num[1]`` rise; at SS the
model is 27.7 ps under to 10.2 ps over the lane), as on release 1.0's L16.

Slew behind three lane outputs
------------------------------

The corrected views (next section) put ``lane_symbol_num[1]``'s slew at its pin at 162.3 ps with
2.88 fF on it and at 339.4 ps with 23.04 fF, where the writer's table has 21.2 and 90.6 ps; on
T21 the pins behind it read 374 to 407 ps. Flat timing, which reads the lanes' netlists and
parasitics, now judges slew and capacitance at every cell pin against the kit's limits (commit 128d9fa):

.. list-table::
   :header-rows: 1

   * - Run (parasitics)
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - T18, release 1.0 (S18, S17)
     - 4 slew violations, up to 506.9 ps at ``u_bank6/done_num_q[1]/D`` (limit 320)
     - not run
     - not run
     - not run
   * - T20, release 1.1 (S20, S19)
     - 2 slew violations: ``wire2350/A`` 361.6 ps, ``u_bank6/done_num_q[1]/D`` 339.8 ps
     - pass
     - the same 2 pins
     - pass

Every other item of those sessions passes, capacitance included. Sign-off and the top's own
sessions time the top on the views and cannot see these pins. The cause is in the lane: three
outputs have their last driver far from the pin. ``lane_symbol_num[1]``'s BUFx4 stands 130 um
inside the lane behind 26.1 fF of wire, and ``lane_symbol_error`` and ``lane_symbol_num[0]``
leave the lane at 147.4 and 139.5 ps with 2.88 fF on the pin (every other output under 47 ps).
The remedy is the lane's output buffers at their pins; it needs a lane run and a top run.

The views' clock-to-output tables
---------------------------------

Cause, measured on L16's final database at SS with its view SPEF:

- ``write_timing_model`` times each output with no external load and adds the driver's delay
  from no load to the table's load; the lane's own wire stays out of the driver's load.
  ``lane_symbol_num[1]``: 599.3 ps at 2.88 fF in the writer's table, 625.4 ps on the lane; 894.6
  against 1,147.0 ps at 184.3 fF.
- OpenSTA keeps a port's external load as it stood when the net's parasitics were first timed
  and does not apply a later ``set_load``: the same pin reads 631.5 ps for 0, 2.88 and 23.04 fF
  set after the SDC's 5 fF, and 617.0 and 684.2 ps with 0 and 23.04 fF set before the SPEF is
  read; a larger load set later takes the wire out (30 fF: 0.00 ps from driver to pin). The
  message of commit 2a33519 read the first of these as OpenSTA dropping loads below the net's
  capacitance, and said that the view check had timed the lane at no load; the probes with the
  load set before the SPEF show that the check's 5 fF had been applied. The view sessions, which
  time seven loads in one session, put each load into the parasitics and read them again.
- The view check timed the lane's inputs with an ideal edge, while since 563cc39 the views' setup
  checks are written with a 150 ps edge: on release 1.0's views it reads 290 setup arcs apart
  (largest -47.85 ps, ``cfg_wdata[3]``) once it times the inputs as the views do.

Fix (commit 2a33519): ``flow/scripts/view_outputs.tcl`` replaces each clock-to-output table of
the lane's views by the lane's own timing, each load of the table's index put into the
parasitics at the port's node, with the divided clocks' source latency through the divider as the
writer's arcs have it. The view check times the inputs as the view sessions do and puts its 5 fF
at the ports' nodes. Run by hand on L16's final database in a scratch folder (the same files as
T21's views, compared byte for byte): the check passes at SS, TT and FF (largest -0.21, -0.11 and
+0.09 ps), and on release 1.0's views it fails with 574 mismatches at SS (290 setup, 284 output
arcs). Each view session now takes about 150 s (54 s before).

Run T21 (trial): the top on the corrected views
-----------------------------------------------

A fresh clone of commit 2a33519 with L16's lane build copied in, ``make signoff`` at eight
threads beside the release run (20:27 to 22:50): placement as T20's; global route ``clk_fast``
setup +0.21 ps at SS (T20: -0.92 ps); detailed route 1,624 s with 0 violations. The change stage
found 67, 31 and 28 slew violations in its three rounds and inserted buffers, and its last
extracted check read setup -0.8 ps at SS, 13 slew violations and hold +5.6 ps at FF, so the stage
failed (4,912 s) and ``make signoff`` stopped there. The 13 pins (``report_check_types
-max_slew`` on round 2's routed database with round 3's SS parasitics) are repair buffers'
inputs and the ``u_bank`` registers ``done_num_q[1]`` and ``done_error_q``. Three were traced:
``wire2351/A`` (407.1 ps) is the first buffer behind ``u_lane7/lane_symbol_num[1]``, 37.5 um
north of the lane's pin, ``wire2362/A`` the first behind ``u_lane6``'s, 44 um north, and
``u_bank1/done_num_q[1]/D`` (374.7 ps) takes ``u_lane1``'s pin straight, 28 um away. The repair
put no buffer at the pins; why it or the legalizer placed them so far was not examined. T21 was
not built to GDS.

Run L17 (trial): the lane's output buffers at their pins
-------------------------------------------------------

Commit f75ff5d holds each output's port buffer at its pin during global placement
(``flow/cpd_lane/place_held.tcl``), as the lane already holds its clock unit beside the
``clk_fast`` pin. ``make lane-views`` at six threads in a clone of that commit, the build folder
seeded with L16's stages (synthesis to global route ran again, since the lane's settings are an
input of every stage). 143 of the 147 outputs have a BUFx4 port buffer on their own net and were
held; the other four are driven otherwise and were left to the placer.

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - L16
     - L17
   * - Worst output slew at the pin, placement parasitics, SDC load (placement)
     - 260.9 ps (``lane_symbol_num[1]``)
     - 34.1 ps (``scan_out[0]``; ``lane_symbol_num[1]`` 31.0 ps)
   * - The same on the global-route database
     - 261.2 ps
     - 33.2 ps
   * - ``clk_fast`` setup, placement / tree / global route
     - +42.2 / +13.2 / +1.77 ps
     - +17.3 / -0.15 / +1.01 ps
   * - Shift hold at FF after global route (before the change stage)
     - +1.35 ps
     - -17.0 ps

The path of ``lane_symbol_num[1]`` now runs from its inverter through a placement buffer to the
port buffer at the pin (5.1 fF on the port buffer, 0.2 ps of wire to the pin).

L17 went on to GDS (``make lane-views`` from 23:36 to 01:29): detailed route 2,372 s with
0 violations; the change stage's first round found setup -28.9 ps at SS, hold -18.8 ps at FF and
-98.9 ps in shift (L16: -13.1, -3.1 and -83.8 ps) and changed 249 cells; its second round found
nothing to repair (setup +0.8 ps at SS, hold +6.3 ps at FF, shift hold +6.7 ps), 2,936 s in all.
Its views (commit f75ff5d, with the lane's own output tables) give the worst output slew at SS as
25.6 ps at 2.88 fF and 97.9 ps at 23.04 fF (``scan_out[0]``; ``lane_symbol_num[1]`` 23.7 and
97.0 ps), against 162.3 and 339.4 ps on L16. The held buffers cost the lane setup margin: +0.8 ps
at the change stage against L16's +22.7 ps at sign-off.

The view check of commit f75ff5d on L17's views (by hand, a session a corner) passes at SS, TT
and FF (largest -0.08, -0.03 and -0.01 ps). Sign-off run S21 of L17 (``signoff run -j 12 --out``
in a clone of f75ff5d, not of record): **SIGNOFF FAIL cpd_lane**, 26 checks passed; ``clocks``
fails on clock-pin slew at TT, 98.5 ps on ``u_west_rx/abort_delay_q[12][1]/CLK`` and 10 of
11,811 pins over 60 ps in both modes, and ``record`` fails because setup (+0.8 ps) is more than
16.3 ps from the recorded +22.7 ps. Setup +0.8 ps, hold +6.3 ps, 24.12 mW, IR drop 0.36%,
7,907.3 um2 of cells (L16: 7,860.3), 0 DRC markers. The held buffers moved the placement around
a leaf of ``u_west_rx``'s clock, and the change stage's leaf split did not bring it back; L17
is not a lane to build a top on until its clock slew passes.

What was not run
----------------

- A top on lane L17, and so a build of the current commit at the top. L17 fails sign-off on clock
  slew (S21), which was not worked on.
- Flat timing with the slew judgment on T18 in the sessions other than func SS.
- A whole sign-off of T21.
- The top's hand-off models keep the writer's clock-to-output tables, and were not compared with
  the top's own timing.
