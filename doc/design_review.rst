Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the
plan, and a second set of cases was read against the plan later. Each row below is a failing
case that the review showed, with the change that the specification made and the test or run
that shows the fix. Bench runs are named by their plusargs (``test=...``) as the sign-off
command names them.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Radio unit 1 present and radio unit 5 absent: comb 1's tap 4 is zeroed by the
       threshold, yet the canceller computes ``0 - alpha * clean(0)`` and reports an estimate
       for an absent radio unit, which then leaks into comb 2.
     - serious
     - The threshold marks a zeroed tap. The canceller keeps it zero and uses zero for it in
       the next comb's subtraction.
     - Lane and top ``test=workload`` (absent radio units beside strong ones, zero estimates
       expected); the model's own absent radio unit check.
   * - A divider held in reset stops its clock, so the divided domains stay unknown through
       ``rst_n`` and the ``clk_div4`` domain sees no reset edge after release.
     - serious
     - Dividers are never stopped. They are cleared once, in the first cycle after the reset
       releases, and the divided domains stay in reset for 16 more ``clk_fast`` cycles, so each
       sees its reset on at least three of its own edges.
     - Four-state Icarus run from power-up; lane ``test=reset_transfer`` and top
       ``test=core_reset`` and ``test=resets`` at minimum length in mid-traffic.
   * - ``rst_n`` alone restarts the dividers from the release cycle, so half of all resets
       leave the top's ``clk_div2`` inverted against the solver's.
     - serious
     - Only frame sync sets the divider phase. After a reset the lanes ignore west input and
       ``east_tvalid`` stays low until a frame sync. An out-of-phase frame sync realigns a
       divider by holding it, so no divided period is shortened, and the symbol it hits is
       flagged and dropped.
     - Lane and top ``test=frame_sync`` (release at each phase residue, then frame sync;
       frame sync out of phase in mid-symbol).
   * - Configuration applied at the west symbol start acts on the tail of the previous
       symbol, and the coefficient path from a ``clk_fast`` register through a 12:1 select and
       a complex multiply into ``clk_div2`` cannot close.
     - serious
     - Pending configuration behind a commit. Each user keeps an applied copy in its own clock
       domain and loads it when the first sample of the next symbol reaches it.
     - Lane ``test=config`` and ``test=config_early``, top ``test=config`` (commits during
       back-to-back symbols, every estimate against the model's per-symbol settings).
   * - Two copies of the configuration under two resets: ``rst_n`` alone returns the lanes to
       defaults while the APB side still reads the programmed values, and writes during or
       just after the reset are lost or half done.
     - serious
     - The one readable copy lives in ``cfg_regs`` under ``rst_n``, reached from APB through a
       request and acknowledge crossing. An access while the core is in reset gets PSLVERR and
       has no effect.
     - Top ``test=core_reset``, ``test=resets`` and ``test=registers`` (accesses during each
       reset and in the first cycle after it).
   * - A malformed symbol on one lane ends without a done, so the next swap fires early and
       every later symbol streams stale words.
     - serious
     - Every lane reports a done with symbol number and error flag for every symbol started,
       malformed ones too, and the banks swap only when all eight report the same number
       without error.
     - Top ``test=malformed``; lane ``test=abort``.
   * - The west window is counted from the top's ``clk_fast`` at the top and from the lane's
       ``clk_div4`` in the lane, about 180 ps apart at SS, so a lane that passes hold alone
       fails it at the top on every west pin.
     - minor
     - The lane's west budgets include the worst offset between the two arrivals, and the flat
       timing script times the west ports against every lane's ``clk_div4``.
     - Lane SDC budgets (timing constraints document); flat timing script.
   * - The IFFT leaves only 8 of its 52 cycles for its butterfly and twiddle registers, and a
       read chain that ends away from lane 0 puts up to eight stages in front of the first beat.
     - minor
     - The read chain ends at lane 0's row, and the plan states where the latency margin lies.
     - Top ``test=workload`` (latency figure, 101 cycles).
   * - Scan shift bypasses the divider flop, so crossings balanced in functional mode are about
       100 ps apart in shift and need hold buffers.
     - minor
     - The functional trees put the divided clocks about 50 ps late at crossing registers,
       chains are stitched by clock family, and both modes are timed.
     - Clock measurement script on the routed databases; sign-off timing in both modes.
   * - An east strip of 29 um, cut to 12 um, leaves the SRAMs alone at 53.3% of the core
       outside the lanes, so 52% cannot be met.
     - minor
     - A 12 um channel between the two SRAM pairs of a row and a 12 um east strip, with the
       top's height set by its 52% utilization.
     - Floorplan check script (utilization, channel widths).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A commit that reaches a lane just after a symbol's first sample has passed the pilot
       strip is loaded by the threshold and the canceller about 70 cycles later, so that symbol
       mixes the old pilot setting with the new threshold and coefficients.
     - serious
     - The pilot strip takes a snapshot of the whole committed configuration at each symbol's
       first sample. The threshold and the canceller load only from that snapshot, which later
       commits cannot change.
     - Lane ``test=config_early`` (commits 10 to 12 cycles after a symbol start); top
       ``test=config`` with commits just after a symbol start.
   * - A lane that misses one symbol start numbers every later symbol one behind the others,
       and no swap ever matches again short of ``rst_n``.
     - serious
     - The top collects the dones of one symbol within a window of 256 ``clk_div2`` cycles.
       A symbol whose eight dones are not all present, equal to the top's expected number and
       free of errors is dropped, and the top rewrites every lane's symbol number so that the
       symbol in progress carries the number that the top expects next.
     - Top ``test=missing_start``.
   * - The minimum ``rst_n`` length followed only from divided-clock edges, so an APB write
       waiting with its request high could be performed after the core had left a reset that
       the APB side had not yet seen.
     - serious
     - ``cfg_regs`` performs an access only on a rising edge of the synchronized request, so a
       request left high across a reset is never performed. The APB side answers PSLVERR when
       it sees the reset and raises a new request only after it has seen the acknowledge low.
       The minimum ``rst_n`` length is 64 ``clk_fast`` cycles and four ``pclk`` cycles.
     - Top ``test=registers`` (``rst_n`` asserted at every offset of a request and acknowledge
       transfer).
   * - A start-referenced multicycle on the west inputs at the top leaves either 813.8 ps or
       4,069 ps, neither of which is the true 3,255.2 ps relation.
     - serious
     - The case holds only for a window counted from a ``clk_div4`` reference, which the top
       cannot have. The top counts the west window from ``clk_fast``, and there a
       start-referenced multicycle of 4 for setup and 3 for hold gives the true 3,255.2 ps,
       both against the lane model and in a flat run, while the end-referenced form gives
       10,579.4 ps in a flat run. The lane's ``clk_div2`` outputs take a start-referenced 2
       and 1.
     - West capture section of the timing constraints document (OpenSTA relations for each
       form); flat timing script.
   * - Clearing the top divider when ``rst_n`` asserts can move a ``clk_div2`` edge into the
       solver's setup window while ``east_tvalid`` falls.
     - serious
     - Dividers are not touched when a reset asserts, so ``east_tvalid`` falls on an aligned
       edge. The power-up clear happens after release, while every east output is held
       constant by the divided domain's reset.
     - Top ``test=frame_sync`` and ``test=core_reset`` (east outputs change only just after the
       solver's own ``clk_div2`` edges).

First full pass
---------------

The first sign-off of both levels (runs S2 and S3) left misses by class. Each row gives the
cause found, the change, and the run or test that shows the result.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Finding
     - Change
     - Shown by
   * - The lane's registers sat 570.8 ps behind its pin at SS, so the top's tree waited about
       800 ps for them and the top's ``clk_fast`` insertion read 1,019.9 ps.
     - The divider flops, muxes and divided roots stand beside each level's pin on a tap of
       their own, the bypass takes the tap through a stand-in for the flop's clock-to-output,
       and ``clk_fast`` needs no delay chain in the lane. The top's trunk is a binary tree with
       double width and spacing, and the SRAMs' clock pins join the register tree.
     - Runs L9 and T9 (tree stage), sign-off runs S4 and S5; own clock check.
   * - ``u_clocks/frame_sync_q`` into the top's divider flop missed setup by 116.6 ps.
     - The registers of the top divider's next-state logic share the divider's tap, delayed
       with it.
     - Run T9 (tree stage and global route); sign-off run S5.
   * - In shift, the lane's divided family trailed ``clk_fast`` by 152.7 ps, and the top read
       -90.4 ps of shift hold from the lanes' outputs.
     - Every divided register has the same latency in both modes (the bypass stand-in).
     - Run L9 (0.8 ps at SS, 0.6 ps at FF); sign-off runs S4 and S5; own crossing check.
   * - The change stage routed every net again after its repairs and the last misses came back
       on new wires.
     - Setup, hold in both modes, slew and capacitance are repaired before detailed routing.
       The change stage repairs only what fails on extracted wires, keeps every unchanged
       net's global route, and fails when its last extracted check is not clean.
     - Runs E4 and E5 (why the changed nets are not routed alone); the change stage of L9 and
       T9.
   * - 880 top ports reached lane pins with no buffer; 12 M4 spacing markers where stacked
       SRAMs abutted; static drop 2.39% at the bottom lane.
     - A fenced 4.32 um strip of port buffers beside the lanes' west pins; 2.16 um between
       stacked SRAM rows; M7 straps at 5.4 um with a pair on each lane's midline.
     - Run T9; sign-off run S5 (electrical, routing, ir).
   * - All 9 gate-level runs of the top's synthesized netlist saw ``east_tvalid`` high at
       ``clk_fast`` edge 8 while ``rst_n`` was low.
     - A phantom frame sync or hold in the divider's power-up state delayed the first
       ``clk_div2`` periods, and the reset reached the east buffer only at a period's start.
       The launch register clears at the first ``clk_fast`` edge of ``rst_n``, and the east
       buffer also takes its reset from it.
     - Sign-off gatesim on the synthesized netlist (9 runs pass, and 40 further seeds of
       ``test=registers``); sign-off run S5.
   * - Latency was measured on every symbol but judged only at the end of a complete case.
     - The top bench checks each symbol's latency against 120 cycles and against the run's
       first symbol when its first east beat appears, and counts the symbols checked.
     - Top bench (101 cycles on every checked symbol); the planted fault
       ``tests/faults/late_first_beat.patch`` fails it.

Second full pass
----------------

The second sign-off of both levels (runs S4 and S5) left the misses below. Each row gives the
cause found, the change, and the run or test that shows the result.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Finding
     - Change
     - Shown by
   * - The change stage's checks read -0.0 ps of hold on the top where sign-off read -36.3 ps on
       the same wires, so no round had repaired hold at either level. OpenSTA's
       ``worst_slack_cmd`` gives seconds, and each check compared that figure with a tolerance
       in ps.
     - Every check takes the figure to ps (``sta::time_sta_ui``) before it compares.
     - The fixed hold check on run T9's final database reads -36.3 ps and fails (the flow's own
       extraction and sign-off's FF parasitics give the same path). Run T10's first round read
       -89.3 ps of setup and -56.5 ps of hold; its final check read +0.7 and +3.6 ps, and
       sign-off run S6 +0.65 and +1.9 ps.
   * - The lane's 41 ``clk_fast`` port registers sat 67.3 ps after the mean register at SS,
       against 40.7 ps, and set its input hold misses: their leaves hung on a branch that ran
       to the lane's middle and back.
     - The tree stage gives the port registers a tap of their own beside them, taken from the
       tree net whose arrival reaches the mean, measured and corrected until the registers are
       no later than the mean, then delayed to it.
     - Run L10 at the tree stage: 39 registers 8.1 ps before the mean of 374.5 ps. The tree
       stage found only the registers behind inputs; run L11's change stage moved the two behind
       ``lane_phase`` onto the tap, and sign-off run S8 passes port skew at every corner.
   * - u_serializer's gated leaf drove ten registers 75 um from its buffer, at 105.3 ps of
       clock slew at TT against 60 ps.
     - The tree stage gives the registers over 40 um from their leaf buffer a buffer of their
       own at their middle.
     - Run L10 at the tree stage (8 leaves split): 62.6 ps on 2 pins in sign-off run S7. The
       change stage's split of the remaining leaf in run L11 left 69.5 ps on 12 pins (run S8),
       because that leaf's far registers stand on both sides of its buffer; open.
   * - ``scan_out[0]`` met the last flop's output net, which also feeds logic, with no port
       buffer between.
     - The scan stitch puts a port buffer at the pin when a chain ends on a flop with other
       loads.
     - Run L10's placement (all four lane chains and the top's four end on such flops);
       electrical passes in sign-off runs S7 and S8.
   * - In shift, with ``test_mode`` held at 1 at its port, OpenSTA passes no rising edge through
       the kit's clock gate, so the own clock, crossing and flat checks left 6,314 gated
       registers unclocked.
     - The own checks hold ``test_mode`` at the bypass muxes' selects instead and leave the
       clock gates' test enables free (``scripts/shift_clock_gates.tcl``), which is where the
       port's case analysis sets it in the RTL. The flow's own sessions are unchanged.
     - The lane's shift session of the own clock check on run L9 with S4's parasitics: every
       one of 11,809 registers clocked, 558 crossing pairs (77.8 ps) and a skew of 100.1 ps,
       which fails the 100 ps target. The script refuses a count of muxes that does not match.
   * - The SRAM clock pins hung on the nearest register's leaf, which for bank 1 was gated.
     - Each SRAM clock pin gets a BUFx8 of its own on the nearest leaf that buffers alone lead
       to; the trunk's non-default rule doubles the width on M6 and M7 only.
     - Sign-off run S6: equivalence, the RTL comparison, the final netlist's gate-level runs,
       power (274.06 mW), IR and DRC pass; clock slew 63.4 ps on 7 pins (from 145.6).
   * - The change stage handed off a timing session's copy of the routed database when its last
       round changed nothing, and extraction drops the router's patches (run L10: 9,253
       V1.M2.EN.2 markers, 17 shapes missing from the GDS, 2,360 routing markers in run S7).
     - The change stage hands off its last routed database.
     - Sign-off run S8 of run L11: DRC, LVS and routing pass.

   * - The lane's hold repair put 540 HB cells on 147 input nets between the pin and its port
       buffer (run L11); behind the top's one BUFx24 for a cfg bus bit, such a cell takes
       604.4 ps at SS in flat timing.
     - Placement marks every input net whose one load is the port buffer as untouchable; the
       change stage keeps them, removes any hold cell there and releases the scan inputs that
       feed their first flop directly.
     - Run L13: no hold cell on a kept input net; its change stage met hold (+4.2 ps at FF) and
       setup (+9.7 ps at SS). Flat timing was not run on L13, because the top was not rebuilt on
       it.
   * - Hold repair delayed ``u_clocks/rst_q``'s one output net, which drives the lane's whole reset
       tree, for a register on the inverter's own net, and setup from rst_q fell to -173.3 ps
       (run L12), -248.3 and -55.7 ps (trials of L13).
     - The change stage removes the hold cells behind rst_q, keeps its output net, and gives
       ``u_clocks/stretch_q[0]`` its delay on its own data pin (``tap_crossings.tcl``).
     - Run L13's change stage: setup +9.7 ps at SS with no cell behind rst_q.
   * - The top's period-start flag on the divider tap cost the cfg bus its setup (-6.5 ps, S9);
       off the tap, the generic hold repair delayed the cone it shares with the phase registers
       (run T11).
     - The flag stands on the tree and its data pin takes the tap-to-tree delay on its own net
       before every hold repair; the change stage gives it an SDFHx4.
     - Run T13 to global route: the flag's paths are no longer among the worst (clk_fast +1.6 ps
       at SS); not built to GDS in this pass.
   * - In shift, the own flat check counted the 194 clock-gate test enables, which the shift
       script leaves free, as unconstrained endpoints.
     - The check names them apart and fails on every other unconstrained endpoint.
     - Flat shift SS on S8 and S9: passes with 194 enables named; a copy of the shift constraints
       without the fast output delays fails it (178 endpoints).
   * - The port budgets' reference register (``at_mean_arrival``) was chosen when the flow's
       sessions read the constraints, before any wire parasitics: the change stage of L13
       counted ``scan_in[1]`` from a register 45 ps late at FF and read +32.5 ps of hold where
       sign-off read -12.3 ps (S11: -18.5 ps at SS).
     - Every session after the tree reads the constraints again once its wires are estimated or
       extracted, and the parasitics after them; the change stage's functional session at SS
       repairs hold too.
     - Sign-off run S14 of run L15: hold +4.2 ps at FF and +12.4 ps at SS; the endpoint is no
       longer among the worst. A session that read L13's database in the old order reproduced
       +32.5 ps, and in the new order S11's -12.3 ps.
   * - The lane's port tap drove its registers over 80 um, and read 67.95 ps of clock slew at TT
       (S11).
     - The tree stage groups the tap's registers along the lane, each group within 40 um, behind
       a leaf buffer of its own; the change stage delays a leaf whose registers stand over 30 ps
       before the mean at SS.
     - Sign-off run S12 of L14: slew 59.45 ps, but port skew 51.3 ps on the eastern leaf; S14 of
       L15 with the leaf delays: slew 59.45 ps and port skew 10.3 ps, both pass.
   * - The resizer's ``remove_buffers`` stopped the lane's first change session on GRT-0703 (run
       L14).
     - The change script takes such cells out by netlist edits and lets the session's global
       route take the nets as changed.
     - L14's and L15's change stages ran through.
   * - Hold repair for the tree registers behind the top's ``u_clocks/frame_sync_q`` put six HB4
       cells on a branch that the tap's own hold registers share: -89.9 ps of setup at SS on
       T14's routed wires; on the pins themselves the delay slowed tree-to-tree paths.
     - ``tap_crossings.tcl`` puts each delay cell at the first gate input on the path whose
       fan-out reaches no register of the tap; the detailed placer is set up first (an insertion
       stopped on signal 8 without it).
     - Runs T15 and T16: no path from ``frame_sync_q`` among the routed misses.
   * - The lane's timing views gave their inputs the model's default slew limit of 4 ns and
       scalar checks taken with an ideal edge, so the top's repair left 175 lane inputs over
       320 ps (T16, ``u_lane7/cfg_wdata[0]`` at 916 ps) and flat timing read -158.1 ps where
       sign-off, on the views, met the paths.
     - ``flow/scripts/view_limits.tcl`` gives every data input of a view a 150 ps limit; after
       the release, the view sessions also time the inputs with a 150 ps edge for setup and an
       ideal one for hold.
     - Release run T18 (sign-off S18): electrical passes with the limit, flat timing -34.6 ps on
       6 endpoints (miss). Release 1.1's run T20 (sign-off S20) on the timed views: flat timing
       meets every setup and hold path in all four sessions (func SS +0.6 ps).
   * - The lanes' views took their clock-to-output tables from ``write_timing_model``, which
       leaves the lane's own output wire out of the driver's load, and the view check timed the
       lane's inputs with an ideal edge against setup checks written with a 150 ps edge:
       ``make handoff`` of release 1.1 failed the check at every corner (574 mismatches at SS).
     - ``flow/scripts/view_outputs.tcl`` writes each table from the lane's own timing, each load
       in the parasitics at the port's node; the check times the inputs as the views are written.
     - The check on L16's views written that way passes at SS, TT and FF (largest -0.21 ps), and
       fails on release 1.0's views (574 mismatches at SS). No signed-off top is built on them.
   * - Three lane outputs (``lane_symbol_num[1:0]``, ``lane_symbol_error``) leave their last
       driver far inside the lane, and the writer's tables hid their slew from the top's flow and
       from sign-off, which time the top on the views.
     - Flat timing judges slew and capacitance at every cell pin; the lane's flow holds each
       output's port buffer at its pin during global placement.
     - Flat timing fails on both releases: T18 4 pins at func SS (up to 506.9 ps), T20 2 pins at
       func SS and shift SS (up to 361.6 ps). Run T21 on the corrected views: the change stage
       fails on 13 such pins. Trial L17 with the held buffers: the worst output slew of its SS view
       25.6 ps at 2.88 fF (L16: 162.3 ps). Run T25 on L19's lanes, which hold them too: flat
       timing passes every session with 0 slew and 0 capacitance violations.

