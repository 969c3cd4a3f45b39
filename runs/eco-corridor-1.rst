Route corridors for the buffering round
=======================================

Run rc-7 missed setup at ss by 1.658 ns. Its worst path runs from u_err0's dout1[17] through
ROUTE_BUFFER_2_453, a buffer that the buffering round put on the routed wire (record "Release
candidate rc-7"). That buffer's new net joins pins 447 um apart, along the top edge of SRAM row R2.
Incremental global routing routed the piece afresh, and under the congestion there it sent it round
both SRAM rows: 5,076 um of wire and 915 fF, with a wire delay of 4.8 ns. Of the 54 nets in rc-7's
final database with more than 1 mm of detour, 19 of the first 20 are pieces of the buffering round
(``runs/rc-7/detours.txt``). The old wire had found a short way through the same place.

The change
----------

The planner (``flow/route_buffers.py``) now also writes, for the root piece and each buffer's piece,
the boxes of the old wire that it drives (``wire`` lines in the plan). After incremental global
routing, ``guide_corridors`` in ``flow/route_buffers.tcl`` replaces the global route of each piece
that has no wire yet. The new guides lie on every signal layer over the piece's part of the old wire
and over its pins, each widened by ``route_corridor_halo`` (3 um) and taken out to the 6.9 um
global-routing cells. Each pin also gets a path to the nearest point of the old wire, since
legalization may move a buffer, and a diode may stand beside a pin. Each pin gets a pin-access
guide on li1, as global routing gives one. On met1 and met2, which an SRAM blocks, the guides stop
10 um inside the macro (``eco_macro_margin``). The antenna pass of the round applies the corridors
again to the pieces that its diodes touch.

Runs
----

Both runs used 663320d's flow files on rc-7's data, outside the repository's build folder.

- eco-corridor-1 ran rc-7's buffering round (round 2) with the corridors, 8 threads. It used rc-7's
  round-2 input (``12_eco_2.odb`` and its extraction). Extraction, the sizing round (round 3) and the
  routed timing report followed.
- eco-rebuffer-1 ran a second buffering round without corridors, then a sizing round, on rc-7's
  final ECO database (``12_eco.odb``), 4 threads.

The figures are from the flow's OpenRCX extraction and its ECO and routed timing reports, not from
sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - rc-7
     - eco-corridor-1
     - eco-rebuffer-1
   * - Buffers planned
     - 664 on 244 nets
     - 664 on 244 nets (the same plan)
     - 216 on 86 nets
   * - Routing violations after the buffering route
     - 0
     - 0
     - 0
   * - Antenna nets for the round's diode pass
     - 120
     - 61
     - not read
   * - Antenna nets after the round
     - 29
     - 17
     - 4
   * - Setup at ss before sizing
     - −4.431 ns
     - −2.171 ns
     - −1.653 ns
   * - Slew and capacitance misses before sizing
     - 260, 13
     - 88, 13
     - 118, 9
   * - Setup at ss after sizing (estimate before routing)
     - −2.690 ns
     - +0.021 ns
     - −1.653 ns
   * - Setup at ss, routed timing report
     - −1.658 ns
     - +0.016 ns
     - not run
   * - Hold at ff, routed timing report
     - +0.028 ns
     - +0.027 ns
     - not run
   * - Antenna nets after the sizing round
     - 30
     - 18
     - not read

The corridors took the setup miss away on rc-7's data. A second buffering round without them did
not: the pieces of the first one kept their detours, and it cut other nets.

Two pieces (ROUTE_BUFFER_2_248_net and ROUTE_BUFFER_2_517_net) were still found with met1 or met2
guides across an SRAM after the diode pass. They were routed afresh by global routing, as before.
The reason was not traced.

The change went into the flow at commit d925c51. Run rc-8 started from a clean clone of it and was
stopped in its first ECO round, to make way for run rc-9, which also has the changes of record
eco-upsize-1.
