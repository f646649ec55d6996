MCCALL-CPD design plan
======================

MCCALL-CPD is the over-the-air calibration pilot decoder of a 64-antenna distributed-MIMO
radio unit. During a calibration slot up to 16 neighbouring radio units send pilots at once on
a 100 MHz carrier with 30 kHz subcarrier spacing. Four comb offsets and four cyclic shifts of
one QPSK Gold sequence keep them apart. The decoder turns the pilot subcarriers of every
antenna into 1,024 coarse channel estimates per lane and symbol and streams them to the
calibration solver.

The design has eight hardened lane partitions (``cpd_lane``, instances ``u_lane0`` to
``u_lane7``), each serving eight antennas, and a top (``mccall_cpd``) that stores every lane's
estimates in a ping-pong pair of 256 x 128 single-port SRAMs and streams them out on
AXI4-Stream. It is built in ASAP7 at 1228.8 MHz with a Yosys and OpenROAD flow driven by make.

This document is the specification. The ports and registers are in the interface
specification, and the timing budgets are derived in the timing constraints document.

Data flow
---------

A lane receives one west beat per ``clk_div4`` cycle. A beat holds four subcarriers, one per
comb, so a lane takes one subcarrier per ``clk_fast`` cycle.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Subcarrier
     - 24 bits, ``{Q[11:0], I[11:0]}``, two's complement
   * - West beat
     - 96 bits, comb ``k`` in bits ``[24k+23:24k]``; beat ``m`` of a subband holds subcarriers
       ``4m`` to ``4m+3``
   * - Subband
     - 64 subcarriers, 16 beats
   * - Antenna
     - 48 subbands in order, 768 beats
   * - Symbol
     - antennas 0 to 7 in order, 6,144 beats on consecutive ``clk_div4`` cycles (24,576
       ``clk_fast`` cycles, 20.0 us of the 35.7 us symbol)
   * - Gap between symbols
     - any number of beats, zero included
   * - Radio unit ``r``
     - comb ``r / 4``, cyclic shift ``r % 4``
   * - Estimates per lane and symbol
     - 8 antennas x 16 radio units x 2 taps x 4 groups = 1,024, each ``{Q[15:0], I[15:0]}``

The lane pipeline is listed below in data order. All arithmetic is exact integer arithmetic in
two's complement. ``round14(p)`` is ``(p + 8192) >> 14`` and ``round4(p)`` is ``(p + 8) >> 4``
(arithmetic shifts, so halves round up). ``satN`` saturates to an N-bit signed value.

West receiver
~~~~~~~~~~~~~

``west_rx`` registers each beat and its sideband on ``clk_div4`` and checks the order of the
symbol. A well-formed symbol starts with a beat that has ``west_valid``,
``west_symbol_start``, ``west_subband_start`` and antenna 0. Every 16th beat has
``west_subband_start``, the antenna index steps by one every 768 beats, and ``west_valid`` is
high on all 6,144 beats.

A symbol is aborted at the first ``clk_div4`` cycle that breaks this order:

- ``west_valid`` low inside a symbol,
- ``west_subband_start`` missing where a subband starts, or set elsewhere,
- a wrong antenna index,
- ``west_symbol_start`` before beat 6,144 (this beat then starts a new symbol if it is itself a
  good first beat),
- a divider realignment whose hold falls after the symbol's first beat was sampled and before
  its last beat has passed the west register.

No further beat of an aborted symbol enters the pipeline. Words of antennas that had finished
are already written, and nothing more is written for the symbol. Its done is sent with the
error flag set exactly 128 ``clk_div2`` cycles after the ``clk_div4`` edge of the aborting beat,
which is later than any done of an earlier symbol. A symbol-start beat that is itself malformed
starts a symbol that is aborted on that beat. When such a beat arrives inside a symbol, it
aborts both, and two error dones follow. For an abort by realignment the aborting beat is
the first one sampled after the hold. Beats that arrive while no symbol is in progress
and that do not start one are ignored. A cycle with ``west_valid`` low is no beat. Inside a
symbol it aborts the symbol, and outside one it is ignored. After ``rst_n`` a lane ignores every
west beat until a frame sync has aligned its dividers.

A realignment reaches ``west_rx`` with the first beat sampled after the hold, at the seventh
``clk_fast`` edge after the edge that samples ``frame_sync`` at the top. That beat can start a
new symbol, after a reset too. The beat before it was sampled ahead of the hold but passes the
west register after it, so its subband reaches the serializer with a gap of one to three cycles.
The symbol that it continued, started or closed is therefore aborted, even when it was its last
beat.

