T4 to T7: the top's clock tree, global route and first GDS
==========================================================

The top's tree has to meet the lanes' registers, which sit behind each lane's ``clk_fast`` pin
by the latency that the lane's view session records (``build/cpd_lane/views/cpd_lane_SS_latency.txt``,
570.8 ps for ``clk_fast`` at SS from the routed lane of run E3). The flow holds the lanes' clock
pins off the top's tree, joins them to the clock port through a trunk of their own, and delays the
top's tree until its registers meet the lanes' (``cts_macro_clock_pins``).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Outcome
   * - T4
     - lane pins held and joined to the root net; the whole mean offset taken in one step
     - diverged: 20 delay buffers overshot by 80 ps, and one delay chain in front of all eight
       lane pins, spread over 340 um, added 1.3 ns; then hold repair stopped on one buffer that
       could not be legalized (DPL-0036, 1,819 hold buffers)
   * - T4 (again)
     - four fifths of the steps a round, no shared chain; larger legalization displacement
     - converged in the mean, but the lane pins received the clock from 254 to 569 ps after the
       port on the one root net: lane 0 was 200 ps early and lane 7 100 ps late
   * - T5
     - a trunk buffer at the middle of the lane pins, then ``repair_clock_nets``; each pin
       equalized to the latest by its own delay chain
     - ``repair_clock_nets`` moved the top's own tree behind the trunk, so delaying the tree no
       longer moved the top's registers against the lanes; global route overflowed (487,592,
       M3 233,012) on the west data nets, whose port buffers sat outside the lanes and whose wires
       crossed them
   * - T6
     - no ``repair_clock_nets``, one delay buffer at each lane pin; ports that reach only lane
       pins keep direct wires and stay out of repair
     - lane registers spread over 15.5 ps and trail the top's by +6.8 ps; global route overflow
       0 (M6 19.3%, M3 15.0%); setup at global route -143.7 ps on one path,
       ``u_clocks/frame_sync_q`` to ``u_clocks/div2_q``, every other path +9.8 ps or better
   * - T7
     - a binary trunk of eight buffers from a head buffer at the port (tree stage only, in a
       scratch folder)
     - lane pins within 0.3 ps of each other, but the top's registers at 1,045 ps against T6's
       1,009 ps, and the same path at -115.3 ps; not taken into the flow

Cause of the top's one setup miss and of its insertion delay: the lanes' registers sit 570.8 ps
behind their pins, so the top's registers must sit about as late, and the top's ``clk_fast`` tree
runs behind a chain of 32 delay buffers (about 800 ps). The divider flop ``u_clocks/div2_q`` stays
at the root, 387 ps after the port, and ``u_clocks/frame_sync_q``, which feeds it through four
gates, is clocked 1,009 ps after the port. The plan gives the lane's tree about 400 ps behind its
pin and the trunk about 200 ps; closing the top's insertion and this path starts with the lane's
own tree.
