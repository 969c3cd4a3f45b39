Front gap and fence contents, runs unwrap-1 and gap-1
====================================================

Every placement so far overflowed global routing at the same place: the east end of the front-end
fence, in the 30 um front gap beside column c1 and at channel B's mouth (x 800 to 1,000 um, y 400
to 800 um). The overflowed gcells there list demodulator and unwrap nets beside the nets into c1's
port-0 pins (bank_addr, d0, d1, err_wdata), and the placer warned that the fence held more cells
than its target density allows::

    [WARNING GPL-0302] Target density 0.5500 is too low for the available free area.
    [INFO GPL-0019] Utilization:                    61.264 %

A taller fence had spread the front end and made things far worse (run fence-2), so these two runs
took cells out of the fence instead. u_unwrap is the last unit of the front end, and its outputs go
to the update in the channels, so it can sit between the two without a fence. Both runs are
worktrees of commit 9cded6f with only flow/settings.tcl changed, from synthesis to global routing
(unwrap-1 at 4 threads, gap-1 at 3).

.. list-table::
   :header-rows: 1

   * - Figure
     - release attempt (616e7e5)
     - unwrap-1
     - gap-1
   * - u_unwrap in the fence
     - yes
     - no
     - no
   * - Front gap
     - 30 um
     - 30 um
     - 60 um
   * - Fence utilization (GPL-0019)
     - 61.3%
     - 53.6%
     - 55.8%
   * - Global-route overflow
     - 143
     - 3,898
     - 88
   * - Routing usage
     - 23.59%
     - 23.79%
     - 23.16%
   * - Setup at ss after global routing
     - −2.997 ns, TNS −166.3 ns
     - −2.258 ns, TNS −34.1 ns
     - −1.911 ns, TNS −523.0 ns
   * - Hold at ss and ff after global routing
     - −0.186, −0.147 ns
     - −0.212, −0.150 ns
     - −0.475, −0.274 ns

With the gap at 30 um, u_unwrap went into the gap and up c1's west side, where c1's port-0 nets
also run, and overflow rose to 3,898, most of it vertical in the front gap and the c1 to c2 gap
(x 1,000 to 1,400 um). With the gap at 60 um the overflow fell to 88, the lowest so far, and the
hot spot beside the fence's east end fell from 45 to 14 (runs/gap-1/overflow_by_area.txt).

The worse TNS of gap-1 comes mostly from paths that every run has and that the ECO round repairs:
the worst is u_update/read_bank_q to fifo_q[19][26], with a buf_4 driving 0.798 pF (3.37 ns slew)
on a net that placement's Steiner tree saw short. The clones of the front-end clock gate miss by
0.53 ns on their enable, which comes from core_rst_n through the reset synchronizer's bypass mux
and a chain of 15 buffers (the report lists five clones). These were not read further before the
release run.

The release flow takes gap-1's floorplan (commit 32894af). runs/gap-1/groute_congestion.txt has
the three congestion reports.
