MCCALL-CPD interface specification
==================================

This document gives what is seen at the ports and registers of ``mccall_cpd`` and of its lane
partition ``cpd_lane``. The processing that connects them is in the design plan.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_fast``
     - in
     - 1
     -
     - 1228.8 MHz master clock, north edge
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low, asserts asynchronously
   * - ``frame_sync``
     - in
     - 1
     - ``clk_fast``
     - One-cycle pulse that aligns all 17 dividers
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 routes ``clk_fast`` around every divider and opens every clock gate
   * - ``scan_en``
     - in
     - 1
     - static in ``func``
     - Scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 36
     - ``clk_fast``
     - Scan chains, lane ``l`` on bits ``4l`` to ``4l+3``, the top on 32 to 35
   * - ``west_data``
     - in
     - 768
     - lane ``clk_div4``
     - Lane ``l`` on bits ``[96l+95:96l]``, four subcarriers per beat
   * - ``west_valid``, ``west_symbol_start``, ``west_subband_start``
     - in
     - 8 each
     - lane ``clk_div4``
     - Bit ``l`` for lane ``l``
   * - ``west_antenna``
     - in
     - 24
     - lane ``clk_div4``
     - Lane ``l`` on bits ``[3l+2:3l]``
   * - ``east_tvalid``, ``east_tready``
     - out, in
     - 1 each
     - top ``clk_div2``
     - AXI4-Stream handshake
   * - ``east_tdata``
     - out
     - 128
     - top ``clk_div2``
     - One SRAM word, ``{group3, group2, group1, group0}``
   * - ``east_tuser``
     - out
     - 13
     - top ``clk_div2``
     - ``{symbol[1:0], ru[3:0], lane[2:0], antenna[2:0], tap}``
   * - ``east_tlast``
     - out
     - 1
     - top ``clk_div2``
     - Last beat of a radio unit
   * - ``pclk``
     - in
     - 1
     -
     - 100 MHz APB clock, asynchronous to ``clk_fast``
   * - ``apb_presetn``
     - in
     - 1
     - async
     - APB reset, active low, asserts asynchronously
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - Byte address, word aligned
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32 each
     - ``pclk``
     - Write and read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - ``pclk``
     - Completion and error

West port
~~~~~~~~~

Each lane's west bus is sampled on that lane's ``clk_div4``, which the front end shares
through frame sync. There is no back-pressure. A symbol's 6,144 beats come on consecutive
``clk_div4`` cycles, and the rules for a well-formed symbol and for an aborted one are in the
design plan. Every beat is ignored while the core is in reset and after a reset until a frame
sync has aligned the lane's dividers.

East port
~~~~~~~~~

The east port is an AXI4-Stream master on the top's ``clk_div2``. ``east_tdata``,
``east_tuser`` and ``east_tlast`` hold while ``east_tvalid`` is high and ``east_tready`` is low,
and a beat moves on a ``clk_div2`` edge at which both are high. ``east_tvalid`` is low while the
core is in reset and after a reset until a frame sync has aligned the top's divider.
``east_tuser`` and ``east_tlast`` are 0 from reset until the first beat, and ``east_tdata`` is
not defined until then. A symbol is
2,048 beats in the order radio unit 0 to 15, lane 0 to 7, antenna 0 to 7, tap 0 to 1, and
``east_tlast`` is set on beat 127 of every radio unit. Symbols that are dropped send nothing.

The solver's ``clk_div2`` is aligned by the same frame sync. The east outputs change only just
after an aligned ``clk_div2`` edge, also while ``rst_n`` asserts and releases.

Frame sync and phase
~~~~~~~~~~~~~~~~~~~~

The divided clocks rise in phase 0 at the third ``clk_fast`` edge after the edge that samples
``frame_sync = 1`` at the top's port. A front end or solver that keeps its own divided clocks
aligns them to the same edge. A frame sync that finds the dividers already in phase changes
nothing. One that finds them out of phase holds every divider's phase from the third edge for
one to three cycles, so that phase 0 starts at the seventh edge. A front end or solver holds its
own dividers the same way.

Such a realignment aborts every symbol whose beats the hold separates at the west port, the last
beat included, and each lane sends that symbol's done with the error flag. The first beat
sampled after the hold, at the seventh edge, can start a new symbol.

Latency
~~~~~~~

