T26: the SRAMs' clock leaves at the top
=======================================

Top run T25 (record L19_T25_layout) signed off, but the own clock check read two new misses at
func SS: the top's ``clk_div2`` insertion, 727.3 ps against 715 ps, and the ``clk_div2`` to
``clk_fast`` crossing, -139.6 ps against 80 ps, from ``u_stream/decision_streamed_q`` to
``u_cfg/last_symbol_q[1]``. Run T26 is T25's routed database with the change stage run again on
a new edit of the top's change script (``eco/mccall_cpd.tcl``), judged by sign-off run S27.

Cause
-----

A script on T25's final database with S26's SS parasitics traced each late clock pin back to the
tree's root, and listed the ``clk_div2`` leaves with their buffers' places and arrivals:

::

    u_bank2/u_sram_a/u_macro/clk   arr 727.3  <- macro_clock_buffer_4 BUFx8
    macro_clock_buffer_4/A         clknet_leaf_34_clk_div2_regs fo 16 arr 664.5 slew 83.8
    u_stream/decision_streamed_q/CLK  arr 705.8  <- eco_leaf_split_1 BUFx8
    eco_leaf_split_1/A             clknet_leaf_34_clk_div2_regs fo 16 arr 664.5 slew 83.8
    u_bank3/u_sram_b/u_macro/clk   arr 481.2  <- macro_clock_buffer_7 BUFx8
    macro_clock_buffer_7/A         clknet_1_1__leaf_clk_div2 fo 6 arr 430.8

    clkbuf_leaf_34_clk_div2_regs   at (377.0, 342.4), 12 registers, farthest pin 77.0 um
    decision_streamed_q            at (372.7, 270.0), beside u_cfg/last_symbol_q[1] (374.6, 271.6)

The tree stage hangs each SRAM's clock buffer on the leaf of the nearest ungated register
(``flow/scripts/5_cts.tcl``). For ``u_bank2/u_sram_a`` that register was
``decision_streamed_q``, which stands beside its ``clk_fast`` load in ``u_cfg`` and which the
tree builder had put on a leaf whose buffer stands 77 um away. The SRAM buffer's wire made that
leaf slow (83.8 ps of slew at SS), the change stage upsized its buffer and then split off
``decision_streamed_q`` behind a BUFx8 of its own, which added about 40 ps to it. For
``u_bank3/u_sram_b`` the nearest ungated register sat on a second-level net of the ``clk_div2``
tree that also feeds ``u_stream``'s clock gates, so that SRAM was clocked 177 to 205 ps before
the other fourteen. Of T25's ``clk_div2`` skew of 232.0 ps, the two SRAMs set both ends.

Fix
---

The top's change script now moves clock pins of the SRAMs' tree before its other clock edits,
in the first shift session (``eco_rehome_sram_clocks``). An SRAM's buffer whose net is not an
ungated leaf, or whose leaf buffer stands over 40 um away, joins the leaf with the nearest
buffer. A register of that tree that stands over 40 um from its leaf buffer joins the nearest
leaf buffer within 40 um. A leaf here is a net that drives registers, SRAM buffers and the tree
builder's dummy loads only. The tree stage is unchanged, so the lane's stamps and layout stay as
they are. From the session's log:

::

    eco: 16 SRAM clock buffers on 1 trees with 122 ungated leaves
    eco: macro_clock_buffer_4/A moved from clknet_leaf_34_clk_div2_regs to clknet_leaf_35_clk_div2_regs, whose buffer stands 9.4 um away (its leaf buffer is far)
    eco: macro_clock_buffer_7/A moved from clknet_1_1__leaf_clk_div2 to clknet_leaf_48_clk_div2_regs, whose buffer stands 32.7 um away (its net is no leaf)
    eco: u_stream\/decision_streamed_q$_SDFF_PN0_/CLK moved from clknet_leaf_34_clk_div2_regs to clknet_leaf_35_clk_div2_regs, whose buffer stands 9.9 um away (its leaf buffer is far)
    eco: 12 clock pins of the SRAMs' trees moved to nearer leaves
    eco: 0 clock leaves split

The other nine moves were registers of ``u_bank1``, ``u_bank2``, ``u_bank3`` and ``u_stream``'s
chains, 43.5 to 53.2 um from their leaf buffers. Two leaf buffers were still upsized, since the
upsizing reads the wires of the routed database.

Run T26
-------

``make top-final`` at twelve threads; the change stage's stamp was the only one that changed.
The change stage took 2,714 s and the final stage 94 s:

- round 1: shift hold -2.5 ps (25 cells with the moves and the upsizing), func setup -21.7 ps
  with 26 slew violations (53 cells), hold -27.9 ps at FF (14 cells); route 0 violations;
