Core tree in two passes, run two-1
==================================

Record dr-1 found that the tree stage's estimate was too low once every net was routed (sinks up
to +0.382 ns later than planned at ss) and that a better clock RC with an offset for each leaf
driver would bring the worst sink near the 0.1 ns rule. Run two-1 builds the tree that way and
routes it in detail. The flow took it over in commit a46788a.

Run two-1 starts from tree-6's placement (run m1's ``8_place.odb``, the flow at commit cfb2fb1
with the placement stage's mirroring of commit 001eca3, which gives the same database) and runs,
at 6 threads:

1. ``flow/cts.tcl`` with ``CTS_FIRST_PASS``: the tree built on the placement estimate with the new
   clock RC (0.170 and 0.150 fF/um on met3 and met4 at ss), written before repair (8 min 40 s);
2. ``flow/clock_route.tcl`` with ``CLOCK_PASS=offsets``: that tree's nets down to the mids
   routed alone and extracted, and each leaf driver's input latency set against the estimate
   with the lone trunk's RC, less the mean (0.041 ns at ss, 0.030 ns at ff; 1,666 leaf drivers;
   7 min 39 s);
3. ``flow/cts.tcl`` with ``CLOCK_OFFSETS``: the tree built again from the same placement, with the
   offsets added to the sinks below each leaf driver wherever the tree stage reads an arrival
   (11 min 32 s);
4. the clock route, global routing and detailed routing of the flow (0 violations, 39 min 31 s
   for detailed routing), then ``flow/clock_tree_check.tcl`` on the routed database and
   ``flow/sink_shift.py``.

Readings
--------

The first column is the tree stage's own check (``make check-clock-tree``, with the offsets). The
routed readings were taken twice: first with the flow of commit a46788a, and again with commit
2a9774a, which reads the extracted parasitics of every net (record rc-12). Before it, the routed
readings left out the sink pins whose instance names hold '/', that is the leaf wire into nearly
every register, so dr-1's and the first of two-1's routed figures are low.

.. list-table::
   :header-rows: 1

   * - Run and reading
     - core_clk at ss, insertion and skew
     - at ff
     - Sinks, routed against the tree stage, ss
     - ff
   * - dr-1, tree stage (tree-6f)
     - 2.957, 0.373 ns
     - 1.139, 0.160 ns
     -
     -
   * - dr-1, routed, leaf pins left out
     - 3.303, 0.584 ns
     - 1.263, 0.213 ns
     - −0.010 to +0.382 ns, mean +0.199
     - +0.006 to +0.151 ns
   * - dr-1, routed, every pin read
     - 3.397, 0.676 ns
     - 1.302, 0.247 ns
     - −0.002 to +0.456 ns, mean +0.304
     - +0.009 to +0.176 ns
   * - two-1, tree stage
     - 3.321, 0.500 ns
     - 1.273, 0.186 ns
     -
     -
   * - two-1, routed, leaf pins left out
     - 3.355, 0.482 ns
     - 1.287, 0.188 ns
     - −0.143 to +0.185 ns, mean +0.005
     - −0.041 to +0.085 ns
   * - two-1, routed, every pin read
     - 3.454, 0.570 ns
     - 1.328, 0.210 ns
     - −0.057 to +0.204 ns, mean +0.110
     - −0.011 to +0.086 ns

The lane clocks read 1.766 ns and 0.156 ns at ss at most on the last reading (lane0); all meet
3.0 and 0.5 ns.

Read with every pin, the two passes take the skew at ss from 0.676 ns (dr-1, one pass) to
0.570 ns for 0.057 ns more insertion, narrow the sink shift from 0.458 ns to 0.261 ns at ss, and
meet the 0.1 ns rule at ff. At ss the rule is still missed: the clock RC was fitted to readings that left
the leaf wires out, so the tree stage now reads 0.110 ns early on the mean, and the worst sink
(u_update/filter_rows[93]) moves by +0.204 ns. A fit on dr-1's routed database read again with
every pin would set that mean back to zero; it was not done in this run.

The tree stage's skew, 0.500 ns at ss, is over the 0.45 ns that the second revision allows there
(plan review row D4). Once routed the tree meets both targets before the ECO stage, with 0.046 ns
of insertion to spare at ss.

Trunks
------

``flow/trunk_check.py`` on the routed wires reads 95 nets, 64,816 um of Manhattan length against
65,034 um of wire, and one net over the +10% rule: core_port_5_net, 79 um long with 91 um of
wire (+14.5%), a clock port buffer's net to its trunk inverters. The longest trunks are within
+5.3%.

::

   FAIL trunk nets over the limit: 1, worst core_port_5_net at +14.5%

Not done
--------

- The clock RC was not fitted again on readings with every pin.
- No ECO stage or sign-off was run on two-1's database; the full run is rc-14.
