Trial clock trunk, run trial-trunk-1
====================================

The plan's second revision of the core tree budgets the trunk at about 0.31 ns per mm on met4 and
0.41 ns per mm on met3, derated, and the plan review (section "Core clock tree, second revision,
reviewed after release 1.2", fault D2) asks for that cost to be measured on one routed and
extracted trunk before the tree stage's clock RC is set. This run does that on a test block of its
own, ``flow/trial_trunk.tcl``, run by ``make trial-trunk`` (flow at fdbaece with the new script,
OpenROAD 26Q2, two threads, build folder outside the checkout). Each chain takes under 20 s.

What was built
--------------

Each chain is a clkbuf_16 beside the input pin, as at the core clock port, then four clkinv_16
stages 1,000 um apart on a straight line, and a fifth clkinv_16 as the load of the last stage. One
chain runs north on a strip 100 um wide, the other east. Both blocks carry the core's power grid
(met1 rails, met4 and met5 straps at the settings' widths and pitches). The nets are clock nets on
the flow's clock layers (met3 and met4), so global and detailed routing put the north trunk on met4
and the east trunk on met3, with via stacks down to the pins. Detailed routing ended without a
violation. Extraction is ``extract_corners`` from ``flow/rc.tcl``, the kit's maximum rules
at the slow corner and its minimum rules at the fast corner with the kit's cut resistances, and
OpenSTA reads the SPEF of each corner with the constraints' buf_4 input drive and 5% late derate.

A stage's delay runs from its input to the next stage's input, averaged over both input edges, since
a sink behind an even count of stages sees each edge equally often. The means below leave out
stage_0, whose input comes from the clkbuf_16 (0.287 ns at ss on met4, with a 0.286 ns slew). With
the stages 1 mm apart, the stage delay in ns is also the cost in ns per mm.

.. code-block:: text

   [INFO GRT-0240] Net trunk_2 detailed route wire length: 999.36um
       Layer met3 :  1.80um
       Layer met4 : 997.56um
   routing report .../trial_trunk_north_drc.rpt: no violation
   extracted met4, corner slow: stage_1 0.2679 ns, input slew 0.2094 ns
   extracted met4, corner slow: stage_2 0.2646 ns, input slew 0.1963 ns
   extracted met4, corner slow: stage_3 0.2646 ns, input slew 0.1965 ns
   extracted met4, corner slow: 265.0 ohm and 128.4 fF per mm over 4000.6 um of pin span

Results
-------

Resistance is the whole net's per mm of pin span, vias included. Capacitance is the net's wire
capacitance, coupling to the grid included.

.. list-table::
   :header-rows: 1

   * - Trunk
     - Corner
     - ns per mm and stage delay, derated
     - Input slew
     - R per mm
     - C per mm
   * - met4, north
     - ss
     - 0.266
     - 0.201 ns
     - 265.0 ohm
     - 128.4 fF
   * - met4, north
     - ff
     - 0.105
     - 0.089 ns
     - 159.4 ohm
     - 105.4 fF
   * - met3, east
     - ss
     - 0.249
     - 0.187 ns
     - 256.5 ohm
     - 116.6 fF
   * - met3, east
     - ff
     - 0.100
     - 0.085 ns
     - 151.6 ohm
     - 99.3 fF

The same chains on placement parasitics, before routing and with the fitted clock RC, in ns per mm:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - met4 ss
     - met4 ff
     - met3 ss
     - met3 ff
   * - Tree stage today (``rc.tcl``'s clock RC, the met3 values)
     - 0.397
     - 0.154
     - 0.398
     - 0.154
   * - ``rc.tcl``'s own RC of the trunk's layer
     - 0.305
     - 0.120
     - 0.400
     - 0.156
   * - Routed and extracted
     - 0.266
     - 0.105
     - 0.249
     - 0.100
   * - Placement estimate with the fitted clock RC
     - 0.266
     - 0.105
     - 0.249
     - 0.100

The fit keeps the extracted capacitance and scales the resistance until the placement estimate's
mean stage delay is within 0.5 ps of the extracted one. The stages in the mean then agree within
0.4 ps and their slews within 1.2 ps, and stage_0 within 2.1 ps and 5.7 ps. The fitted resistance
comes out below the extracted, because ``estimate_parasitics`` adds its own via stack of the kit's
cut resistances (20.6 ohm) at each pin. It lands near the extracted metal alone (232 ohm per mm at
ss, 127 at ff), so it should also suit clock nets shorter than a trunk stage.

.. list-table::
   :header-rows: 1

   * - Layer
     - Corner
     - ``-resistance`` (kohm/um)
     - ``-capacitance`` (pF/um)
     - Of the extracted resistance
   * - met4
     - slow
     - 2.2900e-04
     - 1.2836e-04
     - 0.864
   * - met4
     - fast
     - 1.2106e-04
     - 1.0539e-04
     - 0.760
   * - met3
     - slow
     - 2.2574e-04
     - 1.1657e-04
     - 0.880
   * - met3
     - fast
     - 1.2139e-04
     - 9.9334e-05
     - 0.801

The tree stage can take both layers at once, met3 for horizontal and met4 for vertical runs. With
these two lines in place of the fitted ones, the placement estimate of both chains gave the same
stage delays to 0.1 ps (in a session that sourced the script and then set them):

.. code-block:: tcl

   set_wire_rc -clock -corner slow -h_resistance 2.2574e-04 -h_capacitance 1.1657e-04 \
       -v_resistance 2.2900e-04 -v_capacitance 1.2836e-04
   set_wire_rc -clock -corner fast -h_resistance 1.2139e-04 -h_capacitance 9.9334e-05 \
       -v_resistance 1.2106e-04 -v_capacitance 1.0539e-04

Against the review's estimate
-----------------------------

Our figures differ from the review's. The trial trunk costs 0.266 ns per mm on met4 against 0.31,
and 0.249 ns per mm on met3 against 0.41, at ss with the derate. The review's arithmetic holds,
since ``rc.tcl``'s layer RC gives 0.305 and 0.400 on the same chains. The difference is in the RC.
The extracted resistance is higher than ``rc.tcl``'s (232 against 193 ohm per mm of metal at ss),
while the extracted capacitance is lower, 0.80 of ``rc.tcl``'s met4 figure and 0.50 of its met3
figure. Note that the trial also finds met3 cheaper than met4, the other way round from the review.

The tree stage today times every clock net with the met3 values, which costs a met4 trunk 0.397 ns
per mm, so on a lone trunk the present estimate is 50% pessimistic.

What the trial leaves out
-------------------------

- No signal wire runs beside, above or below the trunk, so coupling is low. Only the grid is
  there. On the die, global routing used 21% of met3 and 13% of met4 (rc-10), met3 crosses the
  met2 and met4 wiring, and the trunks share the c2 to c3 gap with data. The capacitance here is a
  lower bound, most of all on met3, and the met3 result is not a reason to move trunks off met4.
- No non-default rule. The trunk nets have the default width and spacing, as in the flow.
- Straight runs of one length only. There are no bends, no detours and no stage spacing other than
  1 mm, and the vias' share of the resistance grows on shorter stages.
- Sign-off was not run on the trial. Its extraction rules and cut resistances are the ones used
  here.

The fitted values make the tree stage match a lone trunk. Whether they match a trunk in the design
is still to be checked on the rebuilt tree, against the plan's rule that no sink moves by more
than 0.1 ns from its tree-stage arrival after routing.
