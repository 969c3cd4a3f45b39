Release attempt
===============

Release 1.0 needs one ``make signoff`` from a clean checkout with an empty build folder, then
``make handoff``. Each attempt below ran in a fresh clone under ``/var/cache`` with ``build`` linked
to an empty folder, as ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``. None reached the sign-off.

.. list-table::
   :header-rows: 1

   * - Commit
     - Stopped in
     - Why
   * - 7907d5e
     - detailed routing, stopped by hand
     - the ECO round of that commit inserted diodes, which left detailed routing at 1,237 violations
       in a test on closure-1 (record closure-2); the flow was changed before the run reached it
   * - ce29008
     - placement, stopped by hand
     - the same commit's test showed that the port-register leaves made timing worse
   * - 07fddc5
     - detailed routing, stopped by hand
     - with the top level's assertion fix, global routing ended with 2,414 overflows against
       closure-1's 209, and detailed routing still had 1,492 violations after nine iterations
   * - 616e7e5
     - clock tree synthesis, failed
     - segmentation fault in ``detailed_placement`` after hold repair

The last attempt builds the frozen RTL, but not closure-1's netlist exactly: the SRAM model's
assertion change of the closure pass renumbers three cells in each SRAM wrapper, and the placement
that follows is a different one. Its tree stage repaired hold (168 buffers) and then crashed in the
legalizer's padding check::

    cells joining the front-end fence: 34
    [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
    Signal 11 received
     2# odb::dbInst::getMaster() const
     4# dpl::PlacementDRC::checkPadding(dpl::Node const*, ...)
     9# dpl::Opendp::diamondMove(dpl::Node*, dpl::GridPt const&)
    11# dpl::Opendp::detailedPlacement()

Run again on the same placed database in a session of its own, the stage crashed at the same
place, so the fault is repeatable. A database written just before that legalization crashes it
in a script of four lines (read, ``pad_masters``, ``detailed_placement``), and does not without the
padding. Padding each of the 143 conb_1 cells alone, in halves and quarters, found the one cell
that does it: u_rst_lane0/meta_q$_DFF_PN0__22628, a tie cell seven sites from the start of its row
at x 13.34 um, beside hold buffers that repair had put at the lane pins, outside the core (65 of
them, at x 5 to 10 um). Moving those buffers into the core did not help; keeping every padded cell
20 sites from the ends of its row did. Legalization in every stage now goes through ``legalize``
(``flow/settings.tcl``), which moves padded cells off the row ends first. That was verified on the
saved database and then on the whole tree stage of this placement, which ran through (168 hold
buffers, then setup +0.041 ns and hold +0.333 and +0.050 ns at ss and ff on placement estimates),
but not yet in a full run. Global routing of that tree, from the same session's scripts, ended
with 143 overflows (setup −2.997 ns, hold −0.186 and −0.147 ns at ss and ff on global-route
parasitics), fewer than closure-1's 209, so the next release attempt starts from a placement that
routes.

Run closure-2 therefore stands as the best database. Its sign-off (run signoff-3, from a copy of
the configuration that points at its folder) is the source of the README's figures, and
``runs/signoff.csv`` was not recorded again, since a recording run must be the release run.
``make handoff`` on closure-2's final database wrote every view, and the view check passed all
20 items.