- round 2: shift hold -5.3 ps (8 cells), func setup +7.9 ps with 2 slew violations (18 cells),
  hold +3.3 ps; route 0 violations;
- round 3 found nothing: setup +10.3 ps at SS, hold +35.1 ps at SS and +5.1 ps at FF, shift hold
  +5.1 ps.

Sign-off run S27
----------------

``signoff run signoff/mccall_cpd.toml -j 12 --record`` (00:10 to 00:47): **SIGNOFF PASS
mccall_cpd**, 30 checks passed (DRC 2,038 s, mutants 1,206 s); not applicable: frozen, antenna,
rebuilt, record. Setup +10.3 ps (func SS; shift +505.3 ps at SS), hold +5.1 ps (FF; +35.1 ps at
SS), clock slew 48.9 ps at TT (``u_bank3/rd_addr_q[1]``, limit 60), port skew 40.1 ps
(``clk_div2``, against 81.4 ps), 275.36 mW, IR drop 0.83%, 3,558.7 um2 of cells outside the
lanes, 324,520 um of wire. Mutants: 30 of 30 caught, 19 of 20 in control, survivor 104 as before.
S27 wrote ``runs/signoff.csv``.

Own checks
----------

On T26 with S27's parasitics (S24's for the lanes):

.. list-table::
   :header-rows: 1

   * - Figure (func SS unless named)
     - T25
     - T26
     - Limit
   * - ``clk_div2`` insertion
     - 727.3 ps (miss)
     - 697.6 ps
     - 715 ps
   * - ``clk_div2`` to ``clk_fast`` crossing
     - -139.6 ps (miss)
     - -63.1 ps, ``u_stream/decision_dropped_q`` to ``u_cfg/dropped_count_q[8]``
     - 80 ps
   * - ``clk_div2`` skew
     - 232.0 ps
     - 134.2 ps (miss)
     - 100 ps
   * - ``clk_div2`` skew, func FF
     - 158.3 ps
     - 94.3 ps
     - 100 ps
   * - ``clk_fast`` insertion
     - 666.0 ps
     - 664.7 ps (miss)
     - 600 ps
   * - ``clk_fast`` skew over every sink
     - 466.5 ps
     - 465.2 ps (miss)
     - 100 ps
   * - shift SS, insertion at the ``clk_div2`` registers
     - 722.4 ps (miss)
     - 692.6 ps
     - 715 ps
   * - lane to top crossing, worst
     - +59.0 ps
     - +57.9 ps (``clk_fast``, ``u_lane4/u_clocks/phase_q[1]`` to ``u_clocks/lane_phase_q[9]``)
     - 100 ps

The ``clk_div2`` skew at SS now spans the gated ``u_stream`` registers (518.0 ps) to the SRAMs'
clock pins behind their own buffers (625.4 to 652.2 ps); the latest register stands at 607.1 ps.
Flat timing passes every session (func SS ``clk_div2`` +12.2 ps and ``clk_fast`` +12.6 ps, func
FF hold ``clk_fast`` +5.0 ps, 0 slew and 0 capacitance violations), and so do the crossing
arrivals (the table in the integration notes is written again from this run's log), the
floorplan (51.4%), scan (36 chains) and SLVT (0.0%).

Hand-off and release runs
-------------------------

``make -k -j 2 handoff HANDOFF_THREADS=3`` (00:57 to 01:02) wrote the top's views from T26 again
(the lane's views and L19 are unchanged), and the view check passes at SS, TT and FF (874 arc
edges, largest difference 0.09 ps). ``signoff run signoff/mccall_cpd.toml -j 10 --release --out
build/signoff_release/mccall_cpd`` (00:57 to 01:46): **SIGNOFF PASS mccall_cpd**, 31 checks
passed (record included); not applicable: frozen, antenna, rebuilt. The lane's release run on
L19 (record L19_T25_layout) stands.

What was not done
-----------------

- The ``clk_div2`` skew still misses at SS. Hanging the SRAMs' buffers one level up would put
  their pins among the registers, but those nets' buffers stand 30 to 90 um from the SRAMs, and
  delaying the gated ``u_stream`` tree instead would take the ``clk_div2`` to ``clk_fast``
  crossing past 80 ps, since ``u_cfg`` sits at 520 ps. Neither was tried.
- The tree stage's own SRAM hang (``flow/scripts/5_cts.tcl``) is unchanged, because the lane
  shares it and would be built again; a top built from its tree stage gets the moves in its
  change stage.
- The ``clk_fast`` insertion and skew misses are unchanged; the cause is in ``signoff/pending``.
- A clean-clone ``make signoff``: T26 was built from T25's routed database in one working tree.
