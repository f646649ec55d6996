L8 and E1 to E3: the lane to GDS, its first sign-off and the routed engineering change
=====================================================================================

Run L8 rebuilt the lane from the committed RTL with ``make lane-final`` after four flow changes:

* ``scan_en`` is left free of case analysis in the flow (``flow_free_inputs``). Before, the
  resizer skipped its net as a constant, and one port buffer drove 11,773 scan-enable pins: 57 ns
  of slew in the shift mode, and an 11,774-pin net that the router warned about (DRT-0120).
  Placement now releases every static input while it repairs, so the net is buffered (246
  buffers), and hold repair sees the shift paths.
* Global route takes capacity off M2 and M3 (adjustments 0.5, 0.35, then 0.2 on M4 and 0.15 on
  M5 and M6, in place of 0.25 everywhere). Run L6 had used M2 to 46% and M5 and M6 to 2%.
* The lane runs at eight threads and the top at six, side by side.
* Fill takes the fillers of every threshold flavour (DPL-0050: no fillers for LVT implants).

.. list-table:: Run L8
   :header-rows: 1

   * - Stage
     - Figure
   * - Placement
     - ``clk_fast`` +43.1 ps, ``clk_div2`` +462.4 ps, ``clk_div4`` +482.3 ps at SS; 56.4%
   * - Tree
     - ``clk_fast`` -18.9 ps at SS; worst hold at FF +9.7 ps
   * - Global route
     - ``clk_fast`` -28.2 ps at SS; 60.9%; overflow 0; M2 54.5%, M3 28.9%, M4 31.1%, M5 2.0%, M6 2.9%
   * - Detailed route
     - 13,973 violations after the first pass, 1,486 after the second, 881 after the third, 0 at
       the end; 27 minutes at eight threads (run L6 had not finished in over an hour at four);
       199,841 um of wire, 441,013 vias
   * - GDS
     - written with 0 errors

Rebuilt twice more from the committed inputs (after changes to scripts that do not touch the
lane's path), the tree database came out byte for byte the same each time, and the routed
database was reused by its content stamp.

Sign-off S1 (``signoff run signoff/cpd_lane.toml``, whole, on L8)
------------------------------------------------------------------

24 groups passed, among them bench, coverage, equiv, gatesim, drc, lvs, routing, ir, power,
crossings, sdc, constrained and mutants. It failed in four:

.. code-block:: text

   slack       setup/func/SS -22.9 ps, cfg_wdata[28] -> u_cfg/port_wdata_q[28], 21 endpoints
               hold/shift/SS -78.8 ps, u_west_rx/beat_data_n[91] -> u_serializer/data_q[91], 100 endpoints
   clocks      clock-pin slew at TT 166.8 ps (at most 60), u_clocks/div2_q, 14 pins
   electrical  slew at SS 373.8 ps (at most 320), 34 pins of one 53-load net
   record      runs/signoff.csv has no row for cpd_lane

Mean clock arrival at SS from the lane's pin: ``clk_fast`` 567.7 ps, ``clk_div2`` 572.2 ps,
``clk_div4`` 642.9 ps.

Causes:

* The shift-mode hold misses run from divided-family registers into ``clk_fast`` registers. With
  ``test_mode`` high the divider muxes pass ``clk_fast`` from the port straight to the divided
  trees, around the nine-buffer delay chain (about 200 ps) ahead of the ``clk_fast`` tree.
* The flow's own extraction had timed every wire at zero: ``extract_parasitics`` does not
  annotate the timer, so the view sessions and the first engineering-change sessions saw no wire
  load (83 ps of slew on the pin where sign-off read 374 ps, and +2.8 ps of slack where it read
  -22.9 ps). Every extraction now writes the SPEF and reads it back for each corner
  (``flow/scripts/extract.tcl``), and then agrees with sign-off on that pin (373.8 ps). The lane's
  views of the earlier runs are void for the same reason (their ``clk_fast`` latency read 396.5 ps;
  with wires it is 526.0 ps).
* The clock-pin slews are the divider flop on the ``clk_fast`` port net and three leaf nets of
  the tree (62 to 93 ps at TT).

The engineering change (stage ``7_eco``)
-----------------------------------------

The stage reads the routed database and runs two sessions (``flow/scripts/7_eco.tcl`` with the
lane's own script ``eco/cpd_lane.tcl``):

* shift session, both corners (shift has no divided clock, so the corners do not mix): the
  divider muxes' bypass inputs move to the end of the delay chain; the divider flop's clock pin
  moves behind a BUFx12; every clock buffer whose loads see more than 70 ps at SS is swapped for
  the next larger one (three leaf buffers, BUFx8 to BUFx12); hold repair in the shift mode;
* functional session, SS alone: slew, capacitance and setup repair.

Both time on the extracted wires. Run E1 tried to route only the changed nets among the kept
wires; the router started over every net and reported 900,698 violations in its first pass, and
was stopped. The functional session therefore removes every signal wire and routes the level
again from a fresh global route (runs E2 and E3). E2 repaired against the unannotated extraction
and was stopped once that was found.

.. list-table:: Run E3
   :header-rows: 1

   * - Session
     - Changes
   * - shift
     - 2 bypass inputs moved, 1 clock buffer added, 3 clock buffers upsized, hold buffers; 12
       cells in all
   * - functional
     - 24 cells (slew buffers and setup resizing)
