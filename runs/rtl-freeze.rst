RTL freeze
==========

The RTL is frozen as of commit aad4079, the last commit that changed ``rtl/`` (``git log -- rtl/``);
``design.json`` last changed at c0f185a, for the bench alone. The release run of the first full
pass (records cts-3, route-1 and signoff-1) was built from this RTL.

Why no RTL change came out of the first full pass
-------------------------------------------------

The issue asked for the last RTL changes that the runs call for, each with its report line. None
was called for:

- Placement (place-1 and the release placement): +0.942 ns setup at ss, no slew, capacitance or
  fanout violation (8_place.log, "corner slow: setup 0.942 ns").
- Clock trees (cts-3): the misses are the core tree's insertion and skew, caused by the root's
  place and the clock gates' own delay, not by the logic (cts-3 record, "What limits the core tree
  now"). The clock gates of ``sle_clock_gate`` are cloned by the flow, which keeps one gating level.
- Global routing: setup fell to -6.325 ns on global-route parasitics and timing repair brought it
  back to +0.004 ns (10_groute.log, "final | ... | 0.004"), so no pipeline stage is missing.
- The sign-off's structure, equivalence, RTL comparison, crossings and gate-level simulation
  passed on the clock-tree database before routing (runs probe_cts and probe_cts2 of this pass;
  rtl 490 s, gatesim 595 s).

Outline fixed at freeze
-----------------------

