Release 1.0's shorts and the ECO round's rerouting, run eco-route-1
=====================================================================

Release 1.0 (run rc-3) left 6 met1 shorts between net21856 and u_err0's obstruction after its
last ECO round, and the ECO stage wrote the database without stopping. This record reads the
cause and the changes made at commit c36f917. Every run below is on rc-3's databases (its clone
of commit fa5edb2 and its build folder), in scratch folders, with the flow scripts named; none of
them changed a release file.

The shorts
----------

The router's report of round 1 (``12_eco_1_drc.rpt``, kept as ``tests/cases/route_drc_shorts.rpt``)
lists 6 met1 shorts of net21856 with ``u_err0/u_macro``, between x 948.7 and 981.5 um and y 784.0
and 830.2 um, inside the macro's outline. The net runs from place21856 (a clkbuf_16 in channel B,
below u_err0) to _494_ and a diode in channel A, above it. The SRAM's LEF obstructs met1 and met2
over the whole macro. Read against the kit's GDS of the macro (KLayout, in the macro's mirrored
frame), one of the six boxes overlaps the macro's drawn met1 by 0.157 um² at x 981.34 to 981.48 um,
and another lies within 0.14 um of it: the short is real metal, not only an abstract's.

Sign-off's routing check read 0 shorts and 0 violations on rc-3's final database, and its DRC
reads the SRAM as a black box (its note), so neither reports these shorts. This stands in
signoff/pending as a row of its own that starts with 'tool:'; the flow's own check (below) stands
in for it. Run routing-retry-1 read the same database again with signoff 1.6d
(``signoff run --only routing``, 414 s): 0 shorts, 0 rule violations and 0 router violations, so
the row stays. Run routing-retry-2 did the same a session later (256 s), with the same result. Run routing-retry-3 did it once more, a session after that (245 s, still signoff 1.6d), with the same
result: the check passed with 0 router violations read. Run routing-retry-4, in the session of
release 1.2 (337 s, signoff 1.6d), read the same once more.

Why the router drew them
------------------------

- In round 1, net21856 still missed its slew limit after repair (0.81 ns at _494_/A3), so the
  round's slow-net step destroyed its wire and reconnected a load, to have it routed again "from
  new guides".
- Incremental global routing does not reroute a net whose pins stay in their gcells. A replay of
  round 1's repair on rc-3's round-0 database (flow/eco.tcl up to ``global_route
  -end_incremental``, then ``write_guides``, 4 threads) gave new guides to 475 nets and guides to
  38 new nets, of about 1,500 whose wires the round had destroyed (1,133 touched by repair and 360
  slow nets). net21856 kept its 168 guides exactly, 3 of them over u_err0 on met1 and met2 more
  than 10 um inside its outline.
- The detailed router then routed it again inside those guides, and in a neighbourhood that round
  1's new cells and wires had changed it ended its 60 iterations with the 6 shorts. In round 0 the
  same guides had routed clean.

So the slow-net step never gave a net new guides: it only had the router retrace the same path.
It is taken out of the ECO round (flow/eco.tcl).

Attempts to route the shorts away
---------------------------------

Each on rc-3's last ECO database (12_eco.odb), from its router report, at 6 to 8 threads:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Nets routed again
     - Violations after detailed routing
   * - net21856 alone (wire destroyed, a load reconnected)
     - 1
     - the same 6 shorts
   * - with every signal net whose guides pass within 20 um of the shorts
     - 192
     - 6 shorts, moved to x 948.7 to 988.4 um, y 784.0 to 821.3 um
   * - within 40 um
     - 564
     - the same 6 as with 20 um
   * - within 20 um, router seed ``-or_seed 42``
     - 192
     - the same 6 as with 20 um