Serializer and pilot strip
~~~~~~~~~~~~~~~~~~~~~~~~~~

The serializer captures each beat once, one ``clk_fast`` cycle after the ``clk_div4`` edge, and
sends comb 0 to 3 on the next four ``clk_fast`` cycles.

The pilot is one QPSK symbol per beat, shared by the four combs and restarted at each
antenna's first beat. It is taken from the Gold sequence ``c(n) = x1(n) xor x2(n)`` with

.. code-block:: text

   x1(n+31) = x1(n+3) xor x1(n)
   x2(n+31) = x2(n+3) xor x2(n+2) xor x2(n+1) xor x2(n)

Each generator is a 31-bit register whose bit ``i`` holds ``x(n+i)``. One step shifts every bit
down by one and puts the feedback in bit 30. At an antenna's first beat ``x1`` is loaded with
``X1_START = 0x5E48_5840`` (the sequence that starts with ``x1(0) = 1`` and ``x1(1..30) = 0``,
advanced by 1,600 steps) and ``x2`` with the ``GOLD_SEED`` register. Software writes
``GOLD_SEED`` as the ``x2`` state already advanced by 1,600 steps from its initialization value.
Beat ``m`` of the antenna uses ``c(2m)`` and ``c(2m+1)``, after which both generators advance by
two steps.

With ``a = 1 - 2 c(2m)`` and ``b = 1 - 2 c(2m+1)``, each subcarrier ``x = I + jQ`` of the beat is
multiplied by the conjugate pilot ``a - jb``. The only value that needs the saturation is
+4096, from ``I = Q = -2048``:

.. code-block:: text

   y_I = sat13(a I + b Q)
   y_Q = sat13(a Q - b I)

IFFT
~~~~

Each comb's 16 stripped subcarriers of a subband go through a 16-point inverse DFT without the
1/N factor (``IFFT_POINTS = 16``; the parameter allows 8 to 16, and only 16 is built). The
transform is radix-2 decimation in frequency in four stages, and rounding happens only at the
twiddle multiplies. Stage ``s`` works on blocks of ``L = 16 >> (s-1)`` points with half
``H = L/2``. For ``n = 0 .. H-1``:

.. code-block:: text

   u = a[n] + a[n+H]
   v = a[n] - a[n+H]
   a[n]   = u
   a[n+H] = v * W(s, n),   W(s, n) = exp(+j 2 pi n / L)

.. list-table::
   :header-rows: 1

   * - Stage
     - Butterfly output
     - Twiddle
   * - 1
     - 14 bits
     - ``W16^n``, then round14 and sat14
   * - 2
     - 15 bits
     - ``W8^n``, then round14 and sat15
   * - 3
     - 16 bits
     - 1 or ``j``, exact
   * - 4
     - 17 bits
     - none

Twiddles are Q1.14 in 16 bits: ``wr = round(16384 cos(2 pi k / 16))`` and
``wi = round(16384 sin(2 pi k / 16))`` with ``k = n 16 / L``. The complex product
``(vr wr - vi wi) + j (vr wi + vi wr)`` is exact before rounding.

The output is in bit-reversed order. Output position ``i`` carries bin ``b = bitrev4(i)``, so
the bins come as 0, 8, 4, 12, 2, 10, 6, 14, 1, 9, 5, 13, 3, 11, 7, 15. The four combs are
interleaved, and output sample ``4i + k`` of a subband is bin ``bitrev4(i)`` of comb ``k``.
Bin ``b`` belongs to shift ``s = b >> 2`` as tap ``t = b & 3``. Taps 0 and 1 are kept and taps
2 and 3 are guard taps, so kept samples sit at positions 0 to 3 and 8 to 11.

The IFFT is a radix-2 single-delay-feedback pipeline with the four combs interleaved (delay
lines of 32, 16, 8 and 4 samples) and natural-order input. It advances on every ``clk_fast``
cycle. A frame-start flag and a valid bit travel with the samples, and each stage's counter
restarts at a frame start, so a gap between symbols of any length is handled. A subband cut
short by an abort gives no output at all, and the next complete subband is exact. The last kept
output of a subband leaves 44 cycles plus the pipeline registers after the subband's last
input.

