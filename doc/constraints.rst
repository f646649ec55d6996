MCCALL-CPD timing constraints
=============================

The constraints describe one clock family per level, rooted at ``clk_fast``, and the APB clock
``pclk`` at the top. Each level has one SDC for each mode. All four are in ps and fF, the units of
the ASAP7 libraries, and the flow and the sign-off command read the same files.

.. list-table::
   :header-rows: 1

   * - File
     - Level
     - Mode
   * - ``constraints/cpd_lane_func.sdc``
     - ``cpd_lane``
     - ``func``
   * - ``constraints/cpd_lane_shift.sdc``
     - ``cpd_lane``
     - ``shift``
   * - ``constraints/mccall_cpd_func.sdc``
     - ``mccall_cpd``
     - ``func``
   * - ``constraints/mccall_cpd_shift.sdc``
     - ``mccall_cpd``
     - ``shift``

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Level and mode
     - Created on
     - Period
     - Setup uncertainty
   * - ``clk_fast``
     - both levels, ``func``
     - port ``clk_fast``
     - 813.8 ps
     - 25 ps
   * - ``clk_div2``
     - lane, ``func``
     - ``u_clocks/u_div2_root/u_root/Y``, divide by 2
     - 1,627.6 ps
     - 40 ps
   * - ``clk_div4``
     - lane, ``func``
     - ``u_clocks/u_div4_root/u_root/Y``, divide by 4
     - 3,255.2 ps
     - 65 ps
   * - ``clk_div2``
     - top, ``func``
     - ``u_clocks/u_div2_root/u_root/Y``, divide by 2
     - 1,627.6 ps
     - 40 ps
   * - ``pclk``
     - top, both modes
     - port ``pclk``
     - 10 ns
     - 200 ps
   * - ``clk_fast``
     - both levels, ``shift``
     - port ``clk_fast``
     - 10 ns
     - 25 ps

Hold uncertainty is 8 ps on every clock. Each divided clock is created on the output of its root
buffer (``cpd_clock_buffer``), which follows the bypass mux, and never on the divider flop,
because the tree builder fails on a clock that starts at a register output. OpenSTA traces the
generated clock's latency from the ``clk_fast`` port through the divider flop and the mux, so the
divided clocks carry the divider's delay, as in silicon. In ``shift`` the bypass muxes pass
``clk_fast`` and no divided clock exists.

The SDC sets every clock propagated when ``::clock_tree_built`` is 1. Source it once before the
clock tree and again after it, with ``set ::clock_tree_built 1``, so that the port budgets move to
the built tree.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - What is timed
   * - ``func``
     - 0
     - 0
     - the dividers, the clock gates on their enables, the functional paths
   * - ``shift``
     - 1
     - 1
     - ``clk_fast`` through every bypass mux and open clock gate, the scan chains

Both inputs are held by case analysis, so neither has a port delay. The chains are stitched by
clock family, so no shift path joins two clocks.

In ``shift`` the D pins stay timed beside the SI pins, because the capture cycles of a scan test
run at the same 100 MHz through the same bypass, and no other mode times them.

Clock gates in ``shift``
~~~~~~~~~~~~~~~~~~~~~~~~

``test_mode`` drives the SE pin of every ``ICGx1_ASAP7_75t_R`` to 1 in ``shift``, which is
correct, because the gates are open while shifting. The kit's Liberty gives the gate's rising GCLK
arc only as a default arc, beside a falling arc whose condition (ENA or SE) is then true, and
OpenSTA drops the default arc. With the kit's files the registers behind the gates therefore get no
clock in this mode. On the lane's database after the tree, 6,436 of its 11,773 SI pins had no
check. The sign-off command reads the sequential libraries without that condition and times all
11,773, setup and hold, so the shift SDC needs no change. Note that any timing session of your own
in ``shift`` that reads the kit's Liberty sees those registers untimed.

Common settings
---------------

Every input, clocks included, is driven by ``BUFx4_ASAP7_75t_R`` and every output carries 5 fF.
Cells and nets are derated by 5% early and late. The ``fakeram_256x128`` instances have only a
typical view and are derated by 10% on their cell delays, through their library cell.

