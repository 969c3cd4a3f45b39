Release candidate rc-12
=======================

Run rc-12 is one ``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` on a clean clone of commit
2cc8981 with an empty build folder: the second revision of the core tree (one pass, commit
cfb2fb1), the antenna repair's guide wires dropped after global routing (commit 2cc8981), and
release 1.2's ECO stage. It ran 3 h 18 min to the GDS, and the sign-off stopped with the
session 28 min in, before its DRC check and its verdict line. Four of the checks that ended had
failed, so it is not a release.

Stages
------

Global routing ended with no overflow (21.5% of the resources used), and detailed routing and
every ECO routing with 0 violations. The ECO stage's own readings at its last round were +0.371 ns
of setup at ss and −0.701 ns of hold at ss, −0.366 ns at ff, with 5 slew misses.

Sign-off
--------

Of the 26 checks that ended, 22 passed (frozen, rebuilt and lock had nothing to judge). These did
not:

::

   FAIL  grid         6 of 7 items passed
         fail pins: 1783204 supply pins are on no net of their kind (global_connect ties cells
         that were added late): wire1/VGND, wire1/VNB, wire1/VPB, wire1/VPWR, ...
   FAIL  electrical   7 of 19 items passed
         fail slew/func/ss_100C_1v60: 1237 pins over; worst u_err0/wire23596/A 13.65 ns (at most 0.75)
         fail capacitance/func/ss_100C_1v60: 70 pins over; worst u_err0/wire23597/X 1263 fF (at most 353.4)
   FAIL  slack        34 of 42 items passed
         fail setup/func/ss_100C_1v60: -6.0722 ns (at least 0), u_err0/u_macro/dout1[21] to
         u_err0/p1_rdata[21]$_DFFE_PP_/D; 663 of 21333 endpoints miss, by 426.8 ns in all
         fail hold/func/ss_100C_1v60: -0.6097 ns (at least 0), u_update/history_carry5_q[5]$_DFF_P_/Q
         to u_update/alpha_sum4_q[22]$_DFF_P_/SCD
         fail hold/func/ff_n40C_1v95: -0.34942 ns (at least 0), the same path
   ERROR ir           0 of 1 items passed
         error run: the current of wire1, wire2, wire3 and 2334 more cannot be counted, since their
         supply pins are on no supply net

The clocks, routing, antenna and LVS checks passed; DRC was not read.

Causes
------

Supply rules. The clock route writes its fixed tree wires to a DEF and reads it into a new
database (``flow/clock_route.tcl``, CLOCK_PASS=load). A database read from a DEF holds no
global-connect rules: 9_cts.odb has 6, 9_clocks.odb none. Every later ``global_connect`` then tied
nothing, so that the ECO's buffers (9,328 supply pins on 12_eco_5.odb) and every filler of the
finish stage (1,783,204 pins on final.odb) were left on no supply net. Commit 2a9774a sets the
rules again after the DEF is read (``supply_rules`` in ``flow/settings.tcl``); a load pass on
rc-12's DEF then gave 6 rules and 0 unconnected pins.

Parasitics. The flat netlist's names hold '/' (u_err0/net23583), and ``write_spef`` declares '/' as
the divider. ``read_spef`` in OpenROAD then looks for an instance u_err0 and finds no net. On
12_eco_5.odb with its own SPEF, ``report_parasitic_annotation`` counted 60,930 unannotated drivers
and 6,513 partly annotated, and the ECO read the sign-off's worst path at +3.370 ns with 5 fF on
u_err0/wire23597/X, where sign-off read −6.072 ns with 1,262 fF. The ECO, the flow's timing stage
and the clock tree checks on routed databases read those nets as bare pins. With the files' divider
set to '|', which no name holds, and the session's divider set to '|' while it reads them, the same
path reads −6.072 ns, as sign-off's, and 271 drivers stay unannotated, all tie cells or drivers with
no load (commit 2a9774a; ``require_annotation`` now fails a read that leaves a loaded driver bare).
The fault came with the DEF that the clock route reads back (commit cfb2fb1): a database read
from a DEF has no module instances (9_cts.odb has 30, 9_clocks.odb none), and the names' '/' then
reads as a hierarchy divider. The offsets pass, which reads 9_cts_first.odb, found every net in
run two-1, and release 1.2's flow read no DEF; its flow timing equalled sign-off's (rc-10).

The 1.26 pF net. u_err0/net23583 joins two repeaters 428 um apart. Detailed routing gave it
2,716 um of wire, and round 0's antenna rerouting 7,738 um, round a congested passage. The ECO did
not see it, for the reason above.

Figures read for this record
----------------------------

Counts of supply pins on no net were read with a short OpenROAD script on each stage's database;
annotation counts with ``report_parasitic_annotation -report_unannotated`` on 12_eco_5.odb and its
SPEF; wire lengths with ``dbWire.getLength`` on 11_route.odb, 12_eco.odb and final.odb.

Not done
--------

The own checks after sign-off were not read for this run, and no handoff was made.
