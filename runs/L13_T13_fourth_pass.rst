L13 and T13: hold cells off the lane's inputs, the period-start flag on the tree
===============================================================================

The third pass left three sign-off failures (S8, S9): clock slew at TT on one split leaf of the
lane, the top's setup from ``u_clocks/div2_start_q`` (-6.5 ps), and the top's level check on the
lane. Flat timing failed on hold cells that the lane's hold repair had put between its
``cfg_wdata`` pins and their port buffers. This pass rebuilt both levels with make from the
committed flow: the lane from synthesis (its stamps no longer matched the committed settings, so
make rebuilt it whole), the top from synthesis on the new lane views.

What changed in the flow
------------------------

- Placement (``place_keep_input_port_nets``, lane only) marks each input net whose one load is the
  port buffer as untouchable, so that no later repair puts a cell between a pin and its buffer.
  On L11's routed database a hold repair with the nets so marked met hold (+5.3 ps on placement
  parasitics) with none of the 540 HB cells that L11 had on 147 input nets.
- The lane's change stage keeps those nets, removes any hold cell found on them, and releases the
  input nets whose one load is not a port buffer (``scan_in[0]`` and ``scan_in[1]`` feed their
  chain's first flop directly and need their hold delay there in shift).
- The lane's change stage judges clock pins at 55 ps at SS and splits slow leaves by side, as the
  top's does; neither edit touches the port tap (``eco_clock_fixed_drivers``).
- The top's period-start flag ``u_clocks/div2_start_q`` leaves the divider tap. Its data pin is
  listed in ``hold_tap_crossing_pins``: before every hold repair, ``flow/scripts/tap_crossings.tcl``
  puts delay cells on that pin's own net until its hold slack reaches the margin, so that the
  generic repair does not delay the cone that the pin shares with the tap's registers (run T11).
  The top's change stage gives the flag an SDFHx4 again.

Trials that decided the changes
-------------------------------

Lane, change stage at the default 70 ps clock-pin limit (stopped in its first route)
   Round 1 read -9.1 ps of setup and -36.6 ps of hold before repair; no leaf was split. Stopped to
   judge the lane's clock pins at 55 ps, because L11 had left a pin under 70 ps at SS at 69.5 ps
   at TT.

Lane, change stage at 55 ps (stopped in round 2)
   The shift session upsized the port tap (BUFx12 to BUFx16f); its registers came earlier, the
   hold session put four HB4 cells on ``u_clocks/rst_q``'s one output net, and round 2 read
   -248.3 ps of setup from it into ``u_pilot_strip/stage_frame_q`` (extracted wires of round 1).
   Round 2 also read -106.1 ps of shift hold at SS from ``scan_in[0]`` into
   ``u_lane_tx/in_progress_q[3]/SI``, which no session could mend: placement had kept that net,
   whose one load is the flop. Both led to the last two changes above.

Lane, change stage at 55 ps with the port tap left alone (stopped by an error in round 2)
   Round 1 read -2.2 ps of setup, -19.0 ps of hold and, in shift, -105.9 ps (the scan input, now
   released and mended: round 2 read +6.4 ps). The shift session split the leaf of
   ``clock_leaf_split_43173`` by side into three groups, among them five registers at the west end.
   Round 2 read -55.7 ps of setup from ``u_clocks/rst_q`` into ``u_pilot_strip/stage_frame_q``
   through two HB4 cells on rst_q's output net (one from the tree stage, one from round 1's hold
   session), and its setup repair stopped on RSZ-0074 (a rerouted net whose global route reached
   one of its three pins). At FF the worst hold from rst_q was +53.2 ps by then. On the routed
   wires before any change, only two clock pins of ``u_serializer`` read over 60 ps at TT (64.4
   ps), both on that leaf, and every other pin under 57 ps. The lane's change stage therefore
   upsizes slow leaves and splits none, and a setup repair that stops on RSZ-0074 runs again
   without rebuffering.