The router reached 2 violations in some iterations of each attempt and ended with 6. Rerouting
neighbours does not give net21856 new guides, so none of these cures it. Two probes of incremental
global routing for net21856 alone (layer adjustments as the flow's, and all 0) kept its 168 guides;
with its guides destroyed first, it got none.

Changes at commit c36f917
-------------------------

- Detailed routing (flow/detail_route.tcl) and every ECO routing (``route_eco`` in
  flow/reroute.tcl) read the router's report and stop on any violation. Before stopping, an ECO
  routing destroys the wires of the named nets and of the signal nets whose guides pass within
  20 um (then 40 um) of the violations and routes them again, twice at most. On rc-3's shorts that
  did not help (table above); it stays for violations between nets, and it has not been seen to
  cure one.
- ``make test-route-check`` (in CI) runs the check on rc-3's report, which it must reject with
  "6 routing violations remain ... on net21856", on a missing report, which it must reject, and on
  an empty one, which it must pass.
- The slow-net step is gone from the ECO round.

The flow at c36f917, run from rc-3's routed database
----------------------------------------------------

Run pre-1 ran the ECO stage of commit c36f917 (``make eco``, 8 threads) on rc-3's detailed
routing (11_route.odb) in a clean clone. Round 0 met DRT-1231 at the same two cells as rc-3, and
its third attempt repaired to −0.061 ns and routed the repaired nets clean. Its antenna pass put 937
diodes on 816 nets, and detailed routing of those nets ended its iterations with 3 met2 shorts:
net21921, net21852 and net21886, each running the full height of u_err0 (y 784.0 to 1,199.3 um)
inside its obstruction. Their guides crossed the macro, like net21856's. The retry, which routes
the named nets again inside their old guides and their neighbours with them, stood at 14 to 20
violations when the run was stopped by hand; it could not give those nets other guides. So the
flow at c36f917 stops in round 0 on rc-3's path.

Release candidate rc-4 (a clean clone of c36f917, ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``,
started 03:32) followed rc-3 exactly through detailed routing and into round 0 (DRT-1231 at the
same cells), about 40 minutes behind pre-1. It was stopped by hand in round 0's third attempt once
pre-1 had shown where that path stops. No release came of it.

Fresh global routes, commit 1ed9ffd
-----------------------------------

A net's guides change only when its pins change. Taking a net's loads off for one incremental
pass clears its route, and putting them back in a second routes it afresh. On rc-3's final
database that gave net21856 60 guides beside u_err0, within x 938 to 1,152 um and y 745 to
1,235 um, against its 168 guides across the macro out to x 669 um and y 1,339 um (46 guides with
the lower adjustments below). 24 signal nets of that database have met1 or met2 guides more than
10 um inside an SRAM; after fresh routes for them, none has. Commit 1ed9ffd makes the ECO round:

- route afresh, before each ECO routing, every signal net with a met1 or met2 guide more than 10 um
  inside an SRAM;
- route afresh the nets that still miss their slew limit after repair (the intent of the old
  slow-net step);
- route afresh the nets that a violation names, and route the neighbours within 20 um (then
  40 um) again, before stopping;
- use layer adjustments of 0.1, 0.05, 0 and 0 on met1 to met4 in its incremental global routing.

Runs eco-2 (this commit, 7 threads) and eco-2b (the same with the flow's adjustments of 0.45, 0.35,
0.1 and 0.1, 8 threads) ran ``make eco`` in clean clones from rc-3's detailed routing (11_route.odb).
Both met DRT-1231 at rc-3's two cells in round 0 and repaired to −0.061 ns in its third attempt.
Figures are the flow's, on its OpenRCX extraction at both corners (flow/correlate.tcl and the same
extraction read again in OpenSTA for TNS and the slew count); neither run was signed off.

.. list-table::
   :header-rows: 1

   * - Figure
     - rc-3 (release 1.0, fa5edb2)
     - eco-2 (1ed9ffd)
     - eco-2b (1ed9ffd, flow's adjustments)
   * - Nets with SRAM-crossing guides routed afresh before round 0's routings
     - (none)
     - 1, then 5
     - 8, then 24
   * - Round 0's antenna pass
     - 938 diodes on 817 nets, routed clean
     - 975 diodes on 858 nets, routed clean
     - 973 diodes on 840 nets; 5 met1 shorts of u_err0/net23458 across u_err0 after the pass and
       after each of two retries (fresh routes for it, 214 and then 544 neighbours routed again):
       the stage stopped
   * - Setup at ss after round 0, extracted
     - −29.632 ns
     - −14.374 ns
     - stopped
   * - Setup and hold at ff after round 0
     - −1.197 ns, −0.003 ns
     - −0.294 ns, −0.023 ns
     - stopped
   * - Round 1's repair, before its routing
     - −7.420 ns
     - −0.529 ns
     - stopped
   * - Setup at ss after round 1, extracted
     - −5.951 ns on 110 endpoints, TNS −155.5 ns
     - −2.608 ns on 5 endpoints, TNS −4.35 ns
     - stopped
   * - Hold at ss and ff after round 1
     - +0.257 ns, +0.021 ns
     - +0.223 ns, +0.0003 ns
     - stopped
   * - Slew and capacitance misses at ss
     - 885 and 31
     - 601 and 24
     - stopped
   * - Antenna nets after round 1
     - 111
     - 130
     - stopped
   * - Nets with more than 1 mm of extra wire, and signal wire (flow/net_detours.py)
     - 210, 4,170 mm (final database)
     - 136, 3,904 mm (ECO output)
     - stopped
   * - Routing violations at the end
     - 6 (not stopped)
     - 0
     - stopped on 5

The worst path of eco-2 (runs/eco-2/worst_setup.txt) runs from u_regs/tbl_sel[0] to u_hist_even's
addr0[8] through wire25145, a clkbuf_1 that round 1's repair put in, which drives 0.494 pF at
9.0 ns of slew: its net was routed after the last extraction, so no repair saw it. The other four
endpoints are u_regport's rdata_hold_q (−0.749 ns and less) and status[3] (−0.687 ns). Hold at ff
keeps 0.3 ps. With the flow's adjustments, fresh routes still crossed u_err0, so the lower
adjustments are what keeps the rerouted nets out of the macros. eco-2 is not a release: the stages
before the ECO are rc-3's, and its hold margin at ff and its 130 antenna nets are open.

Also read in this run
---------------------

- A third ECO round (repair and routing, no antenna pass) on rc-3's final database and its
  extraction, at 8 threads: repair reached −5.930 ns from −5.951 ns, and after routing the
  extraction read −5.897 ns at ss, +0.015 ns of hold at ff, and 115 antenna nets against 111. Its
  repair cannot shorten the detoured nets that carry the worst paths. Not adopted.
- Global routing of rc-3's tree database with ``-critical_nets_percentage 10``, 4 threads: the
  same 88 overflows, 5,431,307 um of wire and −1.911 ns at ss as rc-3. Not adopted.
- In the replay of round 1, global-routing layer adjustments of 0.1, 0.05, 0 and 0 on met1 to met4,
  against the flow's 0.45, 0.35, 0.1 and 0.1, gave 383 nets other guides, up to 2,325 um shorter,
  and no congestion warning (GRT-0115), which the flow's adjustments gave. The adjustments reserve
  room for pin access before detailed routing; on a routed database the wires already hold it. Not
  yet taken to detailed routing.
