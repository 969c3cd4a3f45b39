Release candidate rc-17
=======================

Run rc-17 was to be release 1.3: the repaired RTL of commit bfb28ba through the second-revision
flow. It is one ``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` on a clean clone of commit
383b00e with an empty build folder, started at 02:24 UTC on 2026-12-30. It did not reach the ECO
stage, so there is no release 1.3, and release 1.2 stays the signed-off release.

Run rc-16 came before it: a clean clone of commit f846f89, which had put release 1.2's build stages
back, started at 02:13 at 12 threads. It was stopped in global placement at 02:23, when run rc-15
was found to have reached SIGNOFF PASS with the second-revision stages, and commit 56cc30a took
those stages back.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - rc-17 (repaired RTL)
     - rc-15 (frozen RTL, same flow)
   * - Synthesis
     - 71 s
     - 69 s
   * - Global placement, placement
     - 897 s, 615 s
     - 1,102 s, 758 s
   * - Tree: first pass, offsets, second pass, clock route
     - 318, 213, 492, 139 s
     - 368, 277, 534, 283 s
   * - Global routing: overflow, setup at ss, hold at ff (global-route parasitics)
     - 0 overflows (21.40% of the resources used), −1.210 ns (TNS −108.3 ns), +0.053 ns; 213 s
     - 0 overflows, −2.249 ns, +0.018 ns; 370 s
   * - Detailed routing
     - 1 violation left (below), stage stopped after 821 s
     - 0 violations, 948 s

Detailed routing ended with one NS Metal violation on met3, (2414.54, 833.19) to
(2414.69, 833.38) um, on net u_corr_odd/_000_: the route from the inverter u_corr_odd/_142_ meets
the web0 pin of SRAM u_corr_odd (met3, 0.38 um tall, on the macro's west edge) with an overlap 0.19
um tall, under met3's 0.3 um width. The flow stops on any violation in the router's report, so the
stage wrote no database. rc-15, with the same floorplan, had that inverter 3.2 um further east and
routed the pin clean.

Commit 01fd34f gave the stage the ECO rounds' retries (the named nets routed afresh, the nets
near them rerouted, twice). The clone was moved to it and the run continued from the global-route
database at 14 threads, at 04:32: detailed routing gave the same violation, and both retries
(1 net afresh with 23, then 55 neighbours) left it in place, so the stage stopped again at 04:53.
That was too late in the session for the ECO stage and the sign-off (about 2 h 50 min in rc-15)
to end before landing, so the run ends here.

Run dr-retry-1 tried one more change on rc-17's global-route database, in a scratch build at 14
threads (not committed): before each retry, the standard cells on the violating nets moved a row
and were legalized. Detailed routing gave the same violation, and in both retries legalization put
u_corr_odd/_142_ back on its old site (0 nets touched), so the violation stayed, in the same place;
the run took 1,269 s and stopped. The pin lies between two met3 tracks (832.66 and 833.34 um, pin
833.00 to 833.38 um), so a wire on either track overlaps it by less than met3's width; rc-15's
route reached the same pin clean from an inverter 3.2 um further east. Two more probes ran side by side from the same database, each in a scratch build at 7 threads,
with the stage of commit 01fd34f and one option added to its first detailed_route:

- dr-vip-1, ``-via_in_pin_bottom_layer met2 -via_in_pin_top_layer met3``: the same violation, in
  the same place, after detailed routing and after both retries (2,066 s).
- dr-access-1, ``-min_access_points 5``: no violation after detailed routing (1,919 s, of which
  1 min 46 s pin access), and the stage wrote its database.

Commit 7082056 gives detailed routing and the ECO rounds' routing ``-min_access_points 5``
(``route_min_access_points`` in ``flow/back_end.tcl``). No ECO round has run with it, and the
next release candidate must start from a clean clone early in a session.

ECO probe
---------

Run eco-probe-1 took dr-access-1's routed database through ``make eco THREADS=14`` in rc-17's
clone at commit 59b2dc9 (the stages before it marked up to date with ``make -t``, since their
inputs' content is unchanged), from 06:08, and was stopped with the session in round 5. Each
round's input read (setup at ss, hold at ff, slew and capacitance misses):

.. list-table::
   :header-rows: 1

   * - Round's input
     - Setup at ss (ns), TNS (ns)
     - Hold at ff (ns)
     - Slew, capacitance misses
   * - 0
     - −0.953, −55.7
     - +0.046
     - 1,392, 147
   * - 1
     - −6.285, −414.9
     - −0.012
     - 1,361, 85
   * - 2
     - −1.306, −145.3
     - +0.028
     - 538, 5
   * - 3
     - −1.429, −181.3
     - +0.031
     - 47, 2
   * - 4
     - −1.000, −66.8
     - +0.030
     - 25, 3
   * - 5
     - −0.996, −68.2
     - +0.031
     - 21, 0

Round 0's routing, with at least 5 access points a pin, ended with no violation (0 after its
antenna pass too). Its repair reached −0.085 ns on its input's parasitics, and its rerouting left
−6.285 ns, as in rc-14 and rc-15; but unlike rc-15, rounds 1 to 5 did not win it back, and round
5's input still misses setup by about 1 ns at ss. So the repaired RTL would not have closed with
this flow as it stands: the ECO rounds' reroute damage is the next work, not only the pin access.
Round times: 2,067, 1,548, 804, 357 and 301 s.

Detours in the ECO rounds' routing
----------------------------------

Run eco-detour-1 replayed eco-probe-1's round 0 from dr-access-1's database at commit 2de72a3, in
a scratch build at 7 threads, with a probe (not committed) that counted after each step the signal
nets whose global-routing guides reach more than 1 mm beyond the box of their pins. Its timing
matched eco-probe-1's round 0 (−0.953 ns before, −0.085 ns after repair, at ss).

.. list-table::
   :header-rows: 1

   * - Step of round 0
     - Nets more than 1 mm beyond their pins
     - Worst
   * - Routed input
     - 96
     - u_err0/net19329, 1,781 um beyond
   * - Global routing of the 1,732 nets that repair touched
     - 209
     - u_corr_even/net17008, 4,151 um
   * - Fresh routes for the 305 nets with slew misses
     - 51
     - net22131, 3,990 um
   * - Global routing of the 948 nets that the antenna pass's 1,069 diodes touched
     - 257
     - bank_addr[19], 3,930 um

Behind the round-1 input's worst path (−6.285 ns in eco-probe-1, u_err0's dout1[26] to its
p1_rdata[26]) is u_err0/net23697, one of the antenna pass's nets: 3,344 um beyond its pins,
1.293 pF and 9.334 ns. Incremental global routing routes the touched nets afresh, and under the
congestion at the SRAM rows it sends them round both rows. The nets that cross a row run through
the 60 um channel between columns 1 and 2 (x 1,631 to 1,691 um), the 40 um channel between
columns 2 and 3 (x 2,374 to 2,414 um), or round the row's ends.

Run eco-detour-2 ran the same round with ``keep_corridors`` (commit 123c54a): the antenna pass
keeps the guides of the nets that its diodes touch, and ``guide_corridors`` routes them there. 931
of the 948 nets kept their guides, the count after the pass stayed at 51, and the round routed
clean (0 violations), with 175 antenna nets left for the next round against 303 in eco-detour-1
and eco-probe-1. From the end of repair to the written database the round took 65 minutes, against 44 in
eco-detour-1, both at 7 threads (times of the files they wrote); which step took the extra 21 minutes was not
read. On its output, extracted
with ``flow/extract.tcl``, the worst setup at ss read −2.210 ns, against −6.285 ns in
eco-probe-1: u_corr_odd/p0_rdata[8] to u_regport/rdata_hold_q[8], through net22127, which runs
from place22127 below the middle SRAM row (y 771 um) to the register read mux _483_ above it (y 1,217 um)
across u_corr_even, 3,930 um beyond its pins, 1.337 pF and 8.8 ns. That net is one of the 51: the
fresh routes sent it round the die.

Clear arcs
----------

OpenSTA does not trace a register's clear or preset arc to its output unless
``sta_preset_clear_arcs_enabled`` is set, so a sampled reset's change reaches the cleared
registers' loads (SRAM pins, clock-gate enables, registers without reset) by paths that no check
times. Run clear-sta-1 read eco-probe-1's round-5 input (rc-17's repaired RTL, its database
extracted with ``flow/extract.tcl``) in OpenROAD with the variable set and func mode's SDC, in a
scratch script (not committed):

- From u_rst_core_sampled/sync_q, 2,476 endpoints miss setup at ss: 1,396 registers without reset,
  954 clock-gate GATE pins, 93 registers with reset and 33 SRAM pins. The worst is
  u_corr_even/u_macro/din0[17] at −4.39 ns, through u_regs/tbl_sel[2]'s clear arc (the same pin
  reads −0.996 ns without the variable); u_demod/centered_q[3][13] reads −2.91 ns and
  u_regport/rdata_hold_q[4] −2.74 ns. The sampled core reset's tree takes 5.5 to 6.5 ns: a chain
  of 8 buf_4 and buf_6 with a fanout of about 16, 89 buffers and about 1,030 reset pins.
- From the sampled cfg reset, setup at ss is +13.65 ns or more. At ff, removal from the sampled
  resets is +0.12 ns or more, and hold on the paths through clear arcs +0.35 ns or more.
- From the reset pins to the outputs, through the output registers' clear arcs: status[7]
  −6.30 ns, dac_data −3.7 ns and cfg_rdata −3.36 ns against the output budgets. Those changes are
  asynchronous, so commit f9cd2be makes them a false path with its reason.

Run clear-place-1 ran the placement stage from rc-17's scan-stitched database at 8 threads, in a
scratch build, with the variable set in the SDC and the flow's test_mode still free: setup at ss
read −7.368 ns before repair, −5.442 ns after repair_design and −2.121 ns at the end (TNS −1,899
ns), against +0.089 ns in rc-17's placement. The −2.121 ns path runs from the core_rst_n pin
through u_rst_core_sampled's test bypass mux and the sampled tree, then a clear arc to
u_demod/centered_q, under the reset pins' 10 ns budget. With test_mode at 0, as in sign-off's func
mode, the same database read −0.566 ns (u_demod/level_carry_q to level_q, no clear arc), the
worst clear-arc path on core_clk +0.37 ns and the SRAM din0 pins +1.58 ns. Neither sign-off mode
times that bypass path: func mode holds test_mode at 0, and shift mode holds every reset released.
Commit f9cd2be therefore holds test_mode at 0 in the flow too, and keeps scan_en free.

Run eco-detour-3 ran the same round again with ``keep_fallbacks`` and ``use_fallbacks`` (commit
e2dc340), at 4 threads, with eco-detour-2's SDC: a net that the round's global routing sends more
than 1 mm beyond its pins' box gets back the guides that it had before the round, where those stay
within 1 mm. 31 nets went back after the fresh routes, and 20 nets were left more than 1 mm beyond
their pins before the first detailed routing (51 in eco-detour-2), 34 after the antenna pass. The
round routed clean (0 violations) and left 157 antenna nets for the next round. On its output,
extracted with ``flow/extract.tcl``, setup at ss read −0.899 ns: u_update/back_index_q[2][0] to
u_update/addend3_q[19], through load_slew38, a buf_2 that design repair put on a 0.602 pF net
(slew 4.56 ns).

.. list-table:: Round 0 of rc-17's repaired RTL, replayed
   :header-rows: 1

   * - Run
     - Nets more than 1 mm beyond their pins, before the first routing, after the antenna pass
     - Antenna nets left
     - Setup at ss on round 1's input
   * - eco-probe-1, eco-detour-1
     - 51, 257
     - 303
     - −6.285 ns
   * - eco-detour-2 (antenna corridors)
     - 51, 51
     - 175
     - −2.210 ns
   * - eco-detour-3 (and fallbacks)
     - 20, 34
     - 157
     - −0.899 ns