Port delays are set with ``at_mean_arrival`` from the sign-off command's ``sdc.tcl``, after the
clocks, case analysis, loads and derates. Before the tree this gives ``-clock CLOCK``. After it, it
adds the register whose clock arrival is nearest the mean at every corner as the reference pin,
so every budget in this document counts from the mean clock arrival at the registers of its own
level. Note that the top's mean leaves out the lanes' registers, which are inside macros.

Top budgets
-----------

The specification fixes the top's ports.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (min, max)
     - Output delay (min, max)
   * - ``west_*``
     - ``clk_fast``, see below
     - 0, 1,300 ps
     -
   * - ``east_tready``, other ``east_*``
     - ``clk_div2``
     - 0, 810 ps
     - 0, 810 ps
   * - ``apb_*``
     - ``pclk``
     - 0, 4,500 ps
     - 0, 4,500 ps
   * - ``frame_sync``
     - ``clk_fast``
     - 0, 330 ps
     -
   * - ``scan_in``, ``scan_out`` (``func``)
     - ``clk_fast``, ``pclk`` for bit 32
     - 0, 0, setup cut
     - 0, 0, setup cut
   * - data ports (``shift``)
     - ``clk_fast``, ``pclk`` for ``apb_*`` and scan bit 32
     - 0, 2,000 ps (APB 4,500 ps)
     - 0, 2,000 ps (APB 4,500 ps)

``rst_n`` and ``apb_presetn`` have no clock. The scan ports are described under `Scan ports`_.

Lane budgets
------------

The lane's budgets are its share of the top's, and they are what the lane is closed to on its
own. Two offsets enter them. The lane's divided clocks may arrive up to 80 ps from its
``clk_fast`` at crossing registers, and a lane's clocks up to 100 ps from the top's, both by the
clock tree targets at SS.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (min, max)
     - Output delay (min, max)
     - Lane's own share
   * - ``west_*``
     - ``clk_div4``
     - -180, 1,550 ps
     -
     - 1,640.2 ps to the register, and a hold of 180 ps past its clock
   * - ``cfg_*``, ``frame_sync``, ``rst_n``
     - ``clk_fast``
     - 0, 450 ps
     -
     - 338.8 ps to the first register
   * - ``lane_phase``
     - ``clk_fast``
     -
     - 0, 400 ps
     - 388.8 ps from the clock
   * - ``lane_wr_*``, ``lane_symbol_*``
     - ``clk_div2``
     -
     - 0, 800 ps
     - 787.6 ps from the clock
   * - ``scan_in``, ``scan_out`` (``func``)
     - ``clk_fast``
     - 0, 0, setup cut
     - 0, 0, setup cut
     -
   * - data ports (``shift``)
     - ``clk_fast``
     - 0, 2,500 ps
     - 0, 2,500 ps
     -

West inputs
~~~~~~~~~~~

The front end launches each west beat on its own ``clk_div4``, which frame sync keeps in phase
with the lanes'. The top counts the window from its ``clk_fast`` mean, because it has no
``clk_div4`` of its own. The lane counts it from its ``clk_div4`` mean at ``west_rx``. The offset
between the two references is at most 80 ps inside the lane plus 100 ps from the lane to the top,
so 180 ps either way. At FF it is about half that, but one SDC serves every corner, so the lane
takes 180 ps at all of them.

.. list-table::
   :header-rows: 1

   * - Term
     - Max
     - Min
   * - Top window, from the top's ``clk_fast`` mean
     - 1,300 ps
     - 0 ps
   * - Offset to the lane's ``clk_div4`` mean
     - +180 ps
     - -180 ps
   * - Top port buffer and wire to the lane's west edge
     - +70 ps
     - 0 ps
   * - Lane window, from its ``clk_div4`` mean
     - 1,550 ps
     - -180 ps

The lane then has 3,255.2 - 65 - 1,550 = 1,640.2 ps from its pin to ``west_rx``, which is far more
than it needs. The hold side is the one that binds. Because the lanes abut the top's west edge,
the top has nowhere to add delay on these nets, so the lane must delay every west input by its own
cells until data changes no earlier than 180 ps plus the hold uncertainty after its ``clk_div4``.
Expect close to 190 ps of hold buffering at FF on each of the 102 west inputs.

