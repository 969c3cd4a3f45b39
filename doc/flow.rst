Marlin-SLE flow
===============

``marlin_sle`` is built from its own checkout by make. Each stage is one Yosys, OpenROAD or KLayout
script, and each reads the checkpoint that the stage before it wrote into the build folder, so a
stage can be run again on its own. Release 1.2 (commit f9bb347) was built this way by run rc-10, and
every figure below names its run. The runs are listed in ``runs/runs.rst``, with a record beside it
for each run that decided something.

Repository
----------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Folder
     - Contents
   * - doc/
     - specification, interface, plan review, integration notes and this document, in
       reStructuredText
   * - rtl/
     - SystemVerilog, one module per file
   * - tb/
     - top-level testbench and the SRAM's simulation model
   * - model/
     - Python reference model and the generator of ``tests/cases/``
   * - tests/
     - benches of the own checks (scan shift, four-state) and their cases
   * - constraints/
     - SDC for the func and shift modes
   * - flow/
     - Yosys, OpenROAD and KLayout scripts, one per stage, and the own checks
   * - signoff/
     - sign-off configuration, locked limits and open items
   * - runs/
     - run table, records, layout pictures and report excerpts

Stages
------

Runs repeat at a fixed thread count (``THREADS``, 8 by default). The stages write into ``BUILD``
(``build/marlin_sle`` by default), and the sign-off configuration reads that folder.

Every stage's timing repair reads func mode's constraints with scan_en free, so that the shift
paths get hold repair too, and test_mode held at 0, as both sign-off modes hold it constant: left
free, the reset synchronizers' test bypass put each reset pin's budget on every register behind
it once the clear arcs are traced (run clear-place-1, record rc-17). Design repair runs with
test_mode free as well (``repair_design_free`` in ``flow/settings.tcl``), because it passes over a
net that case analysis holds constant while the sign-off judges that net's slew: in rc-18 the
clock gates' test inputs were left at up to 80.73 ns against 0.75 ns (record rc-18).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Target
     - What it runs
   * - ``make place``
     - Synthesis, floorplan, power grid, taps, scan swap, global placement, chain stitching and
       placement repair. Stitching starts and ends each core chain at the flip-flops beside its
       scan pins. Output registers more than 300 um from their pins are moved beside them.
   * - ``make cts``
     - Clock trees and repair (``flow/cts.tcl``). The core tree is built by script: clkbuf_16 port
       buffers, clkinv_16 trunks with a stage about every 1 mm, then point, mid and gate clone for a
       gated register, or point and leaf for an ungated one, balanced at ss up to the latest point
       by stages ahead of early points, mids and leaves (record tree-6). The lane and cfg_clk trees
       come from the tree builder, and a register that it hangs on an inner net is moved to the
       nearest leaf buffer. The core tree is built twice from the same placement: the first
       pass's tree nets are routed alone and extracted (``flow/clock_route.tcl``, CLOCK_PASS=offsets),
       and the second pass balances on the estimate plus each leaf driver's offset between the two
       (record two-1). Each clock gate's enable and the gates' test input reach the clones through
       buffer trees built with them, by recursive bisection like the tree's levels: a buf_4 for up
       to 8 clones within 150 um, then buf_8 and buf_12 levels (``signal_tree``; record rc-19).
       Mirroring runs in a session of its own (``flow/mirror.tcl``), so that the stage repeats
       exactly (record repeat-1).
   * - ``make global_route``
     - The core tree's nets down to the mids are routed alone, global and detailed, and read back
       with their paths FIXED (``flow/clock_route.tcl``), so that the signal route leaves them as
       they are. Then global routing with 50 extra iterations against overflow; design, setup and
       hold repair on global-route parasitics, with the cells on the fixed clock wires held, the
       front-end fence released, the unchanged cells locked and the new and resized ones padded a
       site each side at legalization; incremental global routing of the nets that moved; and
       antenna jumpers on the guides (record rc-21).
   * - ``make detail_route``
     - Detailed routing on met1 to met4 (``flow/detail_route.tcl``), with at least 5 access points a
       pin (record rc-17). Where the router's report lists violations, the nets that it names are
       routed afresh and their neighbours again, up to twice, as in the ECO rounds; a violation left
       after that stops the stage. Then ``flow/antenna.tcl`` puts one diode at each pin that the
       antenna check names (``flow/diodes.tcl``), legalizes the diodes with every other cell
       locked, and routes the nets that they join again from fresh guides, as an ECO round does
       but without corridors over the old wire (record rc-21). No run has reached this stage yet.
   * - ``make eco``
     - The six ECO rounds on the routed database, described below.
   * - ``make finish gds``
     - Filler, the final database, DEF and netlist, then the GDS.
   * - ``make signoff``
     - Every stage to GDS, ``signoff run signoff/marlin_sle.toml`` in func and shift at every
       corner, then the own checks.
   * - ``make handoff``
     - The hand-off views from the final database and their check (Marlin-SLE integration notes,
       section Hand-off views).

