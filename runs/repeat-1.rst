Repeatable clock tree stage, run repeat-1
=========================================

Release candidate rc-6 built a different clock tree database from rc-5's and rc-3's, from an
identical placement and identical settings: one more instance mirrored, an HPWL 1.3 um longer, and
then 109 global-routing overflows against 88 (record "Release 1.1, run rc-6"). We looked for the
step that does not repeat.

The placement was rebuilt at commit fdbaece (``make place``, 12 threads, setup +0.050 ns at ss).
From one copy of its ``8_place.odb``, the committed ``flow/cts.tcl`` ran in worktrees of the same
commit, each into a build folder of its own, with a ``write_db`` after every step of the stage:
twice at 4 threads, once at 2 threads, and once at 4 threads with one comment line in
``flow/back_end.tcl`` made longer, as rc-6's commit had done. The committed script without the
extra ``write_db`` calls also ran once at 4 threads and once at 2.

Where the runs part
-------------------

Every database up to and including the legalization after hold repair was the same, byte for byte,
in all four runs, and so was ``9_cts_tree.odb``. The first database that differs is the one written
straight after ``optimize_mirroring``, and nothing after it adds a difference. The two 4-thread runs
gave identical ``9_cts.odb`` files. The 2-thread run and the run with the longer comment gave a
``9_cts.odb`` that differs from them, and equals each other's. The committed script without the
extra ``write_db`` calls gave the same two files, the first at 4 threads and the second at 2. The
logs are the same line for line, except for the thread count::

    [INFO DPL-0020] Mirrored 24161 instances
    [INFO DPL-0021] HPWL before          3225161.4 u
    [INFO DPL-0022] HPWL after           3179395.8 u

A dump of every instance (master, location in database units, orientation) shows two instances
apart, two long-wire buffers of one repair chain stacked in one column with a two-pin net between
them. At 4 threads::

    inst u_base_odd/wire24027 sky130_fd_sc_hd__buf_6 2408100 1656480 MX PLACED
    inst u_base_odd/wire24028 sky130_fd_sc_hd__buf_6 2408100 1708160 MY PLACED

and at 2 threads::

    inst u_base_odd/wire24027 sky130_fd_sc_hd__buf_6 2408100 1656480 R180 PLACED
    inst u_base_odd/wire24028 sky130_fd_sc_hd__buf_6 2408100 1708160 R0 PLACED

Mirroring either buffer gains the same on the net between them, and once one is mirrored the other
gains nothing, so the count and HPWL came out equal here. In rc-6 the two orders differed in count
and HPWL as well.

Cause
-----

The OpenROAD pull request "dpl: make optimize_mirroring deterministic" describes the command: it
keeps its net boxes in a hash map keyed by the nets' addresses, sorts them by HPWL alone and
mirrors greedily in that order, so among nets of equal HPWL the order follows where the nets lie in
memory (the pull request breaks the ties by net id). That place is the same from run to run only
while the session makes exactly the same allocations before it. The nets that repair and the tree
add during the stage are allocated late in a long session, after allocations that depend on the
thread count and on the length of each sourced script. rc-6's commit changed only a comment in
``flow/back_end.tcl``.

Run in a session that only reads the database, the command repeated exactly. On the database
written just before mirroring it gave the same result 16 times, at 1, 2 and 4 threads, with 0 to
4,000 extra characters of environment and with 0 to 2,000 Tcl objects allocated before
``read_db``: 24,160 instances mirrored and an HPWL of 3,179,394.4 um.

Fix
---

The stage writes the legalized database (``9_cts_legal.odb``), runs ``flow/mirror.tcl`` on it in a
new session at one thread, and sets the orientations that this session wrote
(``9_cts_mirrored.txt``) by instance name before ``check_placement``. The Makefile lists
``flow/mirror.tcl`` among the stage's inputs. A session that reads the legalized database, applies
the list and writes it gave a file identical to the one that the mirroring session's own
``write_db`` gave.

.. list-table::
   :header-rows: 1

   * - Run
     - Threads
     - ``9_cts_tree.odb``
     - ``9_cts.odb``
     - Mirrored
     - HPWL after (um)
   * - committed, three times (once without the extra ``write_db`` calls)
     - 4
     - A
     - B
     - 24,161
     - 3,179,395.8
   * - committed, twice (once without the extra ``write_db`` calls)
     - 2
     - A
     - C
     - 24,161
     - 3,179,395.8
   * - committed, longer comment
     - 4
     - A
     - C
     - 24,161
     - 3,179,395.8
   * - with the fix
     - 4, 3, 2
     - A
     - D
     - 24,160
     - 3,179,394.4
   * - with the fix, longer comment
     - 4
     - A
     - D
     - 24,160
     - 3,179,394.4

The stage report and the timing lines are the same in every run (setup +0.020 ns at ss, hold
+0.049 ns at ff on placement parasitics). The stage took 640 to 750 s at 2 to 4 threads, and the
mirroring session under 10 s of that.

What was not checked
--------------------

- Global routing and the later stages did not run on any of these databases, so the overflow of
  the fixed stage is not known.
- The placement stage ended with ``optimize_mirroring`` in its long session too. It now mirrors in a
  session of its own as well (``mirror_by_name`` in ``flow/settings.tcl``). Run from the same
  scan-stitched database at 2 and 3 threads, ``flow/place.tcl`` gave the same database, by a digest
  of every instance's master, place and orientation and of every net's pins, with 22,758 cells
  mirrored in both. The digest equals that of the placement which record tree-6 built at 12 threads
  with the old step, so the change leaves the release flow's placement as it was.
- rc-6's own database was not rebuilt, since its commit predates the present flow. The cause
  above is the one that the runs here show, and it matches rc-6's figures.
- An OpenROAD build with the pull request above was not tried, and the installed build's sources
  were not read.
