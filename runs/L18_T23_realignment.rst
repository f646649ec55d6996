L18 to T23: the realignment, core-reset and APB change, laid out once
=====================================================================

The RTL change of commit 0792427 (with the top's period-start flag of commit c44eca6) mends four
defects and restores the APB data margin (design review, Realignment and reset cases). Both
levels were built again from synthesis on it: lane run L18 and top run T23, after a first top
attempt, T22, that stopped at the tree stage. Sign-off run S22 judged the lane; the top was not signed off in this pass.

The RTL change and its tests
----------------------------

Each defect has a bench test that fails on the RTL of release 1.1 and passes after the change
(commit 0792427's message holds the failing lines):

.. list-table::
   :header-rows: 1

   * - Bench run
     - Release 1.1's RTL
     - After the change
   * - ``test=realign_first,realign_last``
     - realign_first fails 6 of 7 cases (dropped, or no decision after a reset); realign_last
       fails 4 of 6 (no decision at L-2, L-1 and L; L+2 streamed at latency 102)
     - pass
   * - ``test=realign_latency`` (``abort_restart`` added later in the same run)
     - 4 of 6 positions stream at latency 102 to 104
     - pass; every streamed symbol at 101
   * - ``test=reset_read``
     - 19 to 20 of 81 reads wrong in each of four sweeps
     - pass, 0 of 81 wrong

The top's stream cut uses a window of 102 ``clk_fast`` edges between a divider hold and the
first east word. A sweep of the frame sync over lines 7,436 to 7,472 of the ``top_frame_sync``
case, holds 1 to 3, on a build with the cut and on one without it (window 1), showed the window
exact: without the cut every hold from line 7,445 to line 7,469 (hold 1 and 2) lengthened symbol
0's latency to 102, 103 or 104, and with the cut each of those symbols was dropped, while every
later frame sync streamed it at 101 in both builds. The same sweep showed the bench's old solver
clock, a two-phase model, counting an east beat twice when a hold of 2 or 3 fell inside a
stream, on release 1.1's RTL as well; the bench now models four phases.

Mutants: the top's run on the change (``-j 4``, before the last two tests) passed with one
control survivor (104, ``beat_cut`` of ``u_lane7`` stuck at 0) and the lane's S22 with five (90,
98, 102, 105, 112). Survivor 98 sits in the changed code (``div4_rst_launch_q``'s next value
inverted). Neither 104 nor 98 changes any port in simulation: a subband cut in its middle never
reaches the IFFT whole, so ``beat_cut`` repeats the intact-frame check, and the inverted launch
value is captured right three ``clk_fast`` edges later in every period, except for one
``clk_div4`` cycle after a clear in phase 2 while ``west_rx`` still waits for alignment. The
test ``abort_restart`` covers the rule behind 104 (a symbol cut inside a subband by a good first
beat with no idle beat between) and does not kill it; no test was written for 98.

Lane run L18
------------

``make lane-views`` at ten threads from synthesis, 10:34 to 13:55 beside bench, coverage and
mutant runs (detailed route 4,076 s with 0 violations; the change stage 4,902 s). Synthesis
41,887 cells (L16: 41,866). Global route read clk_fast setup +0.03 ps at SS. The change stage's
first round upsized two clock leaves twice each (``clock_leaf_split_33158`` and
``clock_leaf_split_43159``, BUFx12 to BUFx24) and changed 60 cells; its second round found
nothing to repair (setup +26.5 ps at SS, hold +25.1 ps at SS and +4.1 ps at FF, shift hold
+5.7 ps). The three view sessions took 428, 378 and 384 s.

Sign-off run S22 (``-j 3 --record``): **SIGNOFF FAIL cpd_lane**, 26 checks passed, ``clocks``
failed:

::

    FAIL  clocks       14 of 16 items passed, 1672 s
            fail slew/func/TT: 74.896 ps (at most 60), u_serializer/data_q[84]$_DFF_P_/CLK; 1 of 11813 pins over
            fail slew/shift/TT: 74.896 ps (at most 60), u_serializer/data_q[84]$_DFF_P_/CLK; 1 of 11813 pins over

The pin's leaf buffer, ``clock_leaf_split_43159`` (a split of the tree stage, 9 loads), stands
120 um from the register at (7.3, 11.6) um, so the third upsizing step, to the largest buffer,
could not bring the wire's slew under 60 ps. The lane's change stage does not split leaves
(run L13); a split beside the register is the fix, and it needs the change stage, the views
and the top to run again, which did not fit this pass. Every other figure passes: setup
+26.5 ps (func SS), hold +4.1 ps (FF), 24.16 mW, IR drop 0.38%, 7,853.8 um2 of cells,
185,540 um of wire, port skew within 28.1 ps (``clk_div2``, against 81.4 ps). Own checks on L18:
floorplan and the scan shift of all four chains pass.

Top runs T22 and T23
--------------------

T22 stopped in the tree stage's hold session:

::

    tap crossings: u_clocks/div2_start_q$_DFF_P_/D takes a delay cell at _22916_/A
    [ERROR RSZ-0060] Max buffer count reached.

The synthesized netlist of the changed top shared the divider flop's output inverter
(``_22916_``) between the clock mux and the period-start flag's logic. The tap-crossing delay of
``u_clocks/div2_start_q`` goes to the first gate input whose fan-out reaches no register of the
divider tap, and that inverter's fan-out runs through the mux into the ``clk_div2`` tree, which
the trace does not follow. Five HB4 cells then stood in the clock's own path (``clk_div2`` at
1,258 ps at ``u_bank0``, hold -564.5 ps at SS) and hold repair ran out of buffers. Commit c44eca6
takes the flag from the phase (``~phase_next[0] & phase_q[0]``, equal to the old expression
since ``div2_q`` is ``~phase_q[0]`` after every edge), so ``div2_q`` drives the mux alone; T23's
tree stage put the delay at ``_23018_`` and met hold.