ECO stage
---------

The ECO stage runs two ECO rounds on the routed database, then a buffering round and a sizing
round, twice. Each round runs in a session of its own on parasitics extracted from its input
(``flow/extract.tcl``, ``flow/eco.tcl``), and the stage ends with the routed timing report
(``flow/correlate.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Round
     - Kind
     - What it does
   * - 0, 1
     - ECO
     - Slow clock leaves are stepped up (``flow/clock_eco.tcl``), then design, setup and hold repair
       run, without buf_1 or clock buffers (record eco-repeaters-1). Only new and resized cells are legalized, each to a site clear of its neighbours, and
       the nets that changed are routed incrementally. A net that incremental global routing
       sends more than 1 mm beyond its pins' box gets back the guides that it had before the
       round, where those stayed within 1 mm (``use_fallbacks`` in ``flow/reroute.tcl``; every
       round does this). Last, one antenna diode is put at each failing pin (``flow/diodes.tcl``)
       and those nets are routed again inside the guides that they had before (record rc-17,
       section Detours in the ECO rounds' routing).
   * - 2
     - buffering
     - A buf_8 is put on the routed wire of each net with a slew, capacitance or antenna miss and at
       least 0.5 ns of setup slack, wherever more than 800 um of wire hangs below one driver
       (``flow/route_buffers.py``, ``flow/route_buffers.tcl``, record eco-buffer-1). Each piece is
       then routed in a corridor of guides over its part of the old wire, in place of its global
       route (record eco-corridor-1).
   * - 3
     - sizing
     - Setup is repaired by sizing cells up only, hold is repaired, and the nets whose pins moved
       are routed again (record eco-sizing-1). The drivers of nets that still miss a slew or
       capacitance limit are stepped up (record eco-upsize-1).
   * - 4
     - buffering
     - As round 2, but every net that still misses takes part whatever its slack, and a short one
       gets a buffer at its driver (record eco-upsize-1).
   * - 5
     - sizing
     - As round 3.

Every routing in the stage reads the router's report. Where the report lists violations, the nets
that it names and their neighbours are routed again, and the stage stops if any remain
(``flow/reroute.tcl``). A round that stops on DRT-1231 runs again with the named cells moved.

Rounds 4 and 5 read the SRAM's output capacitance limits 2 fF lower (``sram_cap_margin`` in
``flow/back_end.tcl``, record eco-capmargin-1). We need the margin because OpenSTA's violator
filter drops capacitance misses under 1 fF, which left run rc-9 with one SRAM pin 0.61 fF over at
sign-off that the flow never saw.

Sign-off and the own checks
---------------------------

``make signoff`` runs the ``signoff`` command and then the project's own checks. A miss whose row is
in ``signoff/pending`` is reported as open, and any other miss fails the target. ``make signoff
SIGNOFF_FLAGS=--record`` also writes ``runs/signoff.csv``. The table gives the bad input on which
each check was seen to fail.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Own check
     - Script or target
     - Seen to fail on
   * - Scan shift simulation of the final netlist
     - ``tests/scan_shift.py``
     - a swapped chain pair
   * - Four-state Icarus simulation, no control output unknown after each reset
     - ``tests/four_state.py``
     - a reset never applied
   * - Clock tree check in both modes: insertion as the latest late latency, skew as the latest
       late less the earliest early latency with the pessimism of the shared clock path removed
       (``flow/clock_pessimism.tcl``)
     - ``flow/clock_tree_check.tcl``
     - limits cut to a tenth, and a skew limit between the late-only skew and the early/late
       skew (``flow/limit_between.py``)
   * - Gray bus check, run with its failing cases: spread as the latest late less the earliest
       early arrival of two bits, with the pessimism of the shared clock path removed
     - ``flow/gray_bus_check.tcl``
     - limits cut to a hundredth, and a spread limit between the late-only spread and the
       early/late spread
   * - Final utilization figure
     - ``make final-utilization``
     - no case of its own
   * - Bench from random start values
     - ``make random-start``
     - only the RTL before its assertion fix, and no failing case is kept
   * - Proof that a reset synchronizer asserting with its pin never lowers its output at a clock
       edge, for func mode's false path on that fall (Yosys SAT, temporal induction; in
       ``make ci``)
     - ``make prove-reset-fall``, ``tests/reset_fall_proof.sv``
     - the sampled synchronizer (``make test-prove-reset-fall``), whose output falls at an edge
   * - Every bench run with a watch bound into the register port, which fails when take or
       req_done changes between edges of the clock that samples it
     - ``make transfer-enables``
     - the frozen RTL (commit 18c2e47) in cases cfg_reset_at_take and core_reset_at_serve, each run
       alone, since the whole resets run stops earlier on the SRAM model's select check. No failing
       case is kept.

