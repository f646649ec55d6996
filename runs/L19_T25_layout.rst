L19 to T25: the realignment change laid out and signed off at both levels
=========================================================================

The RTL of commit c44eca6 (the realignment, core-reset and APB change of commit 0792427, with the
top's period-start flag) had a lane whose sign-off missed one clock pin's slew (run L18, sign-off
S22) and a top whose change stage did not converge (run T23). This pass mends both in the flow,
not in the RTL: lane run L19 (the change stage again, with a leaf split), top trial T24 and top
run T25, judged by sign-off runs S23 (stopped) and S24 (lane), and S25 and S26 (top).

Lane run L19
------------

The lane's change stage now splits a clock leaf that its largest buffer leaves slow (commit
e2c537f). ``make -j 3 lane-views`` at ten threads, from L18's routed database (the change stage's
stamp was the only one that changed), 16:26 to 17:59:

- Round 1, shift session: the same two leaves upsized to BUFx24 as in L18, then three splits,
  each BUFx8 at the middle of its group:

  ::

      eco: clock leaf net3158 split, 4 registers over 40 um from its buffer get one at (6.6, 10.7)
      eco: clock leaf net3158 split, 6 registers over 40 um from its buffer get one at (144.3, 4.3)
      eco: clock leaf net3159 split, 1 registers over 40 um from its buffer get one at (7.4, 11.7)

  The round changed 63 cells (25 shift, 9 func, 29 hold); its route took about 25 minutes.
- Round 2: 14 hold cells (hold -2.7 ps at FF before repair).
- Round 3 found nothing to repair: setup +25.1 ps at SS, hold +23.7 ps at SS and +5.0 ps at FF,
  shift hold +7.7 ps. The stage took 5,236 s, the final stage 136 s, the three view sessions
  224, 208 and 219 s (SS, TT, FF, side by side).