Top, trial on L11's views to global route (``/var/cache`` folder of its own, stages run by hand)
   The tap crossing put five HB4 cells on the flag's data pin at the tree stage (hold at SS from
   -379.0 to +12.8 ps, setup +371.1 ps) and three more at FF (-71.4 to +37.1 ps); at global route
   the pin read +197.7 ps of hold and +14.6 ps of setup at SS, and no cell went into the shared
   cone. The flag's paths into ``u_cfg/bus_wdata_q`` met setup by 1.2 ps: as an SDFHx1 the flag
   took 144.9 ps to its output, which led to the SDFHx4 in the change stage. The worst top path,
   ``u_cfg/bus_wdata_q[24]`` into ``u_lane7/cfg_wdata[24]`` (-11.5 ps on L11's views), ends at the
   lane pin with 769.2 ps of slew: one BUFx24 drives that bus bit to all eight lanes.

Top, trial with a 150 ps slew limit in both SDCs (rejected)
   ``set_max_transition 150 [current_design]`` made placement's repair find 2,331 slew violations
   and insert 6,354 buffers (411 and 1,383 without it), and detailed placement failed (DPL-0036):
   the long nets run beside and across the lanes, where no row is free. The limit was taken out
   again; the bus needs repeater rows along the lanes' west pins, which the floorplan does not
   have.

Run L13 (lane)
--------------

The first build (commit 89585f1, sign-off run S10) came from ``make lane-views`` at six threads:
synthesis to the views, stage times placement 147 s, tree 106 s and 36 s, global route 58, 47 and
40 s, detailed route 2,066 s, change stage 2,247 s, final 66 s, views 70 to 76 s a corner.
Placement kept 147 input nets. Its change stage met setup (+9.7 ps) and hold (+4.2 ps at FF) in
its second round; S10 failed hold at every corner on one endpoint (``scan_in[1]`` into
``u_accumulator/g_held[2].held_q[0][55]/SI``, -3.9 to -6.2 ps: sign-off times an input from the
mean register arrival) and clock slew at TT (68.1 ps on ``u_clocks/frame_sync_q``, 9 pins over 60
ps, all on the port tap's eastern registers after the change stage moved the two phase registers
onto it; the same pins read 50.4 ps and under before the change stage). Every other check passed,
DRC, LVS and routing among them.

A trial that upsized the port tap was stopped in its first route: the first round's sessions
timed the port registers on the tap's unrouted net (13.2 fF in place of 41.1 fF), read -93.5 ps of
setup and -82.6 ps of hold from it and added 115 hold cells. The port tap stays as the tree stage
built it.

The final build (commit 0b2edb3) reran the change stage from the same route, with the scan
inputs' first flops taking their hold delay on their own pins at 15 ps over the margin (make had
also rerun the tree and global-route stages, whose inputs had changed by the hold-delay script; the
routed database's stamp came out the same, so detailed routing was not repeated).

.. list-table:: L13's change stage (final build), on extracted wires
   :header-rows: 1

   * - Round
     - Shift hold (both corners)
     - Setup (SS)
     - Hold (FF)
     - Cells changed
   * - 1
     - -105.9 ps (``scan_in[0]``, released)
     - -9.1 ps
     - -19.0 ps
     - 25 + 3 + 31 (one HB4 removed behind ``u_clocks/rst_q``; 13 and 6 delay cells on the own
       pins of ``stretch_q[0]`` and the two first scan flops; two port registers moved to the
       tap; two leaves upsized)
   * - 2
     - +3.6 ps
     - +7.7 ps, no slew or capacitance violation
     - +5.7 ps
     - 0

The first round's detailed route left no violation; the second round changed nothing, so the
stage handed off round 1's routed database (2,352 s). Final utilization 57.6% (own floorplan
check: 7,899.3 um2 of cells over 13,720.2 um2 of core; every floorplan, pin and chain item
passes).

Run T13 (top, on the views of the first L13; stopped at detailed routing)
------------------------------------------------------------------------