At 45% starting utilization (standard cells after scan insertion plus the SRAMs, over the core less
the keep-out's share; ``make check-floorplan`` on the release build):

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 3,149.16 x 2,102.56 um, 6,621,298 um²
   * - Core
     - (10.12, 10.88) to (3,139.04, 2,091.68) um, 3,128.92 x 2,080.80 um
   * - Utilization
     - 45.00%: cells after scan 601,482 um², SRAMs 2,276,308 um²
   * - Cells at synthesis
     - 57,819 (sign-off figure synth_cells)

From here a change to ``rtl/`` needs a reason from a report, a review or a failing test, named in
its commit and in this folder.

Changes after the freeze
------------------------

.. list-table::
   :header-rows: 1

   * - File
     - Change
     - Reason
     - Effect on the netlist
   * - rtl/sle_sram.sv
     - the same-word assertion checks only after the first cycle with both ports idle, which the
       core reset gives
     - the bench from an all-ones start stopped at 6 ns on that assertion, before reset had acted
     - none: the flag feeds only the assertion, and synthesis gives the same cells, numbered
       differently (3 cells renamed in the synthesized netlist)
   * - rtl/marlin_sle.sv
     - the write-after-read assertion checks only after the first core edge in reset
     - every bench run from random start values stopped at 6 ns on that assertion, before reset had
       acted
     - the flag is not in the netlist, but synthesis gives 57,854 cells against 57,827, all 27 in
       ``u_regs``, which the change does not touch (not yet explained); taken back out for release
       1.0 (below)

The top level's write-after-read assertion had the same fault as the SRAM model's. A bench built
with Verilator from random start values (``+verilator+rand+reset+2``, seeds 1 and 4) stopped every
one of its nine runs at the first core edge::

    [6000] %Error: marlin_sle.sv:755: Assertion failed in tb_marlin_sle.dut: 'assert' failed.

We now hold the check off with a flag that starts set and is cleared by the first core edge with
the core reset asserted, so it stays live through every later reset. The flag feeds only the
assertion, which synthesis removes (``chformal -remove``), and the flag goes with it. After the
change all nine runs pass at seeds 1 and 4, and ``make random-start`` runs ``resets`` and the
workload case at seed 1. Synthesis of the changed RTL (``make synth`` into a scratch build, 58 s)
was compared with that of the unchanged RTL, which matches run closure-1's netlist cell for cell:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - ``u_regs``
   * - unchanged RTL, and run closure-1
     - 57,827
     - 1,461
   * - with the assertion change
     - 57,854
     - 1,488

The 27 extra cells all lie in ``u_regs``, whose source did not change, and no flag or assertion
logic is in the netlist. Equivalence of the two netlists was not run, so the cause of the
difference is still open.

The changed netlist was then taken through the release flow. Its placement overflowed global
routing at 2,414 places against closure-1's 209, at the same two channel mouths, and detailed
routing still had 1,492 violations after nine iterations, so that run was stopped. The routing
margin at those mouths is too thin for a release to carry a netlist change this session, so the
change was taken back out: release 1.0 is built from the frozen RTL, whose synthesized netlist is
closure-1's cell for cell, and ``make random-start`` stays in the final checks as an open miss
(pending row random_start). The fix goes back in once global routing has margin.

The run-1 register-port read path (run signoff-1: −2.502 ns at ss from u_corr_even's capture
flops into u_regport) called for no pipeline stage: its time went into one 1.26 pF net from a
buf_4 that routing had taken round the SRAM row, which design repair on global-route parasitics
now buffers. The path is read again on the closure run.

The assertion fix, outside synthesis
------------------------------------

The fix went back in without changing the netlist. Under ``ifdef SYNTHESIS``, which the flow's
SystemVerilog reader defines, the assertion stands exactly as frozen, and synthesis removes it with
``chformal -remove`` as before. Simulation builds the other branch, the flagged check above. We
first put the flag and the check both outside synthesis, and that netlist still differed from
release 1.0's (57,847 lines naming a cell against 57,819, by ``grep -c sky130_fd_sc_hd__``), so the
netlist follows the assertion's cells ahead of their removal, not the flag alone. The cause inside
Yosys was not read further.

.. list-table::
   :header-rows: 1

   * - Check (scratch build, commit of this change)
     - Result
   * - ``make synth THREADS=8`` against release 1.0's synthesized netlist (``cmp``)
     - identical, byte for byte
   * - ``make random-start``, seeds 1 and 4, ``resets`` and ``workload``
     - all four runs pass (each stopped at 6 ns before)
   * - ``make bench`` (sign-off's lock, design, bench, coverage and mutants)
     - PASS: bench 17 of 17, mutants 29 of 30 (19 of 20 control), as before

Release 1.1 (commit 65a04c1) was built before this change and keeps the miss. The pending row
random_start is removed.

Table read by side of row R2, tried and taken back
--------------------------------------------------

Record eco-buffer-1 traced most nets across SRAM row R2 to the 8:1 table-read multiplexer, whose
mux4 cells each take words from both channels. Commit 0ec2bea returned the table word through one
register for each side of the row (error banks in channel A, history and correction banks in
channel B, base banks in the north band), with TABLE_SELECT picking among the three and
``sle_regs`` completing a table read one core_clk cycle later. The issue's class 2 allows such a
stage, because the register port's handshake has cycles to spare.

.. list-table::
   :header-rows: 1

   * - Check (commit 0ec2bea, scratch builds, 6 threads)
     - Result
   * - ``make bench model-check``
     - PASS: bench 18 of 18, coverage 1,182 of 1,182 lines and 450 of 455 branches, mutants 29 of
       30 (19 of 20 control), model tests and cases pass (374 s)
   * - ``make four-state random-start``
     - pass
   * - Synthesis
     - 58,162 cells against 57,819 (97 flip-flops more)
   * - Nets straight across row R2 after global placement (``flow/row_crossings.py``)
     - 74, against 192 for the unchanged RTL under the same flow (run rc-7)
   * - Global routing overflow (run rtl-table-1)
     - 2,123, against 104 in run rc-7

Global placement put the channel-B word registers in channel A, at the north mouth of the c1 to c2
gap (x 1,612 to 1,709 um, median y 1,306 um), and global routing then sent about 2,000 wires over
u_err0 and u_corr_even (gcells with no capacity, x 1,200 to 2,000 um, y 800 to 1,200 um). Fences
for the three registers in global placement stopped the placer at its first iteration (GPL-0304)
with boxes of 9,000 and 30,000 um². Moving the channel-B registers after global placement
(``flow/side_refine.py`` with a forced channel) left their multiplexers behind, since a buffer from
global placement's repair stands between them and was not movable in the probe. The change was
therefore reverted before landing, and the RTL stays as frozen.

A second try (run rtl-table-2, on commit 70a95c2 in a scratch worktree, 6 threads) held the 96
word registers in place while global placement ran. Before it, a loop in ``flow/global_place.tcl``
set each register at a site in a box on its side (channel A x 1,150 to 1,450 um and y 1,300 to
1,360 um, channel B x 1,850 to 2,150 um and y 700 to 760 um, north band x 1,850 to 2,150 um and
y 1,960 to 2,020 um) with status FIRM, and set them PLACED again afterwards. The multiplexers
followed them.

.. list-table::
   :header-rows: 1

   * - Figure
     - rc-7 (unchanged RTL)
     - rtl-table-1 (registers free)
     - rtl-table-2 (registers held)
   * - Nets straight across row R2 after global placement
     - 192
     - 74
     - 77
   * - Global-route overflow
     - 104
     - 2,123
     - 100
   * - Global-route wire demand (GRT-0096 total)
     - 604,587
     - 568,225
     - 559,699
   * - Setup and hold at ss after global routing
     - −0.988 ns, −0.024 ns
     - −2.123 ns, −0.989 ns
     - −1.272 ns, −0.630 ns
   * - Slew and capacitance misses on the routed input of the ECO stage
     - 1,757, 133
     - not routed
     - 1,138, 74
   * - Antenna nets on the routed input of the ECO stage
     - 889
     - not routed
     - 791

Detailed routing of rtl-table-2 ended with 0 violations, but its first ECO round stopped on 8
violations on net20384 that two reroutes of the net and its neighbours did not clear, so the run
has no routed timing. The hold misses after global routing were not read. The RTL change and the
held placement stay out of the repository until a run gets through the ECO stage.