The first beat of a symbol appears on the east port a fixed number of ``clk_fast`` cycles after
the last lane's serializer has sampled the symbol's last west beat, at most 120, the same for
every symbol. A symbol whose first east beat a realignment's hold would delay is dropped
instead, and ``SYMBOLS_DROPPED`` counts it. The stream of a symbol is complete before the next
symbol's decision unless the solver holds ``east_tready`` low for longer than that, in which case
the next symbol is dropped as an overflow. A stream runs until its last beat has been taken at
the east port.

Lane ports
----------

The lane's inputs other than the west bus are synchronous to ``clk_fast`` and driven from
registers of the top.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_fast``
     - in
     - 1
     -
     - Lane clock pin, east edge at mid-height
   * - ``rst_n``
     - in
     - 1
     - ``clk_fast``
     - Synchronous core reset, active low
   * - ``frame_sync``
     - in
     - 1
     - ``clk_fast``
     - Registered frame sync; the divided clocks rise in phase 0 at the next edge but one
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - static
     - As at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - ``clk_fast``
     - Four chains by clock family
   * - ``west_data``
     - in
     - 96
     - ``clk_div4``
     - Four subcarriers, comb ``k`` in ``[24k+23:24k]``
   * - ``west_valid``, ``west_symbol_start``, ``west_subband_start``
     - in
     - 1 each
     - ``clk_div4``
     - Beat qualifiers
   * - ``west_antenna``
     - in
     - 3
     - ``clk_div4``
     - Antenna of the beat
   * - ``cfg_wr``
     - in
     - 1
     - ``clk_fast``
     - Configuration write strobe
   * - ``cfg_addr``
     - in
     - 4
     - ``clk_fast``
     - Lane configuration address (table below)
   * - ``cfg_wdata``
     - in
     - 32
     - ``clk_fast``
     - Write data
   * - ``lane_wr_valid``
     - out
     - 1
     - ``clk_div2``
     - One estimate word
   * - ``lane_wr_addr``
     - out
     - 8
     - ``clk_div2``
     - ``{ru[3:0], antenna[2:0], tap}``
   * - ``lane_wr_data``
     - out
     - 128
     - ``clk_div2``
     - ``{group3, group2, group1, group0}``
   * - ``lane_symbol_done``
     - out
     - 1
     - ``clk_div2``
     - One cycle per symbol started
   * - ``lane_symbol_num``
     - out
     - 2
     - ``clk_div2``
     - Number of the symbol that is done
   * - ``lane_symbol_error``
     - out
     - 1
     - ``clk_div2``
     - The symbol was aborted
   * - ``lane_phase``
     - out
     - 2
     - ``clk_fast``
     - Divider phase, for the top's mismatch check

Lane configuration bus
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``cfg_addr``
     - Register
     - Write data
   * - 0
     - ``GOLD_SEED``
     - ``[30:0]``
   * - 1
     - ``THRESH_MULT``
     - ``[7:0]``
   * - 2 to 13
     - ``ALPHA[cfg_addr - 2]``
     - ``{Q[31:16], I[15:0]}``
   * - 14
     - ``COMMIT``
     - any
   * - 15
     - ``SYMBOL_NUMBER``
     - ``[1:0]``

Registers
---------

APB addresses are byte addresses. Every register is 32 bits wide, and bits not listed read 0.
``ID`` and ``RESET_STATUS`` sit on ``pclk``. They answer with at most three wait states, and with
none when the setup phase starts two ``pclk`` cycles or more after an access to ``ID`` or
``RESET_STATUS`` completed, three or more after any other access completed, and three or more
after ``apb_presetn`` rose. Every other register sits on
``clk_fast`` in ``cfg_regs`` and is reached through a request and acknowledge crossing, so an
access takes several ``pclk`` cycles with ``apb_pready`` low.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4D43_5044
     - Identification
   * - 0x004
     - ``RESET_STATUS``
     - RO
     - 1
     - bit 0 ``core_reset``: the core is in reset as seen on ``pclk``
   * - 0x010
     - ``GOLD_SEED``
     - RW
     - 0
     - ``[30:0]`` ``x2`` start state of every antenna
   * - 0x014
     - ``THRESH_MULT``
     - RW
     - 0x30
     - ``[7:0]`` threshold multiple, Q4.4
   * - 0x020 to 0x04C
     - ``ALPHA0`` to ``ALPHA11``
     - RW
     - 0
     - ``[31:16]`` Q, ``[15:0]`` I of ``alpha[c-1][s]``, index ``4(c-1) + s``
   * - 0x050
     - ``COMMIT``
     - WO
     -
     - Any write commits the pending configuration in every lane; reads 0
   * - 0x060
     - ``STATUS``
     - RO, W1C
     - 0
     - bit 0 ``overflow``, bit 1 ``dropped``, bit 2 ``phase_error`` (sticky, write 1 to clear);
       bit 3 ``aligned`` (live)
   * - 0x064
     - ``LANE_ERROR``
     - W1C
     - 0
     - ``[7:0]`` lane reported an error or was missing at a decision; all eight for a symbol
       dropped because a realignment would delay its first east beat
   * - 0x068
     - ``SYMBOLS_STREAMED``
     - RO
     - 0
     - ``[15:0]``, wraps
   * - 0x06C
     - ``SYMBOLS_DROPPED``
     - RO
     - 0
     - ``[15:0]``, wraps
   * - 0x070
     - ``OVERFLOWS``
     - RO
     - 0
     - ``[15:0]``, wraps
   * - 0x074
     - ``LAST_SYMBOL``
     - RO
     - 0
     - ``[1:0]`` number of the last symbol streamed

