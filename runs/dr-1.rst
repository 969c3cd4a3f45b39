Routed core tree, run dr-1
==========================

Record tree-6 left the second tree revision judged up to global routing. Its extracted reading
there, 3.536 ns of insertion and 0.778 ns of skew at ss on groute-4's database, said that the tree
would miss its targets once routed. Run dr-1 routes that database in detail and reads the tree
again. It meets both targets before the ECO stage, and the reading on groute-4 turns out to be an
artefact of the global-route database.

Run dr-1 starts from groute-4's ``10_groute.odb`` (run tree-6f's tree, the flow at commit
cfb2fb1) and runs ``flow/detail_route.tcl`` at 8 threads. The tree is read with
``flow/clock_tree_check.tcl`` in func mode, which extracts every routed net at the sign-off's
maximum and minimum rules.

Antenna repair wires
--------------------

The first try stopped in the router's first iteration on pins without an access point
(DRT-1231), at ten cells of the lane buffers and the unwrap, none of them within 3 um of a clock
wire. rc-11's detailed routing stopped the same way. ``repair_antennas -jumper_only`` at the end
of global routing leaves a wire on every net (57,262 of 68,622 nets in groute-4's database, against
637 after the clock route), drawn along the guides and stacked where guides share a line, for
example five nets on met1 at y 300.15 um over u_lane0_fifo/_1869_. With only those wires removed
and the clock route's kept, detailed routing ran through:

::

   [INFO DRT-0199]   Number of violations = 37778.      (iteration 0)
   [INFO DRT-0199]   Number of violations = 0.
   routing report 11_route_drc.rpt: no violation       (35 min 29 s, 4.8 GB)

Global routing now drops those wires before it writes its database (commit 2cc8981).

The same wires explain the reading on groute-4. Extraction there counted them as routed
neighbours, stacked on one line, so core_trunk_12_3_net read 0.396 pF of wire against 0.152 pF on
the clock route's database alone. The record's statement that no signal net was routed there is
wrong: no signal net was routed in detail, but 56,625 carried these wires.

The tree after detailed routing
-------------------------------

.. list-table::
   :header-rows: 1

   * - Database
     - core_clk at ss, insertion and skew
     - at ff
   * - Tree stage, placement estimate (tree-6f)
     - 2.957, 0.373 ns
     - 1.139, 0.160 ns
   * - Global route with the antenna wires (groute-4)
     - 3.536, 0.778 ns
     - 1.367, 0.305 ns
   * - Detailed route (dr-1)
     - 3.303, 0.584 ns
     - 1.263, 0.213 ns

The lane clocks read 1.739 to 1.860 ns and 0.114 to 0.158 ns at ss. The trunks are unchanged by
detailed routing: ``flow/trunk_check.py`` on the wires reads 95 nets within +7.2% of their
Manhattan length, as on groute-4. This is before the ECO stage, which repairs hold and resizes on
extracted parasitics, so the final figures come from a full run (records rc-11 and rc-12).

Sink shift and the clock RC
---------------------------

Sinks still arrive later than the tree stage planned:

::

   FAIL core_clk fast: 7606 sinks, shift +0.006 to +0.151 ns, mean +0.086 ns (limit 0.100)
   FAIL core_clk slow: 7606 sinks, shift -0.010 to +0.382 ns, mean +0.199 ns (limit 0.100)

A fit by layer over the tree's 637 routed nets (wire capacitance against met3 and met4 length)
gives the load of a clock wire in each setting:

.. list-table::
   :header-rows: 1

   * - Wires beside the clock nets, ss
     - met3 (fF/um)
     - met4 (fF/um)
   * - None, a lone trial trunk (fit of run trial-trunk-1, the tree stage's values)
     - 0.117
     - 0.128
   * - Clock wires only (groute-4's clock route, extracted alone)
     - 0.133
     - 0.143
   * - Every net routed (dr-1)
     - 0.191
     - 0.162

Resistance fits to 0.240 and 0.235 ohm/um at ss. The tree stage's estimate was read on tree-6f's
tree with other clock RC values, and each sink's reading set against its routed arrival in dr-1.
A correction by branch was tried as well: each leaf driver's offset between the clock route's
extracted nets alone and the lone-trunk estimate (groute-4's clock route, extracted with nothing
else routed), less the mean offset, added to the sinks below it.

.. list-table::
   :header-rows: 1

   * - Tree stage clock RC, ss (met3, met4 in fF/um)
     - Insertion, skew at ss on the estimate
     - Routed against estimate, ss
     - ff
   * - 0.117, 0.128 (lone trunk, the flow)
     - 2.957, 0.373 ns
     - −0.010 to +0.382 ns, mean +0.199
     - +0.006 to +0.151 ns
   * - 0.191, 0.162 (fit to dr-1's routed clock nets)
     - 3.338, 0.581 ns
     - −0.217 to +0.118 ns, mean −0.084
     - −0.070 to +0.055 ns
   * - 0.170, 0.150 (ff 0.145, 0.128)
     - 3.226, 0.506 ns
     - −0.155 to +0.164 ns, mean 0.000
     - −0.048 to +0.071 ns
   * - 0.170, 0.150, and the offset by leaf driver
     - not read
     - −0.091 to +0.107 ns, mean +0.004
     - −0.019 to +0.043 ns

A better wire value alone leaves single branches 0.16 ns off, and the offset by leaf driver brings
the worst sink to 7 ps over the 0.1 ns rule. These are readings of one built tree, not a tree
built with those values: a tree stage that balances on them has to be built twice, the first
pass's tree nets routed and extracted for the offsets, and then judged after detailed routing.
Neither is in the flow yet, since neither has been through a full run.