Tap power, median and threshold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The power of each tap is ``P = I*I + Q*Q`` (34 bits unsigned). The noise reference is the
exact median of the nine latest guard-tap powers in stream order, over all four combs. The
window is cleared to nine zeros at the first output sample of each symbol. The median is taken
by the three-sorter network of the median filter report "ECE 590 Final Project" (section
"True Median Implementation 1"): the nine powers form a 3 x 3 array, every row is sorted, then every column,
then the anti-diagonal (row 0 column 2, row 1 column 1, row 2 column 0), and the middle of
that last sort is the median. The network has one sorter layer per pipeline stage.

A kept tap is compared with the median of the window as it stands just before that tap in
stream order. It is zeroed when

.. code-block:: text

   16 P < THRESH_MULT * median

with ``THRESH_MULT`` an 8-bit unsigned Q4.4 multiple (reset value ``0x30``, 3.0). A zeroed tap
leaves with ``I = Q = 0`` and a zeroed flag. A median of zero zeroes nothing, so the first kept
taps of a symbol always pass.

Canceller
~~~~~~~~~

``cancel_buffer`` reorders the kept taps of a subband into pairs of output positions (0, 1),
(2, 3), (8, 9) and (10, 11), which are the bins (0, 8), (4, 12), (1, 9) and (5, 13). Within
pair ``j`` the order is A0 B0 A1 B1 A2 B2 A3 B3 (A the first position, B the second, the digit
the comb). Estimate ``e = 8j + 2c + (0 for A, 1 for B)`` thus leaves as the ``e``-th of 32, one
per ``clk_div2`` cycle, and one tap's combs reach the canceller two ``clk_div2`` cycles apart.

The canceller removes the leakage of the comb below, using that comb's cleaned estimate:

.. code-block:: text

   clean(0) = zeroed(0) ? 0 : x(0)
   clean(c) = zeroed(c) ? 0 : sat17(x(c) - round14(alpha[c-1][s] * clean(c-1)))   c = 1..3

``alpha[c-1][s]`` are twelve complex Q1.14 coefficients with 16-bit parts, indexed
``4(c-1) + s`` (reset value 0). A zeroed tap stays zero and enters the next comb's subtraction
as zero. The recurrence closes in two ``clk_div2`` cycles: the multiply is registered, then the
subtraction, rounding and saturation.

Accumulator and lane output
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Subbands ``12g`` to ``12g+11`` form group ``g``. The accumulator keeps 32 running sums of 21
bits per component as a clock-gated circular shift register, one entry per estimate, and three
gated holding chains keep the finished groups 0 to 2 of the current antenna. Each estimate is
``sat16(round4(sum))`` per component.

``lane_tx`` writes one SRAM word per estimate when its group 3 completes, one per ``clk_div2``
cycle during the antenna's last subband. The word at address ``{ru[3:0], antenna[2:0], tap}``,
with ``ru = 4 comb + shift``, is ``{group3, group2, group1, group0}`` with group ``g`` in bits
``[32g+31:32g]``. After the last word of antenna 7 the lane raises ``lane_symbol_done`` for one
``clk_div2`` cycle with the symbol number and a clear error flag. One symbol fills exactly the
256 words of one SRAM.

Symbol numbers
~~~~~~~~~~~~~~

Each lane numbers its symbols with a 2-bit counter. A symbol start takes the next number and
advances it. The top can rewrite it (configuration address 15): a write of ``v`` gives the
symbol in progress the number ``v`` and the next one ``v + 1``, or, with no symbol in progress,
gives the next symbol ``v``. The symbol in progress is the latest symbol started, from its first
beat until its done is sent, unless it was aborted. Every other symbol whose done is still
pending keeps its number.
After reset the next number is 0.

Configuration
~~~~~~~~~~~~~

Configuration writes reach every lane together. Each lane keeps a pending copy, written
register by register, and a committed copy, loaded from the pending copy by a commit. At the
first sample of each symbol the pilot strip takes a snapshot of the whole committed copy and
uses its ``GOLD_SEED`` for that symbol. The threshold and the canceller load their applied
copies from that snapshot when the symbol's first sample reaches them. A symbol therefore never
mixes two settings, and a commit during symbol ``n`` applies from the next symbol whose first
sample passes the pilot strip after it. When a commit and a snapshot fall in the same cycle,
the snapshot takes the old values.

Top
~~~

Each ``sram_bank`` registers its lane's write bus on the top's ``clk_div2`` and writes the words
into the write bank, which is the same for all eight lanes. A symbol is decided once the top
has seen one done from every lane, or 256 ``clk_div2`` cycles after the first done of the
symbol, whichever comes first. Each lane's first done in the window counts. A further done of
that lane, up to and including the deciding cycle, is ignored.

