Correlation with sign-off
=========================

On the route-1 database the flow read −0.682 ns of setup slack at ss, with OpenRCX and the
platform's pattern rules for both corners, while sign-off read −2.502 ns on the same layout. The
status[3] register's clock arrived at 6.0 ns at sign-off, against at most 4.6 ns in the flow's
clock tree check on placement parasitics. Before judging any fix we made the flow's parasitics the
sign-off's.

Cause
-----

Sign-off extracts the slow corner with the kit's maximum calibre rules and the fast corner with
its minimum rules, and sets the cut resistance of each via layer (mcon 9.3, via 4.5, via2 and via3
3.41, via4 0.38 ohm). The flow used the platform's nominal pattern rules for both corners, and its
estimates took the platform's nominal layer values, with via3 at a tenth of the kit's value. On
the route-1 nets of more than 20 fF, the maximum rules give 1.234 times the nominal resistance and
1.083 times the capacitance, and the minimum rules 0.835 and 0.889 times.

Fix
---

``flow/rc.tcl`` now sets the layer values of each corner to the platform's nominal values scaled by
those factors, and the kit's cut resistances, for placement and global-route estimates. Its
``extract_corners`` extracts the slow corner with the maximum rules and the fast corner with the
minimum rules, with the same cut resistances, and every routed stage and own check reads that.
Extraction runs in a session of its own before each ECO round (``flow/extract.tcl``).

Result
------

``flow/correlate.tcl`` reads a routed database, extracts it as above, times func mode, and reports
the flow's slack at sign-off's 20 worst setup and hold endpoints and the core_clk latency at the
sinks that sign-off lists. Run on the route-1 database beside ``signoff run --only slack,clocks``
on the same database (its own output folder):

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow before
     - Flow now
     - Sign-off
   * - Setup at ss
     - −0.682 ns
     - −2.502 ns
     - −2.502 ns
   * - Hold at ss
     - not read
     - −0.647 ns
     - −0.647 ns
   * - Hold at ff
     - −0.442 ns
     - −0.266 ns
     - −0.266 ns (shift mode −0.266 ns)
   * - Largest difference at the 20 worst setup and hold endpoints, ss and ff
     - not read
     - 0.0000 ns
     -
   * - core_clk latency at ss, mean and latest of 7,590 sinks
     - status[3] at most 4.6 ns on placement parasitics
     - 4.770 and 6.483 ns
     - 4.543 and 6.174 ns
   * - core_clk latency at ff, mean and latest
     - not read
     - 1.718 and 2.278 ns
     - 1.636 and 2.169 ns

The slacks agree to the last digit. The flow's latency is 5.0% above sign-off's at every sink and
both corners, which is the 5% late derate of the SDC: the flow's figure is the derated arrival at
the clock pin, and sign-off lists the latency without it. The per-endpoint lines are in
``runs/correlation/route-1.txt`` (an excerpt of the script's report).

Placement and global-route estimates cannot be checked against sign-off directly, since sign-off
times only the routed layout. The next routed run compares its global-route figures with the
routed ones.
