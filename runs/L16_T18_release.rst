L16 to T19: slew limits on the lane's views, and the release run
================================================================

Run T16 on L15's views signed off (S16), but flat timing at func SS read -158.1 ps of
``clk_fast`` setup on 87 endpoints, all from the top's cfg bus into the lanes' cfg port
registers. This pass found why the views met those paths, added a slew limit to every data input
of the views, tried it on L15's views (run T17), and then made the release run from a clean
checkout (lane run L16, top run T18, sign-off runs S17 and S18). A last trial (run T19) times the
views' setup checks with an edge at the limit.

Cause: the views' inputs had no slew limit
------------------------------------------

The worst flat path (``u_cfg/bus_wdata_q[0]`` to ``u_lane7/u_cfg/port_wdata_q[0]``, flat timing
at func SS with sign-off S16's and S14's parasitics, ``report_checks -fields {slew cap}``):

.. code-block:: text

     8  141.9   42.0   56.6  781.9 v wire1998/Y (BUFx24_ASAP7_75t_R)
               930.3  310.5 1092.4 v u_lane7/input5/A (BUFx4_ASAP7_75t_R)
     1    0.7   60.9  216.6 1309.0 v u_lane7/input5/Y (BUFx4_ASAP7_75t_R)
     1    0.8   34.6  121.4 1430.4 v u_lane7/hold4526/Y (HB4xp67_ASAP7_75t_R)
                            -158.1   slack (VIOLATED)

The same bit into ``u_lane0`` arrives at 147.5 ps of slew and meets by +255.3 ps. One BUFx24 drives
the bit to all eight lanes, and the far lane's pin sees 930 ps of slew after 310 ps of wire.

The lane's timing model gives each check at an input a scalar (``cfg_wdata[0]``: setup -182.1 ps
rise, -166.2 ps fall at SS), written with an ideal edge at the port, and leaves the pins the
library's ``default_max_transition`` of 4,000 ps. The top's repair therefore saw no slew
violation at any lane input, and the sign-off command, which times the top on the views, met these
paths (its worst path, the cfg bus into ``u_lane7/cfg_wdata[25]``, at +3.8 ps). With sign-off S16's SS parasitics, 237 of the 1,200 lane inputs
of T16 stood over 150 ps and 175 over the kit's 320 ps, up to 1,285 ps (``u_lane0/scan_in[0]``);
the top's own cell inputs stood at 312.9 ps at most (rise).

Fix: ``flow/scripts/view_limits.tcl`` adds ``max_transition : 150`` to every data input of a
timing view after ``write_timing_model``: the lane's three view sessions and the top's hand-off
models. The lane's stages do not read it, so the lane's layout is unchanged. OpenSTA reads the
limit: T16's netlist and S16's SS parasitics with the limited SS view give 237 slew violations.

Run T17 (top on L15's views with the slew limit; trial)
-------------------------------------------------------

``make views top-final`` at eight threads in a worktree of commit 878998f's flow, with a copy of
L15's lane build (the lane's stages unchanged, its three view sessions run again with the limit;
every other line of the views is unchanged). Placement's repair found 432 slew and 31
capacitance violations and inserted 1,651 buffers in 414 nets (T16's placement: 408 and 1,359 in
387). With placement parasitics on the global-route database, no lane input stood over 85 ps
(``u_lane7/scan_in[0]``). Global route: ``clk_fast`` setup -0.7 ps at SS (T16: +0.1 ps), hold
+13.8 ps at FF, 374,827 um of wire (T16: 374,132). Detailed route: 0 violations (1,234 s). The
change stage ran three rounds and took round 3's route: its last extracted check read setup +6.2
ps at SS, hold +4.8 ps at FF in func and +4.8 ps in shift.

Sign-off of T17 (``signoff run -j 6 --out``, from the worktree, not a sign-off of record): every
check of the top passes but ``levels`` and ``record``, both for the trial folder's sake: it held
no lane sign-off, so ``levels`` found no run that judged the lane's GDS, and the power check,
which takes each lane's power from the lane's own sign-off report, gave 81.94 mW against the
recorded 274.47 mW. Lock was not applicable outside the project's checkout. Setup +6.2 ps, hold
+4.8 ps, electrical passes with the limit on the lanes' inputs, DRC passes (2,680 s).

