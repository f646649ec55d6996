Integration notes
=================

``mccall_cpd`` is a hard macro with its own power grid up to M7 and its supply pins on M7. It
contains eight instances of the hardened lane ``cpd_lane``, which you never see as separate
macros at the chip level. The ports, registers and timing rules that you need to connect it are
in the interface specification. This note covers what the chip needs around the macro and what
the hand-off contains.

Clocks
------

Drive ``clk_fast`` (1228.8 MHz) and ``pclk`` (100 MHz) from the north edge. ``pclk`` is
asynchronous to ``clk_fast``. The macro divides ``clk_fast`` by 2 and by 4 itself. Your front
end and solver run their own divided copies of ``clk_fast``, and you keep them in phase with the
macro's through ``frame_sync``: the macro's divided clocks rise in phase 0 at the third
``clk_fast`` edge after the edge that samples ``frame_sync`` at its port, so align your dividers
to the same edge. A ``frame_sync`` that finds the dividers in phase changes nothing, so you can
send one every frame.

The clock tree is built to the insertion delays that the specification gives from the macro's
``clk_fast`` pin (600 ps for ``clk_fast`` and 715 ps for the divided clocks). Balance your own
``clk_fast`` tree to the macro's pin with that latency in mind. The routed macro of run T26
(lane run L19) meets the divided clocks' figure but not ``clk_fast``'s: the lanes' divided
registers sit 644.5 to 684.4 ps after the pin at SS and the top's ``clk_div2`` registers reach
697.6 ps, but its latest ``clk_fast`` register sits 664.7 ps after the pin at SS and 437.8 ps at
FF (own clock check with sign-off run S27's parasitics), because the lanes' registers sit about
350 ps behind their own pins and the trunk takes about 220 ps to reach them. The hand-off Liberty carries the latency in
its arcs; the open items in the README say what changes.

Crossing arrival differences
----------------------------

``scripts/check_crossing_arrivals.sh`` (run by ``make signoff``) times both final netlists flat
with the sign-off command's parasitics of each level, every lane instance with its own SPEF path,
and finds every pair of registers that a data path joins across a ``clk_fast``/divided boundary:
within each lane (limit 80 ps) and from each lane to the top and back (limit 100 ps), in ``func``
and ``shift`` at SS and FF. The difference is the capture register's clock arrival less the launch
register's. In ``shift`` every register is on ``clk_fast``, and the pairs keep their functional
clocks. The table gives, for each kind of pair, the worst of the eight lanes with the number of
register pairs in each lane. Run T26 and lane run L19, with the parasitics of sign-off runs S27
and S24; the table is written by ``scripts/crossing_table.py`` from the check's log:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Scope
     - Launch to capture
     - Pairs
     - Worst (ps)
     - Limit
     - Register pair that sets it
   * - func FF
     - in a lane
     - ``clk_div4`` to ``clk_div2``
     - 5 a lane
     - -15.0
     - 80
     - ``u_lane0/u_west_rx/start_count_q[1]`` to ``u_lane0/u_lane_tx/start_capture_q[1]``
   * - func FF
     - in a lane
     - ``clk_div4`` to ``clk_fast``
     - 109 a lane
     - -40.7
     - 80
     - ``u_lane0/u_west_rx/beat_data_n[40]`` to ``u_lane0/u_serializer/data_q[40]``
   * - func FF
     - in a lane
     - ``clk_fast`` to ``clk_div2``
     - 441 a lane
     - +41.3
     - 80
     - ``u_lane0/u_cancel_buffer/reading_q`` to ``u_lane0/u_canceller/in_valid_q``
   * - func FF
     - in a lane
     - ``clk_fast`` to ``clk_div4``
     - 3 a lane
     - +16.2
     - 80
     - ``u_lane0/u_clocks/div4_rst_launch_q`` to ``u_lane0/u_clocks/div4_rst_capture_q``
   * - func FF
     - lane to top
     - ``clk_div2`` to ``clk_div2``
     - 141 a lane
     - -36.5
     - 100
     - ``u_lane6/u_lane_tx/lane_symbol_done`` to ``u_bank6/done_q``
   * - func FF
     - lane to top
     - ``clk_fast`` to ``clk_fast``
     - 2 a lane
     - -38.0
     - 100
     - ``u_lane2/u_clocks/phase_q[0]`` to ``u_clocks/lane_phase_q[4]``
   * - func FF
     - top to lane
     - ``clk_fast`` to ``clk_fast``
     - 39 a lane
     - +51.4
     - 100
     - ``u_cfg/bus_wdata_q[24]`` to ``u_lane6/u_cfg/port_wdata_q[24]``
   * - func SS
     - in a lane
     - ``clk_div4`` to ``clk_div2``
     - 5 a lane
     - +10.4
     - 80
     - ``u_lane0/u_west_rx/latest_open_q`` to ``u_lane0/u_lane_tx/latest_open_capture_q``
   * - func SS
     - in a lane
     - ``clk_div4`` to ``clk_fast``
     - 109 a lane
     - +52.2
     - 80
     - ``u_lane0/u_west_rx/beat_data_n[84]`` to ``u_lane0/u_serializer/data_q[84]``
   * - func SS
     - in a lane
     - ``clk_fast`` to ``clk_div2``
     - 441 a lane
     - +77.6
     - 80
     - ``u_lane0/u_cancel_buffer/estimate_frame[6]`` to ``u_lane0/u_canceller/in_frame_q[6]``
   * - func SS
     - in a lane
     - ``clk_fast`` to ``clk_div4``
     - 3 a lane
     - +23.9
     - 80
     - ``u_lane0/u_clocks/div4_rst_launch_q`` to ``u_lane0/u_clocks/div4_rst_capture_q``
   * - func SS
     - lane to top
     - ``clk_div2`` to ``clk_div2``
     - 141 a lane
     - +39.0
     - 100
     - ``u_lane0/u_lane_tx/lane_wr_data[65]`` to ``u_bank0/wr_data_q[65]``
   * - func SS
     - lane to top
     - ``clk_fast`` to ``clk_fast``
     - 2 a lane
     - +57.9
     - 100
     - ``u_lane4/u_clocks/phase_q[1]`` to ``u_clocks/lane_phase_q[9]``
   * - func SS
     - top to lane
     - ``clk_fast`` to ``clk_fast``
     - 39 a lane
     - -26.5
     - 100
     - ``u_fanout/rst_q`` to ``u_lane0/u_clocks/rst_q``
   * - shift FF
     - in a lane
     - ``clk_div4`` to ``clk_div2``
     - 5 a lane
     - -15.9
     - 80
     - ``u_lane0/u_west_rx/start_count_q[1]`` to ``u_lane0/u_lane_tx/start_capture_q[1]``
   * - shift FF
     - in a lane
     - ``clk_div4`` to ``clk_fast``
     - 109 a lane
     - -40.5
     - 80
     - ``u_lane0/u_west_rx/beat_data_n[40]`` to ``u_lane0/u_serializer/data_q[40]``
   * - shift FF
     - in a lane
     - ``clk_fast`` to ``clk_div2``
     - 441 a lane
     - +40.2
     - 80
     - ``u_lane0/u_cancel_buffer/reading_q`` to ``u_lane0/u_canceller/in_valid_q``
   * - shift FF
     - in a lane
     - ``clk_fast`` to ``clk_div4``
     - 3 a lane
     - +16.0
     - 80
     - ``u_lane0/u_clocks/div4_rst_launch_q`` to ``u_lane0/u_clocks/div4_rst_capture_q``
   * - shift FF
     - lane to top
     - ``clk_div2`` to ``clk_div2``
     - 141 a lane
     - -38.0
     - 100
     - ``u_lane6/u_lane_tx/lane_symbol_done`` to ``u_bank6/done_q``
   * - shift FF
     - lane to top
     - ``clk_fast`` to ``clk_fast``
     - 2 a lane
     - -38.0
     - 100
     - ``u_lane2/u_clocks/phase_q[0]`` to ``u_clocks/lane_phase_q[4]``
   * - shift FF
     - top to lane
     - ``clk_fast`` to ``clk_fast``
     - 39 a lane
     - +51.4
     - 100
     - ``u_cfg/bus_wdata_q[24]`` to ``u_lane6/u_cfg/port_wdata_q[24]``
   * - shift SS
     - in a lane
     - ``clk_div4`` to ``clk_div2``
     - 5 a lane
     - +8.7
     - 80
     - ``u_lane0/u_west_rx/latest_open_q`` to ``u_lane0/u_lane_tx/latest_open_capture_q``
   * - shift SS
     - in a lane
     - ``clk_div4`` to ``clk_fast``
     - 109 a lane
     - +52.8
     - 80
     - ``u_lane0/u_west_rx/beat_data_n[84]`` to ``u_lane0/u_serializer/data_q[84]``
   * - shift SS
     - in a lane
     - ``clk_fast`` to ``clk_div2``
     - 441 a lane
     - +75.2
     - 80
     - ``u_lane0/u_cancel_buffer/estimate_frame[6]`` to ``u_lane0/u_canceller/in_frame_q[6]``
   * - shift SS
     - in a lane
     - ``clk_fast`` to ``clk_div4``
     - 3 a lane
     - +23.2
     - 80
     - ``u_lane0/u_clocks/div4_rst_launch_q`` to ``u_lane0/u_clocks/div4_rst_capture_q``
   * - shift SS
     - lane to top
     - ``clk_div2`` to ``clk_div2``
     - 141 a lane
     - +36.6
     - 100
     - ``u_lane0/u_lane_tx/lane_wr_data[65]`` to ``u_bank0/wr_data_q[65]``
   * - shift SS
     - lane to top
     - ``clk_fast`` to ``clk_fast``
     - 2 a lane
     - +57.9
     - 100
     - ``u_lane4/u_clocks/phase_q[1]`` to ``u_clocks/lane_phase_q[9]``
   * - shift SS
     - top to lane
     - ``clk_fast`` to ``clk_fast``
     - 39 a lane
     - -26.5
     - 100
     - ``u_fanout/rst_q`` to ``u_lane0/u_clocks/rst_q``

Every pair passes in both modes at both corners: the lanes' ``clk_fast`` to ``clk_div2`` pairs read
+77.6 ps at func SS (+68.4 ps on release 1.1's L16), the widest lane-to-top pair +59.0 ps at
func SS and the widest top-to-lane pair +52.2 ps at FF, in both modes. The top's own pairs have no
limit in the specification and are left out of the table.

Resets
------

``rst_n`` and ``apb_presetn`` are asynchronous, active low, and synchronized inside the macro.
Hold ``rst_n`` low for at least 64 ``clk_fast`` cycles and 4 ``pclk`` cycles, and
``apb_presetn`` for at least 4 ``pclk`` cycles, with both clocks running. After ``rst_n`` the
macro ignores west input and holds ``east_tvalid`` low until you send a frame sync. Read
``RESET_STATUS`` before you configure it, because every configuration access while it reads 1
gets PSLVERR.

Data ports
----------

The west buses are sampled on the lanes' divided clocks. Each lane's west pins sit on the west
edge beside that lane, so the wires from your front end to a lane stay short. The west budget is
1,300 ps after your ``clk_div4`` edge, counted from the macro's mean clock arrival. Start each
symbol on all eight lanes within 127 beats of each other. A lane later than that is missing from
the decision.

The east port is an AXI4-Stream master on the top's ``clk_div2`` at the north end of the east
edge. Outputs are valid 810 ps after the ``clk_div2`` edge, and ``east_tready`` must arrive within
810 ps. The stream of one symbol takes about 4,600 ``clk_fast`` cycles when ``east_tready`` stays
high. Hold ``east_tready`` low for longer than the time to the next symbol's decision and that
symbol is dropped and counted in ``OVERFLOWS``.

Test
----

``test_mode`` routes ``clk_fast`` around every divider and opens every clock gate. Scan uses 36
chains on ``scan_in[35:0]`` and ``scan_out[35:0]`` on the south edge, four per lane and four for
the top, stitched by clock family. Chain 32 holds the ``pclk`` registers and shifts on ``pclk``,
and the others shift on ``clk_fast``. Shift at 100 MHz with ``test_mode`` and ``scan_en`` high.

Hand-off views
--------------

``make handoff`` writes the views of both routed levels into ``build/handoff/`` from the final
databases (``build/cpd_lane/8_final.odb`` and ``build/mccall_cpd/8_final.odb``) and then checks
the lane's views against the lane's own layout and timing. ``make handoff-views`` writes the
views alone, and ``make handoff-check`` runs the check alone. Every view is a file target in that
folder, so you can also ask for one file, for example
``make build/handoff/mccall_cpd_FF.lib``. The target depends on the final databases and on the
lane's view sessions, so make brings them up to date first.

To build the hand-off from a copy of a routed run that has no stamps of the flow, set
``HANDOFF_AS_BUILT=1``. The rules then take the databases and the lane's views as they stand and
never send them back through the flow. A missing file still fails the rule that reads it.

.. list-table::
   :header-rows: 1

   * - View
     - Files in ``build/handoff/``
     - Written by
   * - Layout of the lane
     - ``cpd_lane.gds``
     - the lane's final stage, copied
   * - Layout of the top with the lanes merged
     - ``mccall_cpd.gds``
     - the top's final stage, copied
   * - Layout of the top alone
     - ``mccall_cpd_without_lanes.gds``
     - the top's slow session, from the final database
   * - Abstracts
     - ``cpd_lane.lef``, ``mccall_cpd.lef``
     - the lane's slow view session, the top's slow session
   * - Timing models
     - ``cpd_lane_{SS,TT,FF}.lib``, ``mccall_cpd_{SS,TT,FF}.lib``
     - the lane's view sessions, the top's session of each corner
   * - Netlists
     - ``cpd_lane.v``, ``cpd_lane_pg.v``, ``mccall_cpd.v``, ``mccall_cpd_pg.v``
     - the slow session of each level
   * - Parasitics
     - ``cpd_lane_{SS,TT,FF}.spef``, ``mccall_cpd_{SS,TT,FF}.spef``
     - the lane's view sessions, the top's session of each corner
   * - Constraints
     - ``cpd_lane_func.sdc``, ``cpd_lane_shift.sdc``, ``mccall_cpd_func.sdc``,
       ``mccall_cpd_shift.sdc``
     - copied from ``constraints/``
   * - Lane budgets
     - ``cpd_lane_budgets.csv``
     - the port entries of ``signoff/cpd_lane.toml``

The lane's abstract, timing models and parasitics are the ones that the top was built and timed
with. They come from the lane's final database only, and the rule fails if ``LANE_VIEW_SOURCE``
names another stage.

Layout
~~~~~~

In ``mccall_cpd_without_lanes.gds`` the cells ``cpd_lane`` and ``fakeram_256x128`` are empty, so
you merge ``cpd_lane.gds`` by cell name to get the whole top. The kit ships the SRAM without a
layout, so it is empty in every file.

Abstracts
~~~~~~~~~

Both abstracts carry every signal pin, the supply pins and an obstruction over each routing layer
that the level uses. The lane's supply pins are its M6 straps and the top's are its M7 straps.

Timing models
~~~~~~~~~~~~~

Each model is written in a session with one corner loaded, from the functional SDC with no driving
cell on any input, because ``write_timing_model`` would otherwise add the clock port's driver to
every arc. The lane's SDC leaves the driver out in its view form. The top's SDC has no view form,
so its session reads the SDC with ``set_driving_cell`` turned off. Every arc is referred to the
``clk_fast`` pin and includes the clock tree behind it, for the divided clocks through the divider.

Every data input of both models carries a ``max_transition`` of 150 ps, added after the model is
written (``flow/scripts/view_limits.tcl``). The model's setup and hold checks at an input are
scalars, taken with an ideal edge at the port, so they hold only for inputs that arrive sharp.
Without a limit the model's default of 4 ns let the top's repair leave the lanes' inputs at any
slew: with the views of run L15, run T16 left 237 lane inputs over 150 ps and 175 over 320 ps
(``u_lane7/cfg_wdata[0]`` at 916 ps with sign-off run S16's SS parasitics), and flat timing read
-158.1 ps there where the views met. Bring every input within the limit; a timer's slew check
reads it from the Liberty pin (the same T16 netlist and parasitics with the limited views give
237 slew violations in OpenSTA). In release 1.0 the models' checks are taken with an ideal
edge, and a 150 ps edge makes the data later inside the lane, so the setup arcs are optimistic
for a slow edge: flat timing of release run T18 reads -34.6 ps on 6 cfg inputs where sign-off met
them. Since release 1.1 the setup checks are written with a 150 ps edge at every data input and
the hold checks with an ideal one, so that a model holds for any edge within its limit (release
run T20: flat timing meets every setup and hold path).

The lane's clock-to-output tables are the writer's in release 1.1 and the lane's own timing since
the commit after it (Clock-to-output tables, under Checks). The top's models keep the writer's
tables.

The models carry no on-chip variation. ``write_timing_model`` leaves the SDC's 5% derates out of
the arcs. At the level above, the derate of the cell delays reaches the models' clock-to-output
arcs but not their setup and hold arcs, so those are optimistic by 5% of the data delay plus the
clock delay inside the block. On the lane at SS, ``cfg_wr`` has a setup arc of -405.4 ps in the
model and -369.7 ps with the derates. Flat timing covers it.

The top's model is written in the ``func`` mode and keeps that mode's cuts of the scan setup paths,
so it has no setup arcs on ``scan_in`` or ``scan_out``. Time the chip's shift mode with the top's
netlist and parasitics. The SRAMs have only a typical timing view, so every arc through them is an
estimate.

Netlists and parasitics
~~~~~~~~~~~~~~~~~~~~~~~

``cpd_lane.v`` and ``mccall_cpd.v`` have no supply pins and leave out the fill, tap and
decoupling cells. The ``_pg.v`` netlists have the supply pins and every placed cell, for LVS and
power analysis.

The kit's extraction rules have one process corner, so the three SPEF files of a level hold the
same extraction under each corner's name. Only the corner's Liberty changes the timing.

Constraints and budgets
~~~~~~~~~~~~~~~~~~~~~~~

The SDC files are the ones that the flow and the sign-off command read. Their port delays are set
with ``at_mean_arrival`` from the sign-off command's ``sdc.tcl``, which your timing session must
source from the same place. The reference pins that it picks are on the final databases.

``cpd_lane_budgets.csv`` lists the lane's port budgets, its share of the top's, in ns, with the
driver and load that both modes assume at every port. The constraints guide derives them. They
are what the lane was closed to, and the lane's functional SDC sets the same values.

Checks
------

``scripts/check_views.tcl`` compares the lane's abstract and timing model at one corner with the
lane's final database, its parasitics of that corner and the functional SDC in its view form.

.. list-table::
   :header-rows: 1

   * - What is compared
     - Tolerance
   * - Abstract size against the die
     - 0.001 um
   * - Every pin of the abstract against the layout, by name, use, layer and rectangle
     - 0.001 um, and the supply pins on M6 alone
   * - Every pin of the model against the layout, by name and, for signal pins, direction
     - exact
   * - Each setup and hold arc, rise and fall, against the worst of the lane's own paths from that
       input (data delay less capture clock delay plus the library check), without derates
     - 1 ps plus 1% of the value
   * - Each clock-to-output arc at the 5 fF of the SDC against the lane's latest arrival at that
       output from the launching clock edge with 5 fF at the port's node, without derates
     - 1 ps plus 1% of the value

An arc that either side lacks also fails. The lane side is timed as the views are written: each
data input with a 150 ps edge for setup and an ideal one for hold (``set_view_input_slews``), and
the 5 fF of the SDC put into the parasitics at each output port's node, as the view sessions put
each load of their tables. OpenSTA keeps a port's external load as it stood when the net's
parasitics were first timed, and does not apply a later ``set_load``: with L16's SS parasitics,
``lane_symbol_num[1]`` reads 631.5 ps for 0, 2.88 and 23.04 fF set after the SDC's 5 fF, and
617.0 and 684.2 ps with 0 and 23.04 fF set before its SPEF is read. The check's own figure at
5 fF is the same either way; the view sessions, which time many loads in one session, need the
loads in the parasitics.

Clock-to-output tables
~~~~~~~~~~~~~~~~~~~~~~

``write_timing_model`` times each output with no external load and adds the output driver's delay
from no load to the table's load. The lane's own wire on the output net stays out of the driver's
load, and so does the wire's response to the load (read in the source of OpenSTA's model writer,
the public OpenSTA repository's search module that makes timing models). On the views of release
1.1 (L16) that puts the model between 27.8 ps under and 10.2 ps over the lane at 5 fF, and
far under it where the driver stands away from its pin: ``lane_symbol_num[1]``, whose BUFx4 is
130 um from its pin behind 26.1 fF of wire, reads 599.3 ps at 2.88 fF in the writer's table and
625.4 ps on the lane, and 894.6 against 1,147.0 ps at 184 fF. Its slew at the pin is 162.3 ps
with 2.88 fF on it, where the writer's table gives 21.2 ps.

Since the commit after release 1.1, the lane's view sessions replace every clock-to-output table
by the lane's own timing (``flow/scripts/view_outputs.tcl``): for each load of the table's index,
that load goes into the parasitics at the port's node, and the table takes the latest arrival
after the clock edge and the slew at the port, for each edge, without derates and with the
divided clocks' source latency through the divider, as the writer's arcs have it. The view check
then compares the model at 5 fF, interpolated between the table's 2.88 and 5.76 fF, with the
lane's own figure at 5 fF. Both come from OpenSTA on the same parasitics, so for the output arcs
the check shows that the tables were written and read back within tolerance, not a second
characterization.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Views
     - Check
     - SS
     - TT
     - FF
   * - L16's views with corrected tables (the commit after release 1.1, view sessions by hand on
       L16's final database; the same files as T21's views)
     - the commit after release 1.1
     - pass, largest -0.21 ps
     - pass, largest -0.11 ps
     - pass, largest +0.09 ps
   * - L17's views (trial lane with its output buffers at their pins, ``make lane-views`` of the
       commit after release 1.1)
     - the same
     - pass, largest -0.08 ps
     - pass, largest -0.03 ps
     - pass, largest -0.01 ps
   * - Release 1.0's views (L16, the writer's tables, setup checks with an ideal edge)
     - the commit after release 1.1
     - 574 mismatches: 290 setup arcs (largest -47.85 ps, ``cfg_wdata[3]``), 284 output arcs
     - not run
     - not run
   * - Release 1.1's views (L16, the writer's tables; ``make handoff`` of the release run)
     - release 1.1's own (inputs with an ideal edge)
     - 574 mismatches, largest +47.85 ps (``cfg_wdata[3]`` setup fall)
     - 562, largest +43.20 ps
     - 467, largest +34.50 ps
   * - Release 1.1's views, as above
     - the commit after release 1.1
     - 284 output arcs, largest -27.78 ps (``lane_symbol_num[1]`` rise); every setup and hold arc
       within tolerance
     - 271 output arcs, -17.46 ps
     - 162 output arcs, -11.96 ps

