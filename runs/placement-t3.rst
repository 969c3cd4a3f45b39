Placement with three taps, and the CORDIC stages
================================================

The netlist was synthesized with FILTER_TAPS = 3 and the delay-driven ABC mapping of the first
synthesis record, then taken through floorplan, power grid, taps, scan flop swap, global placement,
chain stitching, detailed placement and placement repair at the slow and fast corners, on 6
threads.

Before repair the worst setup slack was −8.50 ns (TNS −901 ns), and repair_timing brought it to
−0.869 ns. Every one of the 219 remaining violations was in the CORDIC:

.. code-block:: text

   u_cordic/stage_q[333]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)   11.64   12.51   -0.87 (VIOLATED)
   u_cordic/stage_q[332]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)   11.64   12.17   -0.52 (VIOLATED)
   u_cordic/stage_q[242]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)   11.64   11.80   -0.17 (VIOLATED)
   corner slow: setup -0.869 ns, tns -3.2 ns, hold 0.463 ns
   corner fast: setup 4.200 ns, tns 0.0 ns, hold 0.146 ns

Two micro-rotations in one stage put two 21-bit adds in series, with the second add's direction
taken from the sign of the first. The CORDIC now does one micro-rotation a stage, with the fold into
the right half-plane in a stage of its own. That costs about 460 flip-flops and 8 cycles of latency,
and the marker still reaches the unwrap about 20 cycles inside its 192-cycle deadline. The bench
passes unchanged, since nothing that it sees depends on the front end's latency.

The rerun with that RTL (run t3b, commit 8e17640) closed the setup gap, and the CORDIC's slew
violations went with its shorter stages:

.. code-block:: text

   before repair: setup -0.070 ns, tns -0.1 ns
   corner slow: setup 0.413 ns, tns 0.0 ns, hold 0.422 ns
   corner fast: setup 4.243 ns, tns 0.0 ns, hold 0.134 ns

.. list-table:: Before and after
   :header-rows: 1

   * - Run
     - Setup at ss (ns)
     - TNS (ns)
     - Hold at ff (ns)
     - Slew and capacitance violations
   * - t3
     - −0.869
     - −3.2
     - 0.146
     - 32 slew (CORDIC), 64 capacitance
   * - t3b
     - +0.413
     - 0
     - 0.134
     - 64 capacitance

The 64 remaining violations were all on the dout1 pins of u_hist_even and u_hist_odd (0.07 pF
against the macro's 0.03 pF). Nothing reads port 1 of the history banks, but their capture flops
stayed because each SRAM wrapper is kept as a module. The wrapper now leaves out the port-1
capture flops where a bank's port 1 is unused, which run place-1 confirms.
