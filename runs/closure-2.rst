ECO on the routed design, run closure-2
=======================================

Run closure-1's ECO round routed the whole design again, and the router then took the clock trunks
on other detours, so setup went from −0.050 ns after repair to −2.908 ns after routing. This run
reworked the round on closure-1's routed database (``build/closure1/11_route.odb`` and its
extraction at the sign-off's corners), at 6 threads, with the flow at the commits named below.

Incremental round
-----------------

The round now keeps the routed design. After repair, the cells that repair left as they were are
locked, so that legalization moves only new and resized cells, and only nets whose pins changed or
moved lose their wires. Incremental global routing (``global_route -start_incremental`` before the
edits, ``-end_incremental`` after) gives those nets new guides, and detailed routing routes them.
Two faults had to be cleared on the way:

- Locking every placed cell before repair left resized cells overlapping their neighbours (431 in
  run closure-1). The round now records each cell's master before repair and locks only those
  with the same master afterwards.
- The padded masters (conb_1 and and2_0) must stay free. The legalizer keeps no padding round a
  locked cell, and diodes placed beside locked padded cells failed ``check_placement`` (DPL-0011,
  14 cells).

With these, the first round of the release flow's ECO (commit 07fddc5, run ``eco4`` below)
touched 2,531 nets in repair and sent 260 more with slew misses to new guides, and detailed routing
went from 14,905 violations after its first pass to 0. The trunk nets were not among the touched
nets, so they kept their guides; whether detailed routing moved their wires locally was not
checked. Antenna misses went from 841 to 820 nets, with no diode.

Diodes
------

repair_antennas legalizes its diodes itself, and with the front end's fence in place some found no
site (DPL-0036). The round now removes the fence once the design is routed, and the diodes then
legalize. But one pass put 3,736 diodes on 842 nets, and detailed routing still had 1,237
violations after eight iterations, mostly met1 and met2 shorts::

    [INFO DRT-0199]   Number of violations = 1237.
    Viol/Layer        mcon   met1    via   met2   met3   met4
    Metal Spacing        0    105      0    107     21      0
    Short                0    632      0    336     32      1

That run was stopped, and the release flow inserts no diode yet (``antenna_diodes`` 0). Of the 842
nets, 775 break the rule at standard-cell inputs and 64 at SRAM inputs (3 at both). The misses are
side-area ratios on long met3 (679) and met4 (276) runs, by a median factor of 1.64. met5 carries no
signal by the requirements, so a jumper cannot lift a met4 run, and diodes are the only cure there.

The SRAM's LEF gives no gate area for its inputs, so ``ANTENNAGATEAREA 0.06`` is added to each input
pin in a run-time copy of the LEF. 0.06 um² is under half the smallest input gate area in
sky130_fd_sc_hd (0.126 um², a flip-flop's D input), so the ratio at an SRAM pin is counted at
least twice as strictly as at any cell input.

Clock edits
-----------

Sign-off's clocks check missed on two items in run signoff-2, and the round now reads both at the
slow corner before repair.

- Clock-pin slew at the typical corner. At ss, 0.25 ns picked out exactly the 24 pins that were over
  150 ps at tt in signoff-2 (0.272 ns at ss for u_unwrap/points1[2], 166 ps at tt), behind two
  clkbuf_4 leaves. The round steps up every leaf that has a sink over 0.23 ns, and after it no sink
  was over.
- Registers on port paths against the mean arrival. The round's own list (the fan-out of the data
  and scan inputs and the fan-in of every output, scan enable, test mode and the resets left out)
  found u_update/issued_q[11] at +1.085 ns with the late derate, which is sign-off's 1.034 ns. Giving
  the six registers over 0.3 ns a leaf of their own, driven from a mid or sub up to 600 um away,
  made matters worse: after routing, three of them were 1.2 ns late, status[0] among them, which had
  been 0.4 ns early. The branches are clock nets on met3 and met4 only, in the same crowded
  channels. The round no longer calls it.

Setup after the round
---------------------

After that first round (with the clock edits above), the extraction read setup at −9.180 ns. The
worst path is not the tree: a repair buffer, u_update/wire25133 (a clkbuf_1), sits at the front
gap's north end, where global routing has overflowed since run closure-1, and its two-pin net of
243 um was routed to 0.685 pF, 12.56 ns of slew. Repair judges a net by its Steiner tree and cannot
see such a detour, so the round now also routes again every net that still misses its slew limit
after repair, from new guides.