CI
--

``.ci/run`` installs what is missing and calls ``make ci``. That runs the model's self-checks,
``signoff run signoff/marlin_sle.toml --only lock,design,bench,coverage,mutants`` and the flow
through global placement side by side, at 6 threads each (``CI_THREADS``), then ``signoff run
--early`` on the placed database. The placement part checks for unconstrained endpoints, unmatched
constraints, illegal macros and unconnected supplies, and runs the floorplan, outline and scan
checks with their failing cases. It also runs the routing-report check (``make test-route-check``),
which must reject release 1.0's last ECO report with its 6 shorts and a missing report, and pass a
clean one.

CI places without timing drive (``CI_PLACEMENT=fast``), because none of its checks depends on it.
The release flow places timing-driven, which takes about 20 minutes on 8 threads (1,207 s in release
1.0).

.. list-table:: CI times against the 20-minute aim
   :header-rows: 1
   :widths: 16 64 20

   * - Commit
     - Conditions
     - Time
   * - a6b41b1
     - quiet machine
     - 9 min 24 s
   * - cac9238
     - clean clone, 6 threads each, empty HOME, quiet machine
     - 9 min 21 s
   * - 00cc0fd
     - clean clone, while a sign-off run shared the machine
     - 10 min 40 s
   * - f93ea30
     - clean clone, beside the release run rc-10
     - 9 min 9 s
   * - 20a8afe
     - clean clone, empty HOME, beside a sign-off run of release 1.2's build
     - 12 min 23 s
   * - e4b9667
     - clean clone, empty HOME, 3 threads each (``CI_THREADS=3``), beside run rc-17
     - 12 min 1 s
   * - b0d5071
     - clean clone, empty HOME, 3 threads each, beside two detailed-routing probes
     - 13 min 9 s
   * - aace005
     - clean clone, empty HOME, 2 threads each (``CI_THREADS=2``), beside run rc-19 at 14 threads
     - 16 min 41 s
   * - ad02975
     - clean clone, empty HOME, 3 threads each, beside run rc-19 at 14 threads
     - 13 min 45 s

RTL freeze
----------

The RTL is frozen at commit aad4079 (run record "RTL freeze"). The first full pass called for no
RTL change, because every miss that it found lies in the clock tree, routing or the flow, not in the
logic. The outline that 45% starting utilization gives for the frozen netlist is now fixed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Die
     - 3,149.16 x 2,102.56 um, 6,621,298 um²
   * - Core
     - (10.12, 10.88) to (3,139.04, 2,091.68) um, 3,128.92 x 2,080.80 um
   * - Utilization at the floorplan
     - 45.00% (cells after scan 601,482 um², SRAMs 2,276,308 um²)