Inputs and outputs on ``clk_fast``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``cfg_*``, ``frame_sync`` and ``rst_n`` are launched by one register per lane in the top
(``sync_fanout`` and ``cfg_regs``). The top keeps 350 ps for its clock-to-output and the wire to
the lane's east edge, and 100 ps covers a lane clock that arrives before the top's, so the lane's
input delay is 450 ps and the lane keeps 813.8 - 25 - 450 = 338.8 ps. ``lane_phase`` goes the
other way with 400 ps outside the lane, which gives the top 400 - 100 - 30 (setup) = 270 ps of
wire. The minimum delays are 0, because the top has cells on these nets and its hold repair
sees the lane's hold arcs.

Outputs on ``clk_div2``
~~~~~~~~~~~~~~~~~~~~~~~

The lane words and the symbol done reach ``sram_bank`` in the channel of the lane's SRAM pair,
at most about 150 um away. The lane's output delay of 800 ps leaves it
1,627.6 - 40 - 800 = 787.6 ps, and the top 800 - 100 - 30 = 670 ps of wire. The minimum is 0,
and the top repairs hold on its side.

Scan ports
~~~~~~~~~~

In ``func``, ``scan_en`` holds every scan mux on its functional input, so nothing that a scan port
or an SI pin carries is ever captured. Both levels give their scan ports an external delay of 0 and
cut the setup of every path from a ``scan_in`` port, into an SI pin or to a ``scan_out`` port. The
hold checks stay, so that the flow's hold repair, which reads only the functional SDC, still spaces
the chain hops. The SI cut, and at the lane the ``scan_out`` cut, are made only once the netlist
holds scan flops, because the synthesized netlist has none and ties ``scan_out`` low, and an
exception that matches nothing fails the sign-off command. Two kinds of path cannot meet a ``clk_fast`` setup check and carry no data:

- The top's scan ports are on its south edge. On the placed top, ``scan_in[34]`` needed 640 ps to
  reach a ``stream_out`` register and ``scan_out[2]`` about as much from lane 0 at the north end.
- The divider flops are clocked at the ``clk_fast`` port ahead of the tree. A chain hop into one of
  them loses the whole insertion delay, and missed by 96 ps on the lane's built tree at SS.

In ``shift`` every scan port and every chain hop is timed for setup and hold at 100 MHz through the
bypass, with the budgets in the tables above. The top's chain 32 holds its ``pclk`` registers, so
``scan_in[32]`` and ``scan_out[32]`` are timed against ``pclk`` in both modes. Against
``clk_fast`` they fell under the one-period bound of the APB crossings and failed by 1.9 ns in
shift. If the flow ever gives the ``pclk`` family another chain number, these two ports must
follow it.

The lane's views are written without the scan cuts (``::cpd_lane_views``), so a view keeps the
scan arcs through which the top times its own shift mode.

Exceptions
----------

The lanes' only exceptions are the scan cuts of ``func``. Their crossings between ``clk_fast``,
``clk_div2`` and ``clk_div4`` are single-cycle transfers at the ``clk_fast`` period and are timed as
such.

.. list-table::
   :header-rows: 1

   * - Exception
     - Paths
     - Backed by
   * - ``set_multicycle_path 4 -setup -start``, ``3 -hold -start``
     - from ``west_*``
     - lane assertions ``phase_matches_dividers`` and ``divided_clocks_follow_phase``, top
       assertion ``lane_phase_matches``
   * - ``set_multicycle_path 2 -setup -start``, ``1 -hold -start``
     - from ``u_lane*/clk_fast`` through ``u_lane*/lane_wr_*`` and ``u_lane*/lane_symbol_*`` to
       ``clk_div2``
     - top assertions ``lane_outputs_on_div2`` and ``lane_phase_matches``
   * - ``set_max_delay 1627.6`` (into ``clk_fast``) and ``813.8`` (into ``pclk``),
       ``-ignore_clock_latency``, ``set_false_path -hold``
     - between ``pclk`` and ``clk_fast``
     - the crossing entries of the sign-off configuration
   * - ``set_max_delay 813.8 -ignore_clock_latency``, ``set_false_path -hold``
     - from ``rst_n`` and ``apb_presetn``
     - the reset entries of the sign-off configuration
   * - ``set_false_path -setup`` (``func`` only, both levels)
     - to every SI pin and ``scan_out`` port, and at the top from every ``scan_in`` port
     - the equivalence check, which compares the stitched netlist with the RTL with ``scan_en``
       and ``test_mode`` held at 0, and the scan shift simulation for ``shift``