Flat timing on T17 with its sign-off parasitics and S14's lane: func SS ``clk_fast`` setup -34.7
ps on 6 endpoints (T16: -158.1 ps on 87), all in the cfg port registers of ``u_lane6`` and
``u_lane7``; func FF, shift SS and shift FF pass. The worst path now arrives sharp at the lane
(six repeaters, 37.3 ps of slew into ``u_lane7/input32``):

.. code-block:: text

     1   10.5   37.3   53.8 1056.4 ^ load_slew2248/Y (BUFx6f_ASAP7_75t_R)
     1    5.6   32.4   71.3 1127.7 ^ u_lane7/input32/Y (BUFx4_ASAP7_75t_R)
     1    5.7  140.2  146.2 1273.9 ^ u_lane7/hold6437/Y (HB4xp67_ASAP7_75t_R)
                      -48.4 1242.9   library setup time
                            -34.7   slack (VIOLATED)

What is left is the model: its setup arcs are taken with an ideal edge at the port and without
the 5% derates, and the top's change stage met the path by +6.2 ps on them.

The release run (L16, T18, S17, S18)
------------------------------------

A fresh clone of the repository at commit e83bc64, with ``build/`` linked to an empty folder,
ran ``make lane-views`` at six threads (run L16, 14:51 to 16:24, 92 minutes beside run T17). The
clone was then brought to commit d08f168 (``git pull``, a fast-forward that changes the views'
script, ``flow/scripts/view_limits.tcl``, the Makefile's sign-off flags and the integration guide,
and none of the lane's stage inputs) and ran ``make signoff SIGNOFF_FLAGS="-j 14 --record"``.
make found every lane stage up to date by its stamps, ran the lane's three view sessions again
(with the slew limit) and built the top (run T18, 16:32 to 18:24), then signed off both levels
and ran the own checks. So the lane was built from e83bc64 and the top from d08f168; commit
d08f168 leaves every input of the lane's stages as e83bc64 has it, so a clean checkout of d08f168
gives the same lane.

Run L16 is run L15 again: its three views, written before the slew limit, are byte for byte the
views of L15, and its change stage took round 1's route as L15's did (round 2 changed nothing).

Run T18 (top): placement as T17's; detailed route 1,168 s with 0 violations; the change stage ran
three rounds (4,404 s) and took round 3's route, its last extracted check reading setup +6.3 ps at
SS, hold +4.8 ps at FF in func and +4.8 ps in shift (T17: +6.2, +4.8, +4.8). T18 had the same
inputs as T17 (the views and the synthesized netlist match byte for byte) and the same figures
up to global route, but its change stage read up to 1.2 ps apart from T17's (round 3: setup +4.4
against +5.6 ps), so the two runs are not identical.

Time taken: ``make lane-views`` 92 minutes (L16); ``make signoff`` 178.5 minutes (16:32 to
19:31: the lane's views, T18 from synthesis to GDS in 112 minutes of which the change stage took
73, S17, S18 and the own checks); ``make handoff`` under 4 minutes. ``make signoff`` ended with
exit 1, from the own clock and flat timing checks below.

Sign-off run S17 (lane, L16), whole, with ``-j 14 --record``: **SIGNOFF PASS cpd_lane**, 27
checks passed (lock included); not applicable: frozen, macros, antenna, rebuilt, levels, faults,
record. Every figure is S14's: setup +22.7 ps (func SS), hold +4.2 ps (FF), clock-pin slew 59.45
ps at TT, 24.07 mW, IR drop 0.31%, 7,860.3 um2 of cells, 185,095 um of wire.

Sign-off run S18 (top, T18), whole, with ``-j 14 --record``: **SIGNOFF PASS mccall_cpd**, 30
checks passed (lock, levels, faults and DRC included); not applicable: frozen, antenna, rebuilt,
record. Setup +6.3 ps (func SS), hold +4.8 ps (FF; +34.7 ps at SS), shift setup +484.3 ps at SS,
clock-pin slew 44.5 ps at TT, 274.47 mW, IR drop 0.82%, 3,557.9 um2 of cells outside the lanes,
327,420 um of wire, 0 DRC and router violations, bench latency 101 cycles. The lanes' inputs now
meet the views' 150 ps in the electrical check. Both runs wrote their figures to
``runs/signoff.csv``.

