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
``clk_fast`` tree to the macro's pin with that latency in mind. The first routed macro misses
them: its registers sit well over 1 ns behind its ``clk_fast`` pin at SS (run S3 gives the
figure), because each lane's registers sit 570.8 ps behind the lane's own pin (run E3). The
hand-off Liberty carries the latency in its arcs; the open items in the README say what changes.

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
1,300 ps after your ``clk_div4`` edge, counted from the macro's mean clock arrival.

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

``make handoff`` collects the views of both routed levels in ``build/handoff/``. It fails
when a view cannot be written, for example parasitics of an unrouted database.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``mccall_cpd.gds`` and ``cpd_lane.gds``
   * - Abstract
     - ``mccall_cpd.lef``
   * - Timing
     - ``mccall_cpd_SS.lib``, ``mccall_cpd_TT.lib``, ``mccall_cpd_FF.lib``
   * - Netlist
     - ``mccall_cpd.v`` and ``cpd_lane.v``
   * - Parasitics
     - ``mccall_cpd_SS.spef``, ``mccall_cpd_FF.spef`` and the lane's
   * - Constraints
     - ``mccall_cpd_func.sdc`` and ``mccall_cpd_shift.sdc``, with the lane's for flat timing
   * - Lane abstract
     - ``cpd_lane.lef`` and ``cpd_lane_{SS,TT,FF}.lib``

The Liberty views are written one corner per session from an SDC without a driving cell, so the
fast view keeps the fast clock-to-output. The SRAMs have only a typical timing view, so every
figure that rests on them is an estimate.