A later RTL change needs a reason from a report, a review or a failing test, and names it. Two
changes since then touch only assertions, and the synthesized netlist stays the frozen one byte for
byte (same record). The SRAM model's same-word check and the top level's write-after-read check
wait for the first core edge in reset, so that the bench can start from random values
(``make random-start``). The top level's check does so in simulation alone, because its first form
changed the synthesized netlist by 27 cells.

Commit bfb28ba changes the logic after the freeze, for four faults; its commit message names
each. The register port samples the core reset pin on cfg_clk, the update's clock gate opens for
the first stopped cycle, and the core and cfg_clk domains enter reset at a clock edge through
sampled synchronizers. The change adds 7 flip-flops and is laid out from synthesis with this flow.
On the frozen RTL the resets test's cases request_in_core_reset and restart_after_early_pass_end
fail, and so does the SRAM model's select check. Cases cfg_reset_at_take and core_reset_at_serve
fail there on the register port's enable watch (``make transfer-enables``), because a reset
asserted just before a transfer edge moves take or req_done in mid-cycle.

Releases
--------

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 62

   * - Release
     - Commit
     - Run
     - Sign-off
   * - 1.2
     - f9bb347
     - rc-10
     - SIGNOFF PASS
   * - 1.1
     - f844f21
     - rc-6
     - met timing, failed electrical (625 slew and 23 capacitance misses), antenna (137 nets) and
       clocks
   * - 1.0
     - fa5edb2
     - rc-3
     - 6 met1 shorts with u_err0, must not be used

Against release 1.1, release 1.2 changes only the ECO stage. Buffered pieces are routed in
corridors over their old wire (record eco-corridor-1). The sizing rounds step up the drivers of nets
that still miss a limit, and a second buffering and sizing round follows (record eco-upsize-1). The
last two rounds read the SRAM's output capacitance limits 2 fF lower (record eco-capmargin-1).

Open items
----------

``signoff/pending`` lists what the last sign-off run left open, each with its figure and run.
The sign-offs of release 1.2 and of run rc-15 left no check open; the rows are the project's own
checks, and one 'tool:' row. Main's RTL, repaired after the freeze, has not been laid out (record
rc-17).

Core clock tree
~~~~~~~~~~~~~~~

On release 1.2's extracted final database the core tree has 3.967 ns of insertion and 1.362 ns of
skew at ss on late arrivals alone, against 3.5 ns and 0.7 ns. Run rc-7 gave 3.970 ns and 1.318 ns,
and release 1.1 gave 4.570 ns and 1.871 ns. The sign-off's clocks check (port registers,
clock-pin slew) passes.

The flow now builds the plan's second revision of the tree (record tree-6), in two passes (record
two-1). On run rc-14 the tree stage reads 3.321 ns of insertion and 0.500 ns of skew at ss, against
3.946 ns and 0.921 ns for release 1.2's flow on the same placement; once routed in detail, before
the ECO stage, it reads 3.454 ns and 0.570 ns at ss and 1.328 ns and 0.210 ns at ff, within the
targets. Sinks move by up to +0.204 ns at ss from the tree stage (pending row sink_shift), and one
port buffer's net is 14.5% over its Manhattan length (pending row trunk_length).

Run rc-15 took this flow to SIGNOFF PASS on the frozen RTL (record rc-15). On its final database
the core tree reads 3.707 ns of insertion and 1.072 ns of skew at ss with early and late latencies
and common clock path pessimism removed (0.795 ns on late arrivals alone), and 1.422 ns and
0.398 ns at ff (pending row clock_tree_targets). The ECO stage's repair and rerouting take the tree
from its routed figures to those: sinks end up to +0.422 ns from their tree-stage arrival (pending
row sink_shift), and core_trunk_12_3_net, fixed by the clock route, comes out +67.4% over its
Manhattan length (pending row trunk_length).