Realignment and reset cases
---------------------------

These cases were found after the second full pass, from the interface specification and the
plan. Each failed on the RTL of release 1.1 in the bench run named, and passes after the change.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A well-formed symbol whose first beat is sampled at F+7 after an out-of-phase frame sync
       at F is dropped, and after a reset the first such symbol is ignored. ``lane_clocks``
       launched the aligned and realign flags toward ``clk_div4`` only at the start of a period,
       so they reached ``west_rx`` one ``clk_div4`` period late.
     - serious
     - The flags are also launched in the cycle after a frame sync is taken, and a realignment is
       launched once, so ``west_rx`` sees it with the first beat sampled after the hold.
     - ``test=realign_first,realign_last`` (realign_first: holds 1 to 3, and resets of 64 to 114
       cycles).
   * - A symbol whose last beat is sampled just before a hold vanishes: its last subband reaches
       the serializer with a gap, the IFFT drops it, and no done of any kind follows.
     - serious
     - ``west_rx`` aborts the symbol that the beat before the realignment continued, started or
       closed, so its error done follows and the top drops and counts it.
     - ``test=realign_first,realign_last`` (realign_last: frame sync at L-2, L-1, L and L+2, a
       hold inside a subband).
   * - A read that completes as ``rst_n`` falls returns 0, and an unmapped one completes without
       PSLVERR: ``cfg_regs`` cleared its answer with the core reset after ``apb_regs`` had taken
       the acknowledge.
     - not serious
     - The answer registers have no reset and hold until the next access is answered.
     - ``test=reset_read`` (81 fall times at each of two ``pclk`` offsets, both addresses).
   * - A realignment between a symbol's last beat and its first east beat delays that beat by one
       to three cycles.
     - not serious
     - The east buffer takes such a stream without sending it, and the top counts the symbol as
       dropped (plan, Latency).
     - ``test=realign_latency`` (frame sync from L+4 to L+102); ``+full_sweep`` covers every edge.
   * - The held APB address and data were used one ``clk_fast`` edge after the request passed
       the synchronizer, which a routed layout meeting the two-period bound need not satisfy.
     - eased
     - ``cfg_regs`` performs the access one edge later, so the bound of two ``clk_fast`` periods
       leaves a full period in hand.
     - Sign-off's timing and crossing checks on the top (``max_delay_ns`` 1.6276).