.. list-table::
   :header-rows: 1

   * - Dones
     - Stream
     - Outcome
   * - eight, all with the expected number, no error
     - idle
     - The banks swap and the symbol is streamed.
   * - eight, all with the expected number, no error
     - still running
     - Overflow. The running stream completes, this symbol is dropped and its bank is
       overwritten by the next symbol. ``STATUS.overflow`` and ``OVERFLOWS`` count it.
   * - any error, a different number, or a lane missing
     - any
     - The symbol is dropped without a swap. ``STATUS.dropped``, ``SYMBOLS_DROPPED`` and the
       ``LANE_ERROR`` bits of the lanes at fault record it, and every lane's symbol number is
       rewritten so that the symbol in progress carries the next expected number.
   * - eight, all with the expected number, no error
     - idle, but a realignment delays the first beat (Latency)
     - The banks swap, and the east buffer takes the whole stream without sending a beat. The
       symbol is counted as dropped, with every ``LANE_ERROR`` bit set, and every lane's number
       is rewritten as for any dropped symbol.

The expected number starts at 0 after reset and advances by one at every decision. Note that
an aborted symbol's done comes early, so it can open a decision window of its own that closes
with the other lanes missing. The same damaged symbol then takes two decisions and two symbol
numbers, every lane's ``LANE_ERROR`` bit is set, and the next good symbol streams normally.

The stream sends 2,048 beats per symbol in the order radio unit, lane, antenna, tap, one SRAM
word per beat. ``east_tuser`` is ``{symbol[1:0], ru[3:0], lane[2:0], antenna[2:0], tap}``, and
``east_tlast`` marks the last beat of each radio unit. The read chain runs from lane 7 in the
south to lane 0 in the north and ends at lane 0's row, where an output FIFO and a skid buffer
drive the east port. Reads are issued only against free FIFO space, so the chain never stalls
and back-pressure never loses a word. The stream of symbol ``n`` has until symbol ``n+1`` is
decided, at least 24,576 ``clk_fast`` cycles against about 4,600 needed without
back-pressure (2,048 beats, a wait of 7 cycles at each radio unit boundary, and the eight
credits of the output FIFO).

Clocking
--------

``clk_fast`` (813.8 ps) enters on the north edge. Every lane divides it by 2 and by 4, and the
top divides it by 2. Each divider is one flop on ``clk_fast``, followed by a bypass mux for
``test_mode`` and a clock buffer, on whose output the generated clock is defined.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Where
     - Setup uncertainty
   * - ``clk_fast``
     - 813.8 ps
     - block pin, master
     - 25 ps
   * - ``clk_div2``
     - 1,627.6 ps
     - every lane and the top, synchronous 2:1
     - 40 ps
   * - ``clk_div4``
     - 3,255.2 ps
     - every lane, synchronous 4:1
     - 65 ps
   * - ``pclk``
     - 10 ns
     - APB, asynchronous
     - 200 ps

Hold uncertainty is 8 ps for every clock. Every divider has a phase from 0 to 3.
``clk_div4`` and ``clk_div2`` both rise at the ``clk_fast`` edge that starts phase 0, and
``clk_div2`` also rises at the edge that starts phase 2.

Crossings between ``clk_fast``, ``clk_div2`` and ``clk_div4`` are synchronous single-cycle
register-to-register transfers timed at the ``clk_fast`` period, with no logic between the
registers. The functional trees put the divided clocks about 50 ps after ``clk_fast`` at the
crossing registers, so both modes read within 50 ps once the bypass removes the divider's delay.

Frame sync
~~~~~~~~~~

Only ``frame_sync`` sets the dividers' phase. The top registers it and sends it to all 17
dividers through the same number of registers. The divided clocks rise in phase 0 at the third
``clk_fast`` edge after the edge that samples ``frame_sync`` at the top, and at the first edge
after the one that samples the lane's ``frame_sync`` port. A divider whose phase does not match
holds its state for one to three cycles until it does, so a divided period can lengthen but
never shorten. A realignment sets ``STATUS.phase_error``. It aborts every symbol whose beats its
hold separates at a lane (West receiver), and the top drops a symbol whose latency it would
change (Latency). The first frame sync after a reset sets ``STATUS.aligned`` and is no
realignment. Each lane reports its phase, and the top flags a mismatch with its own.