Every check compared 297 pins, the abstract's size and 874 arc edges at each corner. The check
fails on a bad input: release 1.0's views above, and, in the first version of the check, the slow
model given as the fast one with the ``clk_fast`` pin of the abstract moved by 1 um (863 arc
edges and that pin).

Lane outputs far from their drivers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.1's lane (L16), three outputs have their driver far from the pin: ``lane_symbol_num[1]``,
``lane_symbol_error`` and ``lane_symbol_num[0]`` leave the lane at 139.5 to 162.3 ps of slew with
2.88 fF on the pin and at 319.2 to 339.4 ps with 23.04 fF (the corrected SS view); every other
output is under 47 ps at 2.88 fF. The writer's tables hid this from the top's flow and from
sign-off, which time the top on the views: flat timing, which reads the lanes' netlists and
parasitics, finds the top's nets behind them over the kit's 320 ps (release 1.0, T18: 4 pins at
func SS, up to 506.9 ps at ``u_bank6/done_num_q[1]/D``; release 1.1, T20: 2 pins at func SS and
shift SS, up to 361.6 ps). On the corrected views the top's change stage sees them and does not
repair them (run T21: 13 slew violations left, the first buffer legalized 37.5 to 44 um north of
the lane's pin), so the top built on those views stops at the change stage's check. The remedy is in the lane: since
commit f75ff5d its flow holds each output's port buffer at its pin, and run T25 on L19's lanes
passes flat timing with 0 slew violations. Keep the load on each lane output small all the same,
and buffer it next to the pin.

Not checked
~~~~~~~~~~~

- The top's abstract and models against the top's own layout and timing.
- The layout files. Sign-off checks DRC and LVS on the final GDS, which is copied, but
  ``mccall_cpd_without_lanes.gds`` has not been compared with it.
- The netlists and parasitics, beyond being written from the final databases without error.
- The models in the ``shift`` mode, and the minimum (early) clock-to-output, which the model does
  not have.
