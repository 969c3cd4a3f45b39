Release candidate rc-7
======================

Run rc-7 built commit 663320d from a clean clone with an empty build folder, by one
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` (12,080 s). Against release 1.1 (run rc-6), the
commit adds the ECO's buffering round and hold repair in its sizing round (record eco-buffer-1),
core scan chains that start and end beside their scan pins and register clock pins moved off the
lane trees' inner nets (record chain-ends-1), and output registers moved beside their pins. Its
own sign-off read SIGNOFF FAIL on slack and on the pending row for clocks, under which nothing
failed any more. Run rc-7-recheck read the same build again with the pending rows of commit
30f79bf (``signoff run --record``, 1,462 s): SIGNOFF OPEN, 25 checks passed, with antenna, slack
and electrical open. rc-7 is not a release, because setup misses at ss.

.. list-table::
   :header-rows: 1

   * - Sign-off figure (final database)
     - rc-6 (release 1.1)
     - rc-7
   * - Setup at ss, tt, ff (func)
     - +0.012, +2.651, +3.701 ns
     - −1.658, +0.795, +2.331 ns
   * - Output setup at ss (func)
     - met
     - −0.039 ns (status[3])
   * - Hold at ss, tt, ff (func)
     - +0.298, +0.090, +0.004 ns
     - +0.296, +0.072, +0.028 ns
   * - Port registers, largest distance from the mean core_clk arrival at ss
     - 0.873 ns, 3 of 90 over 0.5 ns
     - 0.360 ns, none over
   * - Worst clock-pin slew at tt
     - 184 ps (u_lane3_fifo/word_q[13])
     - 141 ps (u_err0/p1_rdata[20])
   * - Slew and capacitance misses at ss
     - 625, 23
     - 234, 11
   * - Antenna nets
     - 137
     - 30
   * - Own clock tree check, core_clk at ss
     - 4.570 ns insertion, 1.871 ns skew
     - 3.970 ns, 1.318 ns
   * - Global-route overflow
     - 109
     - 104
   * - Nets with more than 1 mm of detour (``flow/net_detours.py``)
     - 128
     - 54
   * - Checks passed
     - 24 (25 in rc-6-recheck)
     - 24

The clocks check now passes in every mode and corner, so its pending row is gone. The ECO's routed
input read −0.581 ns of setup at ss, against −1.860 ns in rc-6, and status[3]'s output path, which
had led rc-6's round-2 input, now misses by 0.039 ns only. The own checks
in ``make signoff`` passed (scan shift 13 of 13 chains, four-state, Gray bus, utilization 47.56%,
random start), except the clock tree check, which stays open.

Where setup is lost
-------------------

Three endpoints miss at ss, all u_err0 port-1 capture flops (``runs/rc-7/worst_setup.txt``)::

    0.4475    9.9595 v u_err0/u_macro/dout1[17] (sky130_sram_2kbyte_1rw1r_32x512_8)
    0.4222   11.2795 v ROUTE_BUFFER_2_453/X (sky130_fd_sc_hd__buf_16)
    4.7958   16.0753 v u_err0/wire23618/X (sky130_fd_sc_hd__buf_6)

The buffering round cut this net along its route, and incremental routing then took the new
segment behind ROUTE_BUFFER_2_453 round row R2 again, with 915 fF on it. That buffer's load,
u_err0/wire23618/A, also has the worst slew at sign-off (6.401 ns). Before the buffering round the
worst setup was −2.946 ns, after it −4.431 ns, and the sizing round reached −2.690 ns by its
estimate (−1.658 ns after routing). The cause lies in placement. Global placement put u_err0's
port-1 capture flops in channel A, across the row from the macro's port-1 data pins on its south
edge. At rc-7's global placement, 225 capture flops lie more than 100 um from their SRAM pins,
among them all 32 of u_err0's and u_err1's port-1 flops.

What follows
------------

We tried moving the capture flops to their pins at placement, on rc-7's chain stitching with the
flow's placement, tree and global-route stages at 6 threads. The specification's memory section
puts them at the macro's pins. Each move took the flop, and the enable's mux2 in front of it, to
just outside the macro's edge at its pin, before placement repair.

.. list-table::
   :header-rows: 1

   * - Global routing
     - rc-7
     - capture-1 (225 flops more than 100 um from their pins)
     - capture-2 (96 flops beyond their macro's other edge)
   * - Overflow
     - 104
     - 175
     - 165
   * - Wire demand (GRT-0096 total)
     - 604,587
     - 635,581
     - 633,042
   * - Setup and hold at ss
     - −0.988 ns, −0.024 ns
     - −1.024 ns, −0.285 ns
     - −1.019 ns, −0.309 ns

After placement every capture flop lay within 100 um of its pin in capture-1. The flops' outputs
then carry the long wires instead, and global routing gets worse. Neither version went further,
and neither is in the flow. The three failing paths remain for an ECO on the routed database or a
buffering round that checks the new segments' wire after routing.

Not run on rc-7: ``make handoff``. ``runs/signoff.csv`` stays from release 1.1. The picture and the
report excerpts are in ``runs/rc-7/``.
