Capacitance margin on the SRAM outputs
======================================

Run rc-9's sign-off failed its electrical check on one pin at ss, in func and in shift:
u_corr_odd/u_macro/dout0[17] at 28.17 fF against the SRAM's own limit of 27.56 fF. The flow's
extraction of the same database gives the same wire capacitance for that net (24.65 fF, compared
net by net with the sign-off's SPEF). The flow's timing session on rc-9's final database and routed
timing report's extraction also reads the same load:

- ``report_check_types -max_capacitance -verbose`` names the pin at 28.17 fF, slack −0.61 fF
  (VIOLATED).
- ``report_check_types -max_capacitance -violators`` lists no pin, and
  ``sta::max_capacitance_violation_count`` returns 0.

The cause is OpenSTA's violator filter. It compares each slack with zero by a fuzzy compare whose
absolute tolerance is 1e-15, and a capacitance slack is held in farads, so a miss under 1 fF is not
a violator. The buffering and sizing rounds read their misses from that filter, so rounds 4 and 5
of rc-9 read "0 capacitance misses" and left the net alone. repair_design, in rounds 0 and 1, works
with its own 10% margin.

The change
----------

With ``ECO_CAP_MARGIN=1`` (rounds 4 and 5, the Makefile's 12_eco_5 and 12_eco targets), a round
writes its own copy of each corner's run-time SRAM view with every output's ``max_capacitance``
lowered by ``sram_cap_margin`` (0.002 pF, ``flow/back_end.tcl``), and reads that copy in place of
the view. A real miss is then a miss of at least 2 fF, which the filter does see, and the second
buffering round puts a buffer at the SRAM pin of a short net that misses. The sign-off and the
other stages read the SRAM's own limits. A pin within 1 fF of the lowered limit is still not seen,
so what the change ensures is at least 1 fF below the real limit.

Run
---

eco-capmargin-1 ran rounds 4 and 5 and the routed timing report with the flow files of commit
f9bb347 on rc-9's round-4 input (``12_eco_4.odb`` and its extraction), outside the repository's
build folder, at 3 threads (rc-9 ran at 12). The figures come from the flow's OpenRCX extraction
and its ECO and routed timing reports, not from sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - rc-9 (rounds 4 and 5 without the margin, 12 threads)
     - eco-capmargin-1
   * - Capacitance misses read on round 4's input
     - 1
     - 2 (u_corr_odd/u_macro/dout0[17] added)
   * - Nets buffered in round 4, buffers
     - 12, 55
     - 13, 56
   * - Antenna nets after round 4's first routing
     - 5
     - 0
   * - Setup at ss before round 5, after round 5
     - −0.067, +0.018 ns
     - −0.070, +0.018 ns
   * - Routed timing report: setup at ss, hold at ff
     - +0.018, +0.027 ns
     - +0.018, +0.027 ns
   * - Least capacitance slack on the routed timing report's extraction (SRAM limits)
     - −0.61 fF at u_corr_odd/u_macro/dout0[17]
     - +1.03 fF at u_corr_odd/u_macro/dout0[5]
   * - Least slew slack
     - +0.2 ps at u_regs/_2014_/Y
     - +0.2 ps at u_regs/_2014_/Y

The sign-off was not run on eco-capmargin-1's result. The clean-clone run of commit f9bb347 is
rc-10.