West capture
~~~~~~~~~~~~

The lane's timing model refers ``west_rx`` to the lane's ``clk_fast`` pin, so the top sees a
``clk_fast`` launch and a ``clk_fast`` capture, with 813.8 ps between them. The lane captures
only at the ``clk_fast`` edge that starts divider phase 0, four edges after the launch. A
multicycle of 4 moves the setup capture to that edge, and a hold multicycle of 3 brings the hold
check back to the launch edge.

The form of the count matters only where launch and capture clocks differ. The table gives the
setup relation that OpenSTA reports for the four combinations against the correct 3,255.2 ps.

.. list-table::
   :header-rows: 1

   * - Window counted from
     - Capture clock
     - ``-start`` (4, or 2 for ``clk_div4``)
     - ``-end`` (4)
   * - ``clk_fast`` (this SDC)
     - lane model, ``clk_fast`` pin
     - 3,255.2 ps
     - 3,255.2 ps
   * - ``clk_fast`` (this SDC)
     - flat netlist, lane ``clk_div4``
     - 3,255.2 ps
     - 10,579.4 ps
   * - a ``clk_div4`` reference
     - lane model, ``clk_fast`` pin
     - 4,069.0 ps
     - 3,255.2 ps

An end-referenced multicycle is right only for a window counted from a ``clk_div4`` reference,
and ``at_mean_arrival`` cannot give the top one, because a virtual clock reaches no register.
With the window on ``clk_fast`` the start-referenced count is right both against the lane model
and in a flat run, so it is the one used. The hold check falls on the launch edge in every case.

Lane outputs on ``clk_div2``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane's model also refers its ``clk_div2`` outputs to its ``clk_fast`` pin. Without an
exception the top would launch them at a ``clk_fast`` edge half a ``clk_div2`` period before the
capture and allow 813.8 ps. They change only at the edge that starts a ``clk_div2`` period, so a
start-referenced multicycle of 2 moves the launch back by one ``clk_fast`` cycle and gives the
full 1,627.6 ps, with hold on the same edge. An end-referenced count of 2 would move the capture
by a whole ``clk_div2`` period and allow 2,441.4 ps, which is wrong.

The exception names the lanes' clock pins as its start. Only the timing model has those as
startpoints, so a flat run, in which the lane's own ``clk_div2`` launches these paths in one
cycle, never picks it up. Note that OpenSTA returns no paths for a search from a clock through
these pins once a full timing update has run, so the sign-off command could not see an exception
written with ``-from [get_clocks clk_fast]`` match.

APB and resets
~~~~~~~~~~~~~~

``pclk`` is asynchronous to the ``clk_fast`` family. Every path between them ends in
``u_cfg/u_req_sync``, ``u_apb/u_ack_sync`` or ``u_apb/u_core_reset_sync``, or carries held data
that the request or acknowledge qualifies. Paths into ``clk_fast`` are bounded to two
``clk_fast`` periods (1,627.6 ps). The address and data leave on the ``pclk`` edge that raises the
request, and ``cfg_regs`` decodes them two ``clk_fast`` edges after the request has passed both
synchronizer stages, three after the first stage took it. The data therefore settles with a full
period in hand for setup and for up to 100 ps of skew between ``u_req_sync`` and the decoding
registers. Paths into ``pclk`` are bounded to one ``clk_fast`` period, because the answer is loaded
no later than the acknowledge rises, and the acknowledge takes two ``pclk`` edges to pass
``u_ack_sync``. None has a hold check. The same bound applies to the wires of ``rst_n`` and ``apb_presetn`` to their reset
synchronizers ``u_clocks/u_rst_sync`` and ``u_clocks/u_apb_rst_sync``. No clock groups are set,
so every crossing keeps its bound.

Lane timing views
-----------------

``write_timing_model`` makes arcs only to clock pins that are ports, so a lane view written from
the plain SDC has no arcs on the west inputs or the ``lane_`` outputs, whose registers are on the
divided clocks. Set ``::cpd_lane_views`` to 1 before you source ``cpd_lane_func.sdc`` in the
session that writes a view. The SDC then also places each divided clock on the ``clk_fast`` port,
which makes the model refer these paths to ``clk_fast`` with the latency through the divider, and
it leaves out the driving cell, which the model would otherwise add to every arc. Never set the
variable for timing or repair.

