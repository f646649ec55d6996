T6 and S3: the top to GDS and its first whole sign-off
======================================================

Run T6 built the top with ``make top-final`` against the lane's views from the routed lane of
run E3 (``build/cpd_lane/views``, one session a corner, with extracted wires), at six threads.

.. list-table:: Run T6
   :header-rows: 1

   * - Stage
     - Figure
   * - Floorplan
     - die 450.144 x 358.560 um, core 445.824 x 354.240 um; lane 322.056 x 42.000 um, SRAM 16.720 x 84.000 um
   * - Tree
     - lane clock pins within 15.5 ps of each other, lane registers +6.8 ps behind the top's;
       ``clk_fast`` setup -113.5 ps at SS on one path
   * - Global route
     - overflow 0 (M6 19.3%, M3 15.0%, M2 8.5%); ``clk_fast`` -143.7 ps on the same path, every
       other path +9.8 ps or better
   * - Detailed route
     - 12 M4 spacing violations from the 16th pass to the 64th (63 minutes)
   * - Change stage
     - shift session: divider bypass moved, one leaf buffer upsized, 3,255 hold buffers on 1,140
       shift-mode endpoints; functional session: 34 slew buffers, one setup swap; routed again,
       12 violations after 20 passes
   * - Final
     - 53.2% utilization (cells and SRAMs outside the lanes), GDS with 0 errors

Sign-off S3 (``signoff run signoff/mccall_cpd.toml --record``, whole)
---------------------------------------------------------------------

Passed: lock, placement, size, structure, grid, design, equiv, bench (13 runs), parasitics,
corners, rtl, macros, coverage, constrained, power, exceptions, sdc, lvs, mutants. Failed, each
with its figure in ``signoff/pending``:

.. code-block:: text

   crossings   32 scan_in ports into the lanes' scan_in pins have no [[crossing]] entry
   electrical  slew 409 ps on 18 pins at SS; 880 ports reach lane pins with no buffer
   slack       setup/func/SS -116.6 ps (frame_sync_q -> div2_q, 2 endpoints)
               hold/func/FF -6.3 ps (frame_sync port, 3 endpoints)
               hold/shift/SS -90.4 ps (lane_wr_data -> u_bank*/wr_data_q, 120 endpoints)
               output_hold/shift/SS -89.1 ps (lane scan_out -> scan_out ports, 4 endpoints)
   gatesim     all 9 runs on the synthesized netlist: east_tvalid high at clk_fast edge 8 while
               rst_n is low; the 9 runs on the final netlist pass
   clocks      clock-pin slew 73.8 ps at TT on 2 pins
   routing     12 M4 spacing markers where stacked SRAMs abut
   ir          2.39% on VDD, 2.21% on VSS at u_lane7, against 1.5%

The verdict: SIGNOFF FAIL, 21 groups passed; ``levels`` fails too, since the lane's own run S2
says FAIL. DRC passed on 332 of the die's 1,656 windows (110,335 markers in 16 rules that stock
blocks break too, not judged). Figures: 275.9 mW, 330,260 um of wire, 3,606 um2 of the top's
own cells.

Own checks on the final databases
---------------------------------

With sign-off's parasitics of runs S2 and S3 (``scripts/check_clocks.sh``,
``scripts/check_flat_timing.sh``, ``scripts/check_scan.py``, ``scripts/check_floorplan.tcl``,
``scripts/check_slvt.tcl``):

* Clocks, top, func at SS: ``clk_fast`` insertion 1,019.9 ps, ``clk_div2`` 996.7 ps, the lanes'
  divided registers 986 to 1,019 ps; skew ``clk_fast`` 74.7 ps, ``clk_div2`` 121.6 ps; lane to
  top boundary 38.1 ps, top to lane 54.5 ps. At FF every insertion and skew meets its limit
  (``clk_fast`` 583.0 ps). In shift the boundary reads 204.8 ps at SS.
* Flat timing (both final netlists, each lane's parasitics under its instance): func at SS,
  ``clk_fast`` setup -227.9 ps on 118 endpoints and ``clk_div2`` -23.0 ps on 1, hold clean;
  func at FF, setup clean, hold -2.5 ps (``clk_div2``) and -1.5 ps (``clk_fast``) on one endpoint
  each; shift at SS, hold -242.2 ps on 66 endpoints; shift at FF, hold -121.8 ps on 99. Every
  session fails on 953 drivers without parasitics, which the script counts as a miss. The west
  ports meet every lane's ``clk_div4`` with at least 298.8 ps of hold and 800.2 ps of setup.
* Scan shift: all 36 chains of the top with the lanes, and all 4 of the lane, shift a pattern
  through the final databases.
* Floorplan: top utilization 53.2% (pass), channels 11.79 um (pass); lane 61.1% (miss).
* SLVT: 0.00% at both levels.

After S3, ``make top-final`` wrote the top's final stage once more, because a stamp had been
touched by hand; its DEF is byte for byte the one that sign-off exported from the database it
judged, and the other stages were left as they were.

Not run in this pass: ``make handoff`` and ``make signoff`` end to end from a clean checkout
(each stage was built by its own make target; the stamps show the chain as built).
