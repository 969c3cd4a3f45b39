Scan chain ends and lane-tree sinks
===================================

Sign-off's clocks check holds every register on a port path within 500 ps of the mean clock
arrival of those registers. Release 1.1 (run rc-6) had 3 of its 90 core_clk port registers over,
worst u_update/filter_rows[17] at 4.285 ns against a mean of 3.413 ns at ss. That register and
u_update/filter_rows[53] were the last flip-flop of chain 6 and the first of chain 7. The chains
were cut from one location order of all core_clk scan flip-flops, so their ends fell anywhere on
the die (``7_scan_chains.rpt``): in u_demod, u_update, u_unwrap and u_regport, far from the scan
pins on the south edge and on branches of the tree with quite different arrivals.

Commit 663320d makes each core chain start at the flip-flop nearest its scan_in pin and end at the
one nearest its scan_out pin, leaving out synchronizer stages (``scan_port_end_clocks`` in
``flow/settings.tcl``). All 16 ends are now u_cordic registers beside the pins, and each chain
still holds 948 or 949 flip-flops. The lane and cfg_clk chains are unchanged.

The same commit moves register clock pins off inner nets of the lane and cfg_clk trees. TritonCTS
had hung u_lane3_fifo/word_q[13] on a level-3 net with 13 leaf buffers and 631 um of wire, and
its clock pin slewed 184 ps at tt against the limit of 150. After the tree, each such register now
moves to the nearest leaf buffer on its net. On rc-6's tree it moved exactly that register.

Run chain-ends-1 ran chain stitching, placement and the tree stage on rc-6's global placement at
6 threads. On placement parasitics at ss, the new chain ends arrived 3.665 to 3.698 ns against a
mean of 3.687 ns over the 90 port registers. The old ends on rc-6's tree arrived 3.415 to 3.937 ns
against 3.684 ns. The status registers stayed at 3.38 to 3.53 ns in both. These arrivals were read
with a diagnostic script that is not part of the repository, and the final figure comes from
sign-off on a routed run. The own clock tree check on this tree read core_clk at 3.957 ns
insertion and 0.965 ns skew at ss, the same as release 1.0's tree stage. The lane trees passed,
with lane3_clk at 1.983 ns and 0.237 ns.

Routing and sign-off of this change, and of the output-register move in the same commit, come
with release candidate rc-7.