Write each view in a session with one corner loaded. Note that the model uses the late
clock-to-output for hold too, which made hold at the top about 10 ps optimistic on a small
netlist, so the top's hold margin and the flat timing must cover it.

Sign-off configuration
----------------------

``signoff/cpd_lane.toml`` and ``signoff/mccall_cpd.toml`` include the locked limits and name the
two modes and their SDCs. The lane's port budgets above stand there as ``[[timing.port]]``
entries. At the top, the lane is a macro with its own LEF, GDS and Liberty by corner role, and
``fakeram_256x128`` is the kit's. The lane's views are found through ``lane_views`` under
``[vars]``, so you can time the top against a copy of them with ``-D lane_views=FOLDER``.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
     - Modes
   * - ``rst_n`` into ``u_rst_sync``
     - reset
     - ``func``
   * - ``apb_presetn`` into ``u_apb_rst_sync``
     - reset
     - ``func``
   * - ``rst_n``, ``apb_presetn``
     - other
     - ``shift``
   * - ``u_apb/req_q`` into ``u_req_sync``
     - synchroniser
     - all
   * - ``u_cfg/ack_q`` into ``u_ack_sync``
     - synchroniser
     - all
   * - ``u_clocks/reset_chain[15]`` into ``u_core_reset_sync``
     - synchroniser
     - all
   * - ``u_apb/write_q``, ``addr_q``, ``wdata_q``
     - qualified
     - all
   * - ``u_cfg/rdata_q``, ``error_q``
     - qualified
     - all

Scan is declared as inserted at layout, with ``scan_en`` held at 0 for the equivalence checks.
``apb_penable`` is allowed as an unread input, because ``apb_regs`` starts an access on any
selected cycle in idle and never needs the access phase's enable.

Status
------

The early run of the sign-off command passes its ``sdc``, ``constrained`` and ``exceptions``
checks at both levels on the placed, scan-stitched databases, the top with the lane views written
from the lane's placement:

.. code-block:: sh

   signoff run signoff/cpd_lane.toml --early build/cpd_lane/4_place.odb
   signoff run signoff/mccall_cpd.toml --early build/mccall_cpd/4_place.odb

Both also pass on the synthesized netlists (``1_synth.v``), the form in which continuous
integration reads the top.

It notes the functional SI cut as a false path inside one clock that it cannot prove. The
equivalence check with ``scan_en`` held at 0 is what stands behind it.

The scan paths were also timed in OpenSTA at one corner, the placed top with ideal clocks and
estimated parasitics, and the lane after its tree, with the sign-off command's sequential
libraries.

.. list-table::
   :header-rows: 1

   * - Path
     - Mode, database, corner
     - Slack before
     - Slack after
   * - ``scan_in[34]`` to a ``stream_out`` SI pin
     - ``func``, placed top, SS
     - -262.6 ps
     - setup cut, hold +520.4 ps
   * - ``u_lane0/scan_out[2]`` to ``scan_out[2]``
     - ``func``, placed top, SS
     - -250.7 ps
     - setup cut, hold kept
   * - chain hop into ``u_clocks/div2_q`` (SI)
     - ``func``, lane tree, SS
     - -96.0 ps
     - setup cut, hold kept
   * - ``scan_in[32]`` to ``u_apb/u_ack_sync/stage1`` (SI)
     - ``shift``, placed top, SS
     - -1,861.3 ps
     - +7,124.9 ps
   * - every SI pin of the lane, hold
     - ``shift``, lane tree, SS and FF
     - -43.3 ps, on ``scan_in[2]`` and ``scan_in[3]`` only
     - not changed

What is still missed needs the flow, not the constraints. On the lane's tree, ``shift`` fails
hold on 109 D pins at SS (worst -143.1 ps, ``u_west_rx`` into ``u_serializer``) and 153 at FF,
because the delay buffers at the ``clk_fast`` root stay in its path while the bypass takes the
divided trees straight from the port. ``func`` fails setup by 220 ps from ``u_clocks/frame_sync_q``,
which is clocked on the tree, into the divider flops, which are clocked at the port. Nothing has
been timed yet with extracted parasitics.