Sign-off run S23 (``-j 3 --record``) was stopped once 28 checks had reported: ``clocks`` passed
every slew item and failed only on the pending row of L18's miss (``nothing fails under the
pending row cpd_lane:clocks:slew/*/TT: remove the row``). Commit 925877d removed the row.

Sign-off run S24 (``signoff run signoff/cpd_lane.toml -j 3 --record``, 18:31 to 19:03):
**SIGNOFF PASS cpd_lane**, 27 checks passed; not applicable: frozen, macros, antenna, rebuilt,
levels, faults, record. Setup +25.1 ps (func SS), hold +5.0 ps (FF), clock slew 58.3 ps at TT
(limit 60; L18: 74.9 ps), port skew 26.7 ps in func (``clk_div2``, against 81.4 ps) and
48.9 ps in shift (against 500 ps), 24.17 mW, IR drop 0.38%, 7,855.7 um2 of cells,
185,522 um of wire.

Own checks on L19 with S24's parasitics:

- floorplan: all checks pass (utilization 57.5%); scan: all 4 chains shift (3,132 bits);
- clocks: the ``clk_fast`` skew misses at SS, as in every lane build since L11: 119.0 ps over the
  6,133 ``clk_fast`` registers in func and 133.8 ps over all 11,811 sinks in shift, against 100
  ps. Every other figure passes: insertion 459.8 ps (``clk_fast``), 479.4 ps (``clk_div2``) and
  442.5 ps (``clk_div4``) at SS; ``clk_div2`` skew 98.8 ps at SS; the ``clk_fast`` to
  ``clk_div2`` crossing 77.6 ps func SS and 75.2 ps shift SS, against 80; every FF figure.

The top's tap crossings
-----------------------

T23's change stage had read -182.0, -58.9 and -90.1 ps of setup at SS into
``u_clocks/div2_start_q/D`` (record L18_T23_realignment). Its routed database of round 2 showed
why. A script read the fan-out of ``u_clocks/phase_q[0]`` there:

::

    phase_q0 net u_clocks\/realign_holds\[0\]
      load hold7146 HB4xp67_ASAP7_75t_R A
      load tap_hold_03139 HB4xp67_ASAP7_75t_R A
      ...
    hold7146 -> hold3169 -> hold7147 -> hold7140 -> hold3170 -> hold3171 -> _22911_
    regs behind hold3171: u_clocks/div2_q/D u_clocks/div2_start_q/D u_clocks/hold_q[0]/D
      u_clocks/phase_q[0]/D u_clocks/phase_q[1]/D u_clocks/phase_seen_q[0]/D

The tree stage's generic hold repair had put six cells (four HB4, two BUFx4) for
``u_clocks/phase_seen_q[0]``, a tree register, ahead of the one gate through which ``phase_q[0]``
also feeds the divider flop, the phase and hold registers and the period-start flag, so the
flag's path carried them and its own tap-crossing delay. ``phase_seen_q``, and the other tree
registers that the tap's registers feed (``since_hold_q``, ``hold_recent_q`` and
``reset_chain[2]``, added with the frame-sync change or not listed before), are now in
``hold_tap_crossing_pins`` (commit a1eaa89), so that each takes its delay on its own path.

Trial T24 (a worktree of commit caea542 with that setting and the top's threads set to five, beside L19,
on L18's views): the tree stage's tap crossings added 45 cells and every listed pin met hold
(``div2_start_q`` -98.3 to +10.4 ps, setup +480.1 ps at FF); global route read ``clk_fast``
setup +0.62 ps at SS (T23: -6.7 ps), ``clk_div2`` +87.5 ps, and hold +10.0 ps or more at FF in
both modes; detailed route 2,662 s with 0 violations. The change stage's first round read shift
hold -4.2 ps, func setup -20.4 ps at ``u_clocks/since_hold_q[1]/D`` (repaired to +2.1 ps) and
hold -28.2 ps at an SRAM's ``wd_in[10]`` (7 cells). T24 was stopped in that round's route when
L19's views were ready.

Top run T25
-----------

``make top-final`` at twelve threads on L19's views, from synthesis (every top stage's stamp had
changed with the views), 18:03 to 19:25:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis, floorplan, grid
     - 18, 19 and 82 s
     -
   * - placement
     - 150 s
     - 50.3% utilization; ``clk_fast`` setup -37.0 ps at SS
   * - tree
     - 84 + 45 s
     - 45 tap-crossing cells, 3,745 hold buffers; ``clk_fast`` setup +7.9 ps at SS, hold
       +9.5 ps at FF
   * - global route
     - 128 + 69 + 66 s
     - ``clk_fast`` setup +1.65 ps, ``clk_div2`` +87.6 ps at SS; hold +10.1 ps (func FF),
       +10.2 ps (shift FF)
   * - detailed route
     - 1,243 s
     - 0 violations
   * - change stage
     - 2,968 s
     - round 1: shift hold -2.5 ps (14 cells: ``div2_start_q`` to SDFHx4, three ``clk_div2``
       leaves upsized, two split), func setup -21.7 ps at ``u_clocks/aligned_q/D`` with 26 slew
       violations (53 cells, setup +4.5 ps), hold -3.0 ps (2 cells); round 2: setup +9.5 ps with
       2 slew violations (24 cells); round 3 found nothing: setup +9.4 ps at SS, hold +35.2 ps at
       SS and +4.2 ps at FF, shift hold +4.2 ps
   * - final
     - 93 s
     - GDS with the lanes' layout merged, 0 errors

Sign-off runs S25 and S26
-------------------------

S25 (``signoff run signoff/mccall_cpd.toml -j 12 --record``, 19:27 to 20:03): **SIGNOFF FAIL
mccall_cpd**, 29 checks passed; failed: faults; not applicable: frozen, antenna, rebuilt, record.
The deliberate fault's patch no longer applied:

::

    ERROR faults       0 of 1 items passed, 0 s
            error late_first_beat: patch exited with 1: 1 out of 2 hunks FAILED -- saving rejects to file rtl/top/east_buffer.sv.rej

Commit d0db3ef writes the same edit against the east buffer of the change (its stream cut had
moved the first hunk's context). ``signoff run signoff/mccall_cpd.toml --only faults`` in a
folder of its own then passed (213 s): the top bench fails on the planted fault.

Every other S25 figure: setup +9.4 ps (func SS; shift +506.6 ps at SS), hold +4.2 ps (FF;
+35.2 ps at SS), clock slew 47.0 ps at TT, port skew 40.1 ps (``clk_div2``, against 81.4 ps),
275.37 mW, IR drop 0.83%, 3,556.1 um2 of cells outside the lanes, 324,598 um of wire, 17,769
cells at synthesis, bench latency 101 cycles with a spread of 0, DRC clean (2,142 s). Mutants: 30
of 30 caught, 19 of 20 in control.

S26 (the same command at ``-j 8``, 20:11 to 21:03, on commit d0db3ef): **SIGNOFF PASS
mccall_cpd**, 30 checks passed (lock, levels, faults and DRC included); not applicable: frozen,
antenna, rebuilt, record. Its figures are S25's (setup +9.4 ps, hold +4.2 ps, 275.37 mW, IR drop
0.83%, clock slew 47.0 ps at TT); faults 185 s, DRC 2,950 s. Mutants: 30 of 30 caught, 19 of 20
in control, survivor 104 (``beat_cut`` of ``u_lane7`` stuck at 0) as before; S26 wrote
``runs/signoff.csv``.

Own checks on T25
-----------------

With L19's lanes and sign-off's parasitics (S24 for the lanes; S25 for the top's clock and flat
checks, S26 for the crossing check, the same layout):

- floorplan (utilization 51.4%, limit 52 +- 2%), SLVT (0.0% at both levels) and scan (all 36
  chains, 3,132 bits) pass.
- Flat timing passes every session, with 0 slew and 0 capacitance violations (release 1.1 had 2
  pins over 320 ps behind lane outputs; the lane's output buffers stand at their pins since
  commit f75ff5d):

  .. list-table::
     :header-rows: 1

     * - Session
       - Setup (ps)
       - Hold (ps)
     * - func SS
       - ``clk_div2`` +9.4, ``clk_fast`` +11.1
       - ``clk_fast`` +23.7
     * - func FF
       - ``clk_fast`` +195.3
       - ``clk_div2`` +4.2, ``clk_fast`` +5.0
     * - shift SS
       - ``clk_fast`` +6,800.4
       - ``clk_fast`` +22.9
     * - shift FF
       - ``clk_fast`` +7,443.0
       - ``clk_fast`` +4.2

- Clocks: the top misses as before on its insertion and skews, and two figures are new misses:

  .. list-table::
     :header-rows: 1

     * - Figure (func SS unless named)
       - T25
       - T20 (release 1.1)
       - Limit
     * - ``clk_fast`` insertion
       - 666.0 ps
       - 670.6 ps
       - 600 ps
     * - ``clk_fast`` skew over every sink
       - 466.5 ps (49,697 sinks)
       - 470.7 ps
       - 100 ps
     * - ``clk_div2`` skew
       - 232.0 ps
       - 201.7 ps
       - 100 ps
     * - ``clk_div2`` insertion
       - 727.3 ps (miss)
       - 699.3 ps
       - 715 ps
     * - ``clk_div2`` to ``clk_fast`` crossing
       - -139.6 ps (miss), ``u_stream/decision_streamed_q`` to ``u_cfg/last_symbol_q[1]``
       - -72.1 ps
       - 80 ps
     * - lanes' divided insertion
       - 645.7 to 685.7 ps
       - 659.6 to 703.7 ps
       - 715 ps

  func FF: ``clk_fast`` skew 326.9 ps, ``clk_div2`` skew 158.3 ps, crossing -123.3 ps; shift SS:
  the ``clk_div2`` registers' ``clk_fast`` insertion 722.4 ps, skew 518.5 ps over 98,789 sinks,
  crossing -134.7 ps; shift FF: skew 339.7 ps, crossing -120.8 ps. The cause of the two new
  misses was not traced in this pass.
- Crossing arrivals: every pair passes in both modes at both corners (in a lane ``clk_fast`` to
  ``clk_div2`` +77.6 ps func SS, lane to top +59.0 ps func SS, top to lane +52.2 ps at FF); the
  table in the integration notes is written from this run's log. A first run of the check, begun
  on S25's parasitics, stopped its shift sessions when S26 wrote the top's parasitics again in
  between (``flat_crossings_SS.txt was written for other netlists, run the func mode first``);
  the whole check was run again on S26's.

Hand-off and release runs
-------------------------

``make -k -j 2 handoff HANDOFF_THREADS=3`` on commit 457b6b4 (21:04 to 21:10, beside the release
runs): every view of the hand-off list was written into ``build/handoff/`` (26 files) from L19
and T25, and the view check passes at every corner:

::

    check_views: compared 874 arc edges, largest difference 0.08 ps (lane_wr_data[0] output fall)
    check_views: PASS SS
    check_views: compared 874 arc edges, largest difference 0.09 ps (lane_wr_data[80] output fall)
    check_views: PASS TT
    check_views: compared 874 arc edges, largest difference 0.09 ps (lane_wr_data[80] output fall)
    check_views: PASS FF

``signoff run --release`` on the same build, each level in a folder of its own, from 21:04 beside
the hand-off run: lane **SIGNOFF PASS cpd_lane**, 28 checks passed (record included; 21:04 to
21:34); top **SIGNOFF PASS mccall_cpd**, 31 checks passed (faults, DRC and record included; 21:04
to 22:09). Neither was run with ``--record``.

What was not run
----------------

- A clean-clone ``make signoff``: the levels were built in one working tree (L19 from L18's
  routed database) and signed off run by run, with the stage stamps matching the committed files.
- No rework of the top's clock tree for the new ``clk_div2`` insertion and crossing misses.