Two rounds (the release flow's ECO)
-----------------------------------

With the port-register edit left out and the slow nets routed again, the two rounds of the release
flow (commit 07fddc5, run ``eco4`` on closure-1's routed database) took 14 and 11 minutes at 6
threads. Figures are the flow's, on OpenRCX extraction at the sign-off's corners, which equalled
sign-off's slack to 0.0000 ns on route-1 (record "Correlation with sign-off").

.. list-table::
   :header-rows: 1

   * - Figure, func mode
     - Routed input (signoff-2 read the same)
     - After round 0
     - After round 1
   * - Setup at ss
     - −1.876 ns, TNS −85.4 ns
     - −2.563 ns, TNS −146.0 ns
     - −0.334 ns, TNS −1.50 ns
   * - Hold at ss and ff
     - −0.860, −0.355 ns
     - +0.201, +0.014 ns
     - +0.206, +0.024 ns
   * - Slew and capacitance misses at ss
     - 1,676 and 77
     - 701 and 35
     - 416 and 12
   * - Core clock pins over 0.25 ns of slew at ss
     - 24
     - 0
     - 0
   * - Antenna nets
     - 841
     - 820
     - 814

Each round's repair reached about −0.05 ns before routing, and each routing of the touched nets
gave some back. After round 0 the worst path ran through place19251, a placement buffer with five
loads whose net was routed again to 0.783 pF (3.15 ns of slew), because a cell on it had moved.

The slew misses that are left are not detours by congestion alone. The worst, place21240 (a buf_12
at the top edge of row R2) drives four loads in channel B, 637 um away on the other side of the
SRAM u_err0, and u_err0/wire23708 drives a buffer at the macro's opposite edge. Repair places and
sizes buffers on Steiner trees that run straight over the macros, and the router must go round
them through the front gap or the c1 to c2 gap, which are the places where global routing
overflows. Routing such a net again finds the same way round.

Margin at the channel mouths
----------------------------

Global routing's overflow at the front gap and at the c1 to c2 gap's north mouth swings widely
between placements of nearly the same design, all with the same global-route stage
(``runs/closure-2/groute_congestion.txt``):

.. list-table::
   :header-rows: 1

   * - Placement
     - Global-route overflow
     - Note
   * - closure-1 (frozen RTL)
     - 209
     - detailed routing reached 0 violations in 17 minutes
   * - closure-1's netlist, routability-driven global placement (run place-2)
     - 909
     - the same hot spots; global placement took 20 minutes against 15
   * - the RTL with the top-level assertion fix (27 more cells in u_regs)
     - 2,414
     - detailed routing had 1,492 violations after nine iterations and was stopped

The fence holds the front end at 62% (global placement raises the target density to 0.62 there:
GPL-0302, "Target density 0.5500 is too low for the available free area"), against 55% elsewhere,
and its north-east corner meets the 30 um front gap where the front end's nets leave for the SRAMs
and the update. Routability-driven placement made it worse.

A taller fence was tried next (run fence-2, a clean clone of commit 3dfc921 with ``core_reach`` 3,800
um in place of 3,600, to global routing only). The fence then reached y 1,060.8 um instead of
859.5 um and held the front end at the plain 0.55 target, but global routing ended with 11,934
overflows (usage 27.0% against 23.5%), most of them along row R2's lower edge and at both gap
mouths (x 1,000 to 1,800 um, y 800 to 1,200 um), and setup on global-route parasitics fell to
−6.403 ns. We read it as the taller fence pushing the front end's north part up beside u_err0,
so that more of its nets cross channel B and the gaps; the congestion map was not examined
further. The cure must widen the passages rather than spread the
front end: a wider front gap or c1 to c2 gap, or fewer nets across them, judged at global routing
before the next release.

Sign-off on the result (run signoff-3)
--------------------------------------

Round 1's database went through filler, the final database and the GDS in ``build/eco4``, and
``signoff run`` took it in func and shift at every corner, in 40 minutes at 6 threads, from a copy
of the configuration that points at that folder. 25 checks pass, among them drc (0), lvs, equiv,
gatesim, crossings, routing, power (172.3 mW, an estimate) and ir (0.59%). The flow's figures
above are sign-off's to the last digit.

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-2 (closure-1, routed)
     - signoff-3 (closure-2, two ECO rounds)
   * - Setup at ss
     - −1.876 ns, 100 endpoints
     - −0.334 ns, 6 endpoints (shift mode +0.210 ns)
   * - Hold at ss, tt and ff
     - −0.860, −0.542, −0.355 ns
     - +0.206, +0.032, +0.024 ns
   * - Slew and capacitance misses at ss
     - 1,676 and 77
     - 416 and 12
   * - Antenna nets
     - 841
     - 814
   * - Port registers from the mean at ss
     - 1.034 ns, 3 of 90 over
     - 1.032 ns, 3 of 90 over
   * - Clock-pin slew at tt
     - 166 ps at 24 pins
     - 138 ps worst
   * - DRC, LVS
     - clean
     - clean

The verdict under the copy's name reads SIGNOFF FAIL with antenna, slack, clocks, electrical and
record failed; the first four are the pending list's rows, and record fails because
``runs/signoff.csv`` has no row for the copy's name.

The own checks of ``make signoff`` were run on the same final database, each as its make target:
the scan shift simulation passed all 13 chains (9,791 flip-flops, 170 s), the Gray bus check passed
(worst spread 0.848 ns, lane0's write pointer at ss), and the final utilization read 47.34%. The
clock tree check fails core_clk as before, at 4.763 ns insertion and 2.200 ns skew at ss (1.794
and 0.796 ns at ff), and passes the lanes (1.932 ns and 0.183 ns worst). ``make handoff`` wrote
every view from this database in 4.6 minutes at 3 threads, and the view check passed all 20 items.