``make top-final`` at eight threads from commit 89585f1 on the views of L13's first build (the one
that sign-off run S10 judged); stopped when its detailed route had started, because the lane was
changed again after S10. Utilization 50.2% after placement, 51.2% at global route. At global route
``clk_fast`` met setup by 1.6 ps at SS (``u_clocks/reset_in_q`` into ``reset_chain[1]``, then the
cfg bus into ``u_lane7/cfg_wdata``) and hold by 41.4 ps at SS and 13.6 ps at FF; the period-start
flag's paths were no longer among the worst. Its data pin took five HB4 cells at the tree stage's
slow session (hold -380.7 to +11.1 ps) and three at its fast session (-73.2 to +35.2 ps), and read
+195.3 ps of hold and +17.8 ps of setup at SS at global route: the cells that the fast corner needs
leave the slow corner only 17.8 ps. The top is not rebuilt on the final lane in this pass.

Sign-off runs S10 and S11 (lane)
--------------------------------

``signoff run signoff/cpd_lane.toml --record``, whole, at six (S10) and ten (S11) cores, on the
first and the final build of L13.

.. list-table::
   :header-rows: 1

   * - Item
     - S10 (first L13)
     - S11 (final L13)
   * - Setup, every mode and corner
     - +9.7 ps
     - +7.7 ps
   * - Hold
     - -6.2 ps at FF in func (-3.9 SS, -4.5 TT), one endpoint: ``scan_in[1]`` into
       ``u_accumulator/g_held[2].held_q[0][55]/SI``
     - -18.5 ps at SS in func (-12.9 TT, -12.3 FF; -0.1 ps at FF in shift), the same endpoint
   * - Clock-pin slew at TT
     - 68.1 ps on ``u_clocks/frame_sync_q``, 9 pins over 60 ps (the port tap's eastern registers)
     - 67.95 ps, the same 9 pins
   * - Power
     - 24.06 mW
     - 24.06 mW
   * - Every other check
     - passes (DRC, LVS, routing, equivalence, the RTL comparison, gate-level runs, electrical,
       crossings, bench, mutants, IR)
     - pass, the same as S10 (25 checks in all)

S11's hold path: the input is timed from 200.7 ps, the clock arrival of a ``clk_fast`` register
at FF, and reaches the first flop's SI at 257.6 ps through the four HB1 cells that the change
stage put on that pin; the ``clk_div2`` flop captures at 254.1 ps, and with 8 ps of uncertainty
and 7.8 ps of hold time the path misses by 12.3 ps. The change stage read +24.8 ps on the same
pin after those cells, 37 ps more than sign-off: its own timing does not start the input from the
mean register arrival. In S10 one HB4 from the generic repair stood there instead (53.4 ps),
and the capture clock was 6 ps earlier. Not repaired in this pass: the next change to the lane
should time its ports as sign-off does.

Own checks on L13
-----------------

- Floorplan (``scripts/check_floorplan.tcl`` on the final database): utilization 57.6%, every
  pin, chain and layer item passes.
- Clocks (``scripts/check_clocks.sh`` with S11's parasitics, both modes and corners):
  ``clk_fast`` insertion 459.7 ps at SS; ``clk_fast`` skew 125.3 ps in func and 164.1 ps in shift
  at SS (limit 100 ps, miss), 73.2 and 77.9 ps at FF; the ``clk_fast`` to ``clk_div2`` crossing
  86.6 ps in func and 84.5 ps in shift at SS (limit 80 ps, miss; from
  ``u_cancel_buffer/estimate_q[8]`` to ``u_canceller/in_q_q[8]``), 40.9 and 39.8 ps at FF; every
  divided insertion and skew passes. The port tap's 45 registers stand 204.8 to 219.2 ps from
  the lane pin at FF.
- SLVT (``scripts/check_slvt.tcl``): 0 of 45,054 cells.
- Scan shift (``scripts/check_scan.py``): all 4 chains shift 3,131 bits with 0 wrong.
- Not run on L13: flat timing and the crossing arrival table (both need a top built on it), and
  ``make handoff``.
