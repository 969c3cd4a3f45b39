Global placement without its kept buffers, run place-3
======================================================

In rc-2, 192 nets ran straight across SRAM row R2 after timing-driven global placement, and 178
of their pins were on buffers that the placer's own timing repair had inserted and kept
(record rc-2). CI's placement without timing drive had 124. Run place-3 keeps the timing drive
but drops the placer's buffers (``global_placement -timing_driven -keep_resize_below_overflow 0``),
so that placement repair alone buffers the design. It is a worktree of commit 4ae9dce with only
that line of flow/global_place.tcl changed, from rc-2's scan-swapped database, at 8 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - rc-2
     - place-3
   * - Nets straight across row R2 after global placement
     - 192 (178 pins on kept buffers)
     - 142 (all between logic cells)
   * - Setup estimate at the end of global placement
     - −2.62 ns, TNS −74.07 ns
     - −102.57 ns, TNS −122,378 ns (no buffers)
   * - Global placement time
     - 1,150 s
     - 1,991 s

Without the kept buffers, 50 fewer nets cross the row, but the placement reaches placement repair
unbuffered. Repair's first design pass had made no progress line after 21 minutes, so the run was
stopped there, and it is not known how many crossings placement repair adds back, nor what global
routing makes of it. Not adopted. The count of crossings between logic cells (142 here, 124 without
timing drive) shows that the placer itself puts connected cells on both sides of the row, so a
cure must also constrain where those cells go.