Resets
~~~~~~

``rst_n`` resets the ``clk_fast`` family and ``apb_presetn`` the ``pclk`` domain. Both assert
asynchronously at a two-flop synchronizer and release synchronously, and the rest of the logic
uses synchronous reset, because the kit's scan flops have none. The top sends the synchronized
reset to the lanes through equal register depth, so every lane's ``rst_n`` port is a
synchronous ``clk_fast`` input.

The dividers keep running through a reset. A 16-stage chain on ``clk_fast`` counts the cycles
after release. In the first of them the dividers are cleared once, which only matters for the
power-up state, and the divided domains stay in reset until the chain's last stage, so each sees
its reset on at least three of its own edges after the clear. Because nothing touches a divider
when a reset asserts, ``east_tvalid`` falls on an aligned ``clk_div2`` edge, and every east
output is constant while the clear moves the divider's phase.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect alone
   * - ``rst_n``
     - 64 ``clk_fast`` cycles and 4 ``pclk`` cycles
     - Lanes and top logic return to reset values, configuration included. West beats are
       ignored and ``east_tvalid`` is low until a frame sync. APB accesses to the configuration
       get PSLVERR. ``ID`` and ``RESET_STATUS`` stay readable.
   * - ``apb_presetn``
     - 4 ``pclk`` cycles
     - The APB slave returns to idle. An access in flight is abandoned. Configuration, status
       and the data path are untouched.

Latency
-------

Latency runs from the ``clk_fast`` edge at which the serializer of the last lane samples the
last west beat of a symbol to the edge at which ``east_tvalid`` first rises for that symbol. It
must be at most 120 cycles and identical every symbol.

A divider hold between the edge at which the lanes sample a symbol's last beat and its first
east beat would delay that beat by one to three cycles, because every stage on the divided
clocks waits for it. The top keeps the fixed latency by dropping such a symbol. It counts the
``clk_fast`` edges since the last held one, and when the stream's first word reaches the east
buffer less than 102 edges after a hold, the buffer takes all 2,048 words without sending any.
The symbol is then counted as dropped, not streamed. The budget is:

.. list-table::
   :header-rows: 1

   * - Stage
     - ``clk_fast`` cycles
   * - West register, serializer, pilot strip
     - 8
   * - IFFT, to the last kept output
     - 52
   * - Power and threshold
     - 6
   * - Cancel buffer and canceller, to the last cleaned estimate
     - 24
   * - Accumulator, ``lane_tx`` and top capture
     - 6
   * - SRAM write, bank swap, first read, read chain and output register
     - 12
   * - Total (margin 12)
     - 108

The IFFT's last kept output comes 44 cycles after its last input, which leaves 8 cycles of its
52 for its registers, and the canceller needs 64 cycles for the last subband's 32 kept
estimates. A register added later for timing comes out of the margin.

Floorplan
---------

The lane is a rectangle of 337.6 x 42.0 um (14,180 um2, within the outline goal of 14,200 um2)
at 58% final utilization, routed on M1 to M6, with data flowing west to east. The core is sized
from the synthesized cells with their scan twins, grown by 9% for the tree, repair and the
engineering change, which run L9 measured from 53.7% placed to 57.5% final. Its height is half
an SRAM row. Its west pins are on the west edge. The ``lane_`` outputs, clock, reset, frame sync,
configuration and scan pins are on the east edge, with the clock pin and the clock unit at
mid-height.

The top is a rectangle of 470.0 x 354.2 um (166,498 um2, within the goal of 169,500 um2) at
52% utilization outside the lanes, routed on M1 to M7. From west to east it holds a 4.32 um
strip of port buffers, the lane column, a 10 um trunk channel, four SRAM columns with their
channels and a 12 um east strip. The strip is fenced for the buffers of the 816 west ports,
each placed at its pin's height beside the lane pin it feeds (102 pins a lane over 9.72 um, five
BUFx4 a row at 60% fill). The eight lanes stand in one column with lane 0 in the north. The
trunk channel carries the ``clk_fast`` trunk, frame sync, reset and the configuration bus. East
of it, four SRAM rows of 84 um each hold two lanes' SRAMs, each lane's pair placed as
``A (MY) | 12 um channel | B (R0)`` so that both SRAMs' pins face the channel that holds that
lane's ``sram_bank``, with 2.16 um between stacked rows so that an SRAM's lowest read-data wire
clears the SRAM below. A 12 um channel separates the two pairs of a row, and the east strip
holds ``stream_out`` and its read chain, with the ``east_`` pins at its north end. APB, clock,
frame sync, ``test_mode`` and ``scan_en`` pins are on the north edge, and the scan chain ports
on the south edge east of the lanes. Top utilization counts the SRAMs and the top's own cells
over the core area outside the lane outlines. The outlines above are those of runs L9 and T9.