Routing check of the sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off's routing check read 0 shorts on release 1.0's database, whose router report lists 6
met1 shorts of net21856 with u_err0's obstruction, and again with signoff 1.6d (runs
routing-retry-1 to routing-retry-4). Its DRC reads the SRAM as a black box. Tried again on
2026-12-31, still with signoff 1.6d, the check does find a short of that kind when one is drawn: a
20 um met1 wire on a new net, added inside u_err0 to rc-19's routed database, failed it as
rules/Short/met1 at (1158.060, 983.360) um (run tool-short-1, ``signoff run --only routing``; the
database is a scratch copy, not committed). Release 1.0's database no longer exists, so why its
shorts went unseen is not known. The flow's stop on any violation in the router's report stands in,
and ``make test-route-check`` shows that check rejecting release 1.0's report. The item stays the
pending row routing_macro_shorts, a 'tool:' row.

Margins
~~~~~~~

Setup at ss is met by +0.018 ns and hold at ff by +0.027 ns, both on the SRAM's typical-only view.
The least capacitance slack on an SRAM output is about 1 fF (+1.03 fF at u_corr_odd's dout0[5] by
the flow's extraction, run eco-capmargin-1), and the least slew slack is 0.2 ps (u_regs/_2014_/Y).
The sign-off found no miss.

Routing across SRAM row R2
~~~~~~~~~~~~~~~~~~~~~~~~~~

The capture flops of the SRAMs' port-1 reads still lie across row R2 from their pins. At rc-7's
global placement 225 SRAM capture flops were more than 100 um from their pins, and moving them raised
global-route overflow (runs capture-1 and capture-2). The route corridors keep the buffered pieces
of those nets on their old wire (record eco-corridor-1).

In release 1.2, 4 nets carry more than 1 mm of wire beyond what their pins need
(``flow/net_detours.py``, ``runs/rc-10/detours.txt``), against 54 in rc-7 and 128 in release 1.1.
Global placement puts 192 nets straight across the row (``flow/row_crossings.py``). Most of them
come from the 8:1 table-read multiplexer, whose mux4 cells take words from both channels (record
eco-buffer-1). A register on each side of the row took that to 74, but the placer put the channel-B
register at the north mouth of the c1 to c2 gap and global routing overflowed at 2,123 places, so
the RTL change was taken back (record "RTL freeze"). With the three registers held in their
channels while global placement ran, there were 77 crossings and 100 overflows (run rtl-table-2),
but that run's first ECO round stopped on 8 routing violations that it could not clear.

Global routing ended with 104 overflows in release 1.2 (the same in rc-7 and rc-9) and 109 in
release 1.1, most at channel B's mouth beside the front end's fence and at the north mouth of the
c1 to c2 gap, and detailed routing cleared them. With the core tree's nets routed first and the
met1 and met2 adjustments at 0.35 and 0.3, global routing ends with none (record tree-6).

ECO round 0
~~~~~~~~~~~

ECO round 0 repairs setup to about 0 ns on its input's parasitics, and its rerouting then loses
some of it again: the nets that it touches are routed by incremental global routing under the
congestion at the SRAM rows, which sends some of them round the rows. In rc-14 and rc-15 round 1's
input read −6.269 ns at ss, and the later rounds won it back (+0.063 ns after round 5 in rc-15,
record rc-15). Since commits 123c54a and e2dc340 the antenna pass routes its nets inside their old
guides, and a net sent more than 1 mm beyond its pins' box gets its old guides back. Replays of
round 0 on rc-17's repaired RTL read −6.285 ns on round 1's input without these, −2.210 ns with the
antenna pass's corridors and −0.899 ns with both (runs eco-detour-1 to eco-detour-3, record rc-17).
Round 0's routing is also the stage's longest part. In run rc-19 the router's report on the
repaired nets went from 23,247 violations after its first iteration to 108 after its fourteenth,
rose to 257 and 223 on the way, and reached 0 at 07:17 UTC, about 2 h 15 min after the routing
began at 05:03, with 10 to 13 minutes an iteration and about one core busy late on. Stopped after 10
iterations and left to the retries (run rc-20), the same routing kept 240 violations and the round
stopped (record rc-19). Since commit e58e5ce that repair runs at global routing instead, so that detailed routing
routes the repaired design once (record rc-21); no run has yet shown how much ECO round 0 then has
left to do.
Every ECO routing logs how many nets are left more than 1 mm beyond their pins, and every read of
extracted parasitics fails if a routed net with loads is left bare (``require_annotation`` in
``flow/settings.tcl``, record rc-12).

Repeatability
~~~~~~~~~~~~~

rc-6's clock tree stage gave a different database from rc-5's and rc-3's, from the same placement
and unchanged settings (one more instance mirrored at legalization), and global routing then had
109 overflows against 88. optimize_mirroring breaks ties in the order of the nets' addresses in
memory, which in a long session depends on the thread count and even on the length of the scripts
sourced (record repeat-1). The tree stage now mirrors in a session of its own, and gave the same
database at 2, 3 and 4 threads. The placement stage mirrors the same way (commit 001eca3), and gave
the same database at 2 and 3 threads as tree-6's at 12.

Known weaknesses
----------------

These were found by the bench and by reading the design.

- Deskew drops one non-marker word a cycle while it searches. A lane whose phase moves by a whole
  cycle within about 100 cycles of a search can leave one extra word queued, and the marker then
  shows a cycle late (a spread of 2 on 3 of 12 seeds of an earlier bench). The bench now moves lane
  phases only while no words are written, and the spread is 1 over 24 seeds.
- On the repaired RTL (commit 07eb094) the default mutant draw catches 29 of 30 and 19 of 20. Its
  control survivor holds the update's clock gate open through a whole stop (``was_running_q``
  stuck at 1), which costs power and, read from the RTL, changes no port (record "Mutants over
  three draws"). The bench observes ports only, so no test catches it.
- A register request whose taking edge is the first cfg_clk edge after core_rst_n falls is still
  aborted with cfg_rdata = 0 (Marlin-SLE interface, section Register port and resets), since the
  port samples the pin at that edge. The core reset pin reaches the register port through one
  flip-flop, a crossing of scheme "other" that the sign-off lists as not verified.
- Before commit bfb28ba the default mutant draw caught 29 of 30 (19 of 20 control mutants) and ``--seed 3`` caught 26 of
  30 (18 of 20), both over their bars. The survivors change no port, each for a reason read from
  the RTL and listed in the run record "Mutants over three draws". They are judged equivalent by
  reading, not proved.
- The register port's enable watch runs on the RTL alone, in ``make transfer-enables``. The
  sign-off's bench, gate-level and mutant runs leave it out, because it reaches inside the design,
  and each of their runs prints a note that take and req_done were not watched. The watch allows a
  change of take in the time step of a cfg_req change, and leaves those to cfg_req's input delay.
- The four-state reset check fails when a lane reset is never applied (``make four-state`` runs
  that case). It still checks only that no control output is unknown, not the values.
- The bench runs from zeros and the mutants from all ones. ``make random-start`` runs the resets
  and workload cases from random start values at one seed, not the whole bench. Seeds 1 and 4 were
  run by hand.
- The bench cases' update settings (a smoothing filter) do not make the learning loop converge,
  because the error points are phase while the drive sets the phase step. With the specification's
  recommended settings (a backward-difference filter, γ and α from the tuning slope), the reference
  model's loop on the workload plant stays below a tenth of its first sweep's RMS phase error from
  sweep 15 (189 against 6,619 phase LSBs at sweep 29, run record "Learning loop convergence"). The
  bench case ``converge`` runs those settings on the workload plant for 30 sweeps, and in
  ``make bench`` the RTL matched the model bit for bit in a run of 2.4 s. ``make model-check``
  fails the case unless the RMS of its last sweep is at most a tenth of its first (same record).
  The register ranges cap the loop gain at a quarter of the tuning slope times L/1024.
- The cell count is 56% over the plan's 37,000, mostly in the demodulator's multipliers, the
  update's addend buffer and the flip-flop elastic buffers (run record "First synthesis and the
  filter size").
