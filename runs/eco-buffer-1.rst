ECO buffering round
===================

Release 1.1 (run rc-6) left 625 slew misses, 23 capacitance misses and 137 antenna nets at
sign-off. Nearly all of them sit on nets with pins on both sides of SRAM row R2. Met1 to met4 are
closed over the SRAMs, so such a net must pass a column gap (60 um between c1 and c2, 40 um between
c2 and c3) or go round the row's west end through the front end. The gaps fill first, and the rest
wander. In rc-6's routed database (``11_route.odb``), u_err0/net19280 joins a pin at (1541, 784) to
one at (1541, 1204), 420 um apart, with 4,805 um of wire whose bounding box runs from x 578 to
1636 and from y 6 to 1532 um. Design repair cannot mend such a net, because it buffers along a
Steiner tree of the pins, which runs straight over the macro. The buffers land on the two edges of
the row, and the route between them stays as long as before.

How many nets cross
-------------------

In rc-6's placement (``8_place.odb``), 257 nets have pins just below and just above the row, and
473 have pins on both sides of it anywhere between the columns. Most are buffers that repair put
on nets from the table-read multiplexer and the error banks' read data. We tried to move cells to
the side that holds most of their connections (``flow/side_refine.py``, a probe that is not part of
the flow, on rc-6's global placement). It found one move in 27,806 cells. The cause is structural.
The top-level mux4 cells of the 8:1 table read (``tbl_rdata``) each take inputs from both channels.
For example, ``_485_`` reads two history-bank words from channel B and the error bank's word and
select lines from channel A, so every place for it leaves two nets across the row. Placement alone
cannot remove these crossings. A register stage after a per-channel multiplexer could. It was
tried as an RTL change and taken back, since global routing then overflowed (record RTL freeze).

The round
---------

A buffering round now runs between the second ECO round and the sizing round, on its own
extraction (``ECO_BUFFER=1``, the Makefile's 12_eco_3 target). It takes the nets with a slew or
capacitance miss and the nets that break an antenna rule, and skips any net whose driver has less
than 0.5 ns of setup slack. ``flow/route_buffers.py`` reads each remaining net's routed wire as a
graph. The router starts each path afresh, often on another path's segment, so we split segments
at path ends that lie on them, and we join the points on each pin's shape. The tree is rooted at
the driver. A buffer (buf_8) goes on the wire wherever more than 800 um of wire would hang below one
driver, and it takes the loads below it. A net that breaks an antenna rule by a factor f is cut into
at least 1.5 f pieces. ``flow/route_buffers.tcl`` makes the edits. After that, the usual
incremental legalization and routing run, followed by one diode pass. The sizing round then also
repairs hold, because the shorter wires make some paths faster.

Results
-------

All runs started from rc-6's round-2 input (``12_eco_2.odb`` and its extraction) at 8 threads. The
figures come from the flow's OpenRCX extraction.

- eco-buffer-1 buffered every net with a miss (189 nets, 436 buffers).
- eco-buffer-2 skipped nets under 0.5 ns of slack and added the antenna nets (182 and 126 nets,
  223 planned, 610 buffers).
- eco-buffer-2h ran eco-buffer-2's sizing round again, now with hold repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - rc-6 (round-2 input, then its sizing round)
     - eco-buffer-1
     - eco-buffer-2
     - eco-buffer-2h
   * - Setup at ss before sizing
     - −3.532 ns
     - −2.566 ns (status[3])
     - −1.767 ns (status[3])
     - −1.767 ns
   * - Setup at ss after sizing (estimate before routing)
     - +0.015 ns
     - −1.972 ns
     - −0.538 ns
     - −0.538 ns
   * - Hold at ff before sizing
     - +0.005 ns
     - −0.046 ns
     - −0.065 ns (u_regport/ack_toggle_q)
     - +0.020 ns after 6 hold buffers
   * - Slew and capacitance misses before sizing
     - 637, 24
     - 192, 11
     - 190, 13
     - 190, 13
   * - Antenna nets after routing
     - 137
     - 70
     - 31
     - 31
   * - Routing violations
     - 0
     - 0
     - 0
     - 0

In eco-buffer-1, status[3]'s output path went through three new buffers whose second segment was
routed round the row again (ROUTE_BUFFER_2_201 drove 0.47 pF, 2.1 ns to the next buffer). With
the slack filter, that path keeps its wires, but the sizing round no longer closes it. Its
register sits in channel B, 1.3 mm from its pin on the north edge, so the 6.25 ns output budget
carries the long wire. Commit 663320d therefore also moves every output register that lies more
than 300 um from its pin to the pin before placement repair, which puts the long wire on the
register's input, where it has the whole period. That move has not been seen in a routed run yet.

The buffering round took 18 minutes, and its extraction 1 minute. Sign-off's figures on these
databases were not read. The slack filter kept 7 of the 189 nets with slew or capacitance misses
out of eco-buffer-2, and the planner left 17 nets that carry less than 800 um of wire. The 190 slew
misses left after the round were not traced to their nets.