Power
-----

The lane's grid has M1 and M2 rails and M5 and M6 straps, with its supply pins on M6. The top
adds M5 straps over the SRAMs, M6 in its own areas and M7 straps at a 5.4 um pitch over
everything, with its supply pins on M7. The M7 offset puts a VDD and VSS pair on each lane's
midline, where the static analysis feeds the lane's current into its M6 pins: with straps at
10.8 um and 3.6 um from the midline, each lane pin carried 4.3 mA over 3.6 um of 0.288 um M6 and
the drop reached 2.39% (run S3). The static drop limit of 3% per rail is shared as 1.5% in the lane and 1.5%
in the top, with each SRAM counted at 3 mW.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
   * - Insertion delay from the top's ``clk_fast`` pin, ``clk_fast``
     - 600 ps
   * - Insertion delay, divided clocks
     - 715 ps
   * - Skew per domain
     - 100 ps
   * - Arrival difference at a ``clk_fast``/divided crossing pair, within a lane
     - 80 ps
   * - The same, from a lane to the top
     - 100 ps

The insertion delay is budgeted by segment at the slow corner (SS), from the top's ``clk_fast``
pin:

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget
   * - Top pin to the lanes' ``clk_fast`` pins (trunk)
     - 200 ps
   * - Lane pin to the lane's ``clk_fast`` registers
     - 380 ps
   * - Divided registers behind ``clk_fast`` registers, in each level
     - 20 to 80 ps
   * - Top's own ``clk_fast`` registers against the lanes' boundary registers
     - within 100 ps
   * - ``clk_fast`` registers from the top's pin, and divided registers
     - 580 ps and 660 ps

Each level's clock pin drives an entry buffer beside it, which feeds the divider tap, the
``clk_fast`` tree and, at the top, the trunk to the lanes. The divider flops, their output
inverters, the bypass muxes and the divided root buffers are placed beside the pin with fast LVT
masters, and the tree builder is kept off them. The tap buffer drives the divider flops, and the
bypass inputs through three buffers that stand in for the flop's clock-to-output and inverter,
so that every divided register has the same latency in ``func`` and ``shift`` within 10 ps at
SS and FF. The tree builder then builds the ``clk_fast`` tree and each divided tree. Where a
divided clock trails ``clk_fast`` by more than the planned 50 ps, the ``clk_fast`` tree is
delayed by a chain behind the entry buffer; where it trails by less, the divided clock is
delayed at its root's input, which delays it alike in both modes.

The registers that feed a divider flop (frame-sync capture, phase and hold counters) stay on the
``clk_fast`` tree. The path into the divider flop then gives up the tree's latency, about 350 ps
in the lane and 600 ps at the top, of the 813.8 ps period, and has four gates of logic.

At the top, the trunk is a binary tree of buffers from the middle of the eight lanes' clock pins,
down to pairs of pins, with double width and spacing on its nets. The top's own tree is delayed
until its registers meet the lanes' registers, whose latency behind their pin the lane's slow
timing view records.

Cells
-----

Synthesis maps to RVT and LVT. SLVT is used only on paths that still fail after placement,
capped by script at 25% of the cells against the limit of 28%. Timing includes scan flops,
clock gates, 5% OCV (10% on the SRAMs, which have only a typical view) and the uncertainties
above. The estimates were 26,000 cells per lane and 12,000 for the top's own logic. The lane
synthesizes to 41,866 cells (run X1), most of its size in the accumulator's 4,416 flops, and the
top's own logic to 17,847. ``IFFT_POINTS`` is 16, because with 8 points each cyclic shift would
own only two taps and no guard taps would remain for the noise median.

Scan
----

In mode ``shift`` (100 MHz on ``clk_fast`` and ``pclk``) ``test_mode`` routes ``clk_fast``
around every divider and opens every clock gate. Chains are stitched by clock family, four per
lane and four in the top, on ``scan_in[35:0]`` and ``scan_out[35:0]``, where lane ``l`` uses
bits ``4l`` to ``4l+3`` and the top bits 32 to 35. No chain ends on a synchronizer's first stage.