Configuration registers read back the value last written, which is the pending value. Each
write of ``GOLD_SEED``, ``THRESH_MULT``, ``ALPHA`` or ``COMMIT`` is also sent to all eight lanes.

Errors
~~~~~~

An access completes with ``apb_pslverr`` and has no effect when:

- its address is not in the table,
- it writes a read-only register,
- it reaches ``cfg_regs`` while ``RESET_STATUS.core_reset`` is 1, or ``core_reset`` rises while
  it waits for its acknowledge.

Accesses that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A hardware event sets a ``STATUS`` or ``LANE_ERROR`` bit in the cycle of a write that
       clears it
     - The bit is set. Setting wins.
   * - A counter increments in the cycle of its read
     - The read returns the value before the increment.
   * - ``COMMIT`` reaches a lane in the cycle of a symbol's snapshot
     - The snapshot takes the old committed values, and the commit applies from the next symbol.
   * - ``COMMIT`` during a symbol
     - The symbol keeps its snapshot. The next symbol whose first sample passes the pilot
       strip after the commit uses the new values.
   * - Two writes to one configuration register before a ``COMMIT``
     - The later value is committed.
   * - A ``SYMBOL_NUMBER`` rewrite in the cycle of a symbol start
     - The rewrite is applied to the symbol that starts.
   * - A decision while the previous stream still runs
     - The stream completes. The decided symbol is dropped as an overflow.
   * - APB accesses
     - APB is one master, so accesses never overlap. The order of accesses is the order of
       their effects.

Resets
~~~~~~

``rst_n`` must stay low for at least 64 ``clk_fast`` cycles and 4 ``pclk`` cycles, and
``apb_presetn`` for at least 4 ``pclk`` cycles. ``clk_fast`` and ``pclk`` must run during a
reset.

- ``rst_n`` alone returns the lanes and ``cfg_regs`` to their reset values. Within 8
  ``clk_fast`` cycles after ``rst_n`` falls, ``east_tvalid``, ``lane_wr_valid`` and
  ``lane_symbol_done`` are low, and a lane takes a configuration write from the first cycle after
  its ``rst_n`` port is high.
  ``RESET_STATUS.core_reset`` reads 1 from a few ``pclk`` cycles after ``rst_n`` falls until a
  few cycles after the core has released, and accesses to ``cfg_regs`` get PSLVERR meanwhile.
  An access that was waiting for its acknowledge when the reset came gets PSLVERR and has no
  effect, because a request left high across the reset is never performed. The ``pclk`` side
  sees the reset through a two-flop synchronizer, so an access may still complete without
  PSLVERR up to four ``pclk`` edges after ``rst_n`` falls. The reset then undoes its effect, and
  a read that completes so returns the value that the register held before the reset. From the
  fifth edge on every access to ``cfg_regs`` gets PSLVERR. After the reset the core needs a
  frame sync before it accepts west beats or sends east beats. A frame sync counts when the
  top's pin samples it at the fifth ``clk_fast`` edge after ``rst_n`` rises or later. An earlier
  one may be ignored.
- ``apb_presetn`` alone returns the APB slave to idle. An access in flight is abandoned, and
  whether it took effect is not defined. The configuration, status and data path keep running.
  The first access after the release is served normally.