T23 (``make top-final`` at twelve threads from synthesis, from 14:10): placement 50.3%
utilization with clk_fast setup -37.0 ps at SS; the tree stage met hold (``clk_div2`` trails
``clk_fast`` by 53.6 ps after four rounds); global route read clk_fast setup -6.7 ps and clk_div2
-1.3 ps at SS (T20: -0.92 ps); detailed route 1,632 s. The change stage did not converge:

.. list-table::
   :header-rows: 1

   * - Round
     - Func check on the extracted wires (SS)
     - Repair
   * - 1
     - setup -182.0 ps at ``u_clocks/div2_start_q/D``, 23 slew violations
     - 69 cells, setup +7.6 ps; 17 in shift (``div2_start_q`` to SDFHx4, two leaves split), 5 in hold
   * - 2
     - setup -58.9 ps at ``u_clocks/div2_start_q/D``
     - 22 cells, +3.0 ps; hold at FF -29.4 ps (SRAM ``wd_in``), one tap-crossing delay cell
       more on ``div2_start_q/D``
   * - 3
     - setup -90.1 ps at ``u_clocks/div2_start_q/D``, 5 slew violations
     - 10 cells, +7.6 ps; its route of 20 changed nets was running when this pass ended

The path of round 3 (``7_eco_r2_route.odb`` with the round's extraction, SS):

::

    u_clocks/phase_q[0]$_DFF_P_/CLK  174.5  (divider tap)
    hold7146 hold3169 hold7147 hold7140 hold3170 hold3171  (generic hold cells)  591.7
    _22911_ _23015_                                                              661.1
    tap_hold_07307 07281 07143 07142 03140 03138 03136 02810  (tap crossing)    1321.5
    u_clocks/div2_start_q$_DFF_P_/D  1355.4, required 1265.4: slack -90.06

The register's data now comes from ``phase_q[0]`` (commit c44eca6) on the divider tap, which the
tap clocks about 350 ps before the tree. The tap-crossing delay on its pin reaches hold at FF and
the generic repair had put six cells on ``phase_q[0]``'s own output, and each routing of the
changed nets moved the path by tens of ps, so setup at SS fell short again in every round. The
next step is to take ``div2_start_q`` onto the tap, as the phase registers are, or to give its
crossing the delay of one path only; that needs the top's tree stage again. No GDS of T23 exists,
and the top was not signed off on the current commit.


What was not run
----------------

- A top on a lane with a split for the slow serializer leaf.
- A clean-clone ``make signoff``: the levels were built in one working tree and signed off run
  by run, with the stage stamps matching the committed files.
- ``make handoff`` and ``signoff run --release`` on this build.
