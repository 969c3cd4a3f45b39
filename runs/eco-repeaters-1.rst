Size-1 repeaters in ECO round 0, run eco-repeaters-1
====================================================

In rc-7, rc-9 and rc-10, ECO round 0 repaired to +0.043 ns and its routing then took setup to
−10.722 ns on round 1's input. The worst path ran through wire25053, a clkbuf_1 from design repair
that drove 0.919 pF once routed. This record finds where and why that cell is made, and the change
that followed.

Where the cell comes from
-------------------------

We rebuilt release 1.2's placement (same placement inputs as rc-10) and ran the committed clock
tree and global-route stages on a copy at 3 threads. wire25053 is in neither 8_place.odb nor
9_cts.odb. The tree stage's hold buffers end at hold25037, so the cell is made in round 0.
Placement and the tree stage put no clkbuf_1 on a data net (453 and 476 clock buffers on data
nets, sizes 2 to 16).

A replay of round 0 up to its incremental global routing (flow/eco.tcl's setup, the slow-leaf step
and repair_design, then legalization, the touched nets' global routes and the fresh routes of nets
across an SRAM) used the global-route parasitics as SPEF in place of the extraction. It made the
same cell under the same name:

::

   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0038] Inserted 62 buffers in 614 nets.
   wire25053  sky130_fd_sc_hd__clkbuf_1  net net25039  load at repair 0.00213 pF, routed 0.1955 pF,
              placed 1301.3 1610.7, legal 1303.2 1528.6, guides 1194 um

The round reads the extraction and never estimates, so repair sees a net that it creates with
the Liberty's wire load model ("Small", 23 um for one load). The repeater is then sized for its
input pin alone (2.1 fF). Repair puts it on its Steiner tree, here inside u_err1, and legalization
moves it 82 um south, just below the macro. Its net is then routed round the row. 44 of the 62 repair
buffers came out clkbuf_1, and after global routing 32 of 45 size-1 repeaters were over the
cell's 81.5 fF limit. The replay's worst path runs through wire25045, a clkbuf_1 beside wire25053,
at 0.196 pF and 3.57 ns of slew.

The resizer leaves clock buffers out of its buffer list, so each repeater starts as a buf_1. It then
resizes the repeater among all cells of the same function, and the clock buffers are among them.
In the kit's ss Liberty, clkbuf_1 and buf_1 have the same area, input capacitance (2.12 fF), drive
resistance (18.24 kohm) and capacitance limit, and clkbuf_1's delay is about 0.1 ps less at every
load. So the resizer picks it. Barring clock buffers alone would leave a buf_1 with the same delay.

The change
----------

The ECO rounds now also bar buf_1 and every clkbuf (``eco_dont_use`` in flow/settings.tcl, set in
flow/eco.tcl). The smallest repeater is then a buf_2, with 7.47 kohm and a 0.199 pF limit.
Placement, the tree stage and global placement are unchanged.

We first tried to give the new nets an estimate. ``estimate_parasitics -placement`` before
``read_spef`` stopped repair_design with EST-0104 (inconsistent parasitics state). After
``read_spef``, both ``-placement`` and ``-global_routing`` replaced the extracted parasitics (the
replay's input read the placement and global-route figures again).

.. list-table::
   :header-rows: 1

   * - Figure, replay of round 0 on global-route parasitics
     - Committed flow
     - With eco_dont_use
   * - Repair cells
     - 62: 44 clkbuf_1, 1 buf_1, 17 buf_6
     - 63: 37 buf_2, 25 buf_6, 1 buf_8
   * - wire25053 after global routing
     - clkbuf_1, 0.1955 pF against 0.0815
     - buf_2, 0.1950 pF against 0.1987
   * - Setup at ss, hold at ff after global routing
     - +0.272 ns, −0.083 ns
     - +1.792 ns, −0.083 ns
   * - Slew and capacitance misses after global routing
     - 75, 31
     - 52, 1

The input of both replays read −0.682 ns at ss and 1,616 slew misses. Both ran the same replay script on the
rebuilt 10_groute.odb at 3 threads, the second with the two cells barred.

What was not checked
--------------------

The replay skips detailed routing, the extraction, repair_timing and hold repair, so its loads are
global-route figures (0.1955 pF for wire25053, against 0.919 pF in rc-10). Whether round 0 on a
detail-routed database also prints EST-0027 was not read, since no log of rc-10's round 0 was
kept. A buf_2 still misses its limit on a net of 0.919 pF, so round 1 must still repair such
nets. The full ECO stage and the sign-off were not run with the change.