Own checks of the release run (``make signoff``, after S17 and S18):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan, scan shift (4 and 36 chains), SLVT
     - pass at both levels (lane utilization 57.6%)
   * - Flat timing
     - func SS ``clk_fast`` setup -34.6 ps on 6 endpoints (miss; T16: -158.1 ps on 87), hold
       +22.5 ps; func FF, shift SS and shift FF pass
   * - Lane clocks (L16)
     - as L15: ``clk_fast`` skew 106.3 ps func SS and 132.8 ps shift SS (miss); FF passes
   * - Top clocks (T18), func SS
     - ``clk_fast`` insertion 671.9 ps (miss, 600), ``clk_fast`` skew 472.1 ps over 49,680 sinks
       and ``clk_div2`` skew 204.5 ps (miss, 100); divided insertions 658.7 to 703.0 ps (pass);
       crossings +47.8 and -75.2 ps, boundaries -31.8 to +43.4 ps (pass)
   * - Top clocks (T18), func FF and shift
     - skew misses as at SS; the ``clk_div2`` to ``clk_fast`` crossing -84.3 ps func FF and -81.7
       ps shift FF (miss, 80); shift SS -70.8 ps (pass)
   * - Crossing arrivals (flat)
     - every pair passes in both modes and corners: in a lane +68.4 ps (func SS), lane to top -74.7 ps (shift SS), top to lane +46.2 ps (func FF); table in ``doc/integration.rst``

``make -j 3 handoff HANDOFF_THREADS=4`` in the release clone after ``make signoff`` (run twice:
the first stopped its other jobs when the FF view check failed, the second with ``-k`` wrote the
top's sessions): every view of the hand-off list was written into ``build/handoff/`` from L16 and
T18, the top's models with the 150 ps limit on their 915 data inputs. The view check fails as it
did on L15, on the lane's clock-to-output arcs: 284 arc edges at SS (largest -27.78 ps on
``lane_symbol_num[1]``), 271 at TT (-17.46 ps) and 162 at FF (-11.96 ps); pins, size and every
setup and hold arc match.

Run T19 (trial): setup arcs with an edge at the limit
-----------------------------------------------------

T17 and T18 left the model's setup arcs as written with an ideal edge, which a 150 ps edge at
the port makes later inside the lane, and the arcs leave out the 5% derates. The view sessions now
time each data input with a 150 ps edge for setup and an ideal one for hold
(``set_view_input_slews`` in ``flow/scripts/view_limits.tcl``, in the lane's view sessions and the
top's hand-off); the model is then safe for any edge within the limit, since a slower edge only
delays the data into the lane. ``cfg_wdata[5]``'s setup arc at SS went from -104.9 ps to -58.6 ps.

``make views top-final`` at eight threads (the last stages at nice 19 beside the release run) in a
worktree of commit d08f168 with this change and a copy of L15's lane build. Global route:
``clk_fast`` setup -0.9 ps at SS (T17: -0.7 ps). The change stage's last extracted check: setup
+2.9 ps at SS. ``signoff run --only slack,electrical,clocks`` on T19 (not a sign-off): all three
pass, setup +2.9 ps, hold +5.2 ps (FF), clock slew 45.8 ps. Flat timing with sign-off's
parasitics of T19 (``--only parasitics``) and S17's lane: **every session passes**, func SS
``clk_fast`` setup +0.6 ps and hold +23.4 ps, func FF hold +4.2 ps, shift SS and FF pass.

T19 is not the release: the change came after the release run had built its top, and a whole
sign-off of T19 was not run. A build of the current commit gives T19's top, not T18's.

What was not run
----------------

- A whole sign-off of T19, its clock and crossing checks, and ``make handoff`` on it.
- The ``--release`` bars of the sign-off command: neither S17 nor S18 was run with
  ``--release``.
- The lane's ``clk_fast`` skew and the top's clock targets were not worked on in this pass.
