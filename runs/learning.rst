Learning loop convergence
=========================

The first bench cases check the learning update bit for bit, but their loop does not converge. We
ran the reference model in closed loop on the bench's plant for 30 sweeps and looked for the cause.
The plant is the workload case's: a static cubic tuning curve, three coupler outputs with 1% gain
error and up to 12 mrad of skew, a power monitor, ADC noise and a random fringe phase at the start
of each sweep. L is 1,024 and sweep k is driven with the profile after passes 0 to k−2, as in the
Marlin-SLE specification, section Learning update. The figure of merit is the RMS of the 1,024 error
points of each collection in phase LSBs (2π/65536). The loop passes when sweeps 25 to 29 all stay at
or below a tenth of sweep 0's RMS.

Cause
-----

The specification gives no recommended update settings, and the registers reset to zero, which is a
loop without gain. The bench cases use a smoothing filter (taps 4096, 8192, 4096), and the workload
case adds α 0xC000, γ 400 and a 16. With those settings the RMS rises from 6,619 to 20,018 in 30
sweeps.

The error points are phase, while the drive sets the beat's phase step. A drive error therefore
shows in e as its running sum over the sweep. A correction proportional to e, smoothed or not,
reaches the slow spatial frequencies that carry most of the error a quarter period late, so such a
loop is stable only at gains too small to matter. With the smoothing taps, α 0 and a 0, γ = 100
leaves 6,267 after 30 sweeps and γ = −100 gives 8,496. With the γ recommended below the RMS is at
26,549 by sweep 2. The filter must differentiate: a backward difference
(w = −32767, 32767, 0 at T = 3) gives f[p] = 32767 · (e[p] − e[p−1]), the phase-step error of point
p, which is what the drive at point p sets.

Scaling is the second fault. With the difference taps, γ 400 gives a loop gain of 0.0007 a sweep,
and the RMS only falls to 6,152 in 30 sweeps. γ is below 0.5 and a tap below 1, so for this laser the
loop gain cannot exceed about 0.06 a sweep, a quarter of the 0.25 at which the two-sweep loop settles
fastest. The history makes up for it: with α set as below the loop settles from sweep 15, and
with α = 0 it is still at 1,118 after 30 sweeps. The advance of 16 does not match the plant either,
which has no delay between a drive word and the lane sample that the marker aligns with it, so
a = 0. With a = 16 the loop still settles, from sweep 23.

We found no fault in the sign convention, the unwrap, the update's indexing or its rounding. The sign
of γ that the bench cases chose agrees with the rule below for each of their plants. Step q pairs
correction point q with the error of point q when a = 0, and the synthesizer drives sample n from
point n (5/8) and n+1 (3/8), whose combined gain keeps a positive real part at every spatial
frequency. A step error of one phase LSB moves the correction by a quarter of a DAC code, which
the correction holds with 16 fractional bits, so rounding leaves no dead band. The RTL computes what
the model computes (the bench matches it bit for bit), so the fix is in the settings, and no RTL
change follows.

Recommended settings
--------------------

Let G be the change of the measured phase step per DAC code (phase LSBs a sample, signed), and
s = L/1024 the samples per point. The ideal increments come from a straight-line fit of the phase
step under the base drive, so G is d1/65536 over the base profile's slope per sample,
(b[1023] − b[0]) / 2^16 / 1023 / s. One sweep's correction then changes the phase step by k times
its error, with k = −G · s · 32767 · γ / 2^32.

.. list-table::
   :header-rows: 1

   * - Setting
     - Rule
     - Workload plant (G = −0.2404, s = 1)
   * - Taps
     - backward difference, w_{H−1} = −32767, w_H = 32767, others 0
     - −32767, 32767, 0
   * - γ
     - −2^30 / (G · s · 32767), for k = 1/4, held to ±32767
     - 32767, so k = 0.060
   * - α
     - 65536 · (1 − 2√k), at least 0, which puts both poles of the loop at 1 − √k
     - 0x827D (0.510)
   * - a
     - drive-to-sample delay that the marker alignment leaves, in points
     - 0

On the same plant family at L = 4096 (the sched_4096_a0 plant, interferometer read the other way
and a beat past half the sample rate), the rule gives γ = −15816, k = 0.25 and α = 1, and the loop
settles from sweep 7.

Because k cannot exceed a quarter of the magnitude of G · s, a laser whose G · s is below about
0.09 in magnitude fails the 30-sweep check. That bound comes from the loop alone with its two poles
together, which settles from sweep 15 at k = 0.060 as the model does, and from sweep 25 at
k = 0.022. No plant that weak was run.

Learning curves
---------------

``model/learning.py --record`` writes the table below. The second column is the workload case's
own settings, the third the recommended ones, the fourth the recommended ones with γ turned
negative (the failing case ``tests/cases/learning_wrong_sign.txt``), and the last the recommended
settings on the L = 4096 plant.

.. The table below is written by model/learning.py --record

=======  =================  ===========  ==============  ===================
Sweep    Workload settings  Recommended  Wrong-signed γ  Recommended, L 4096
=======  =================  ===========  ==============  ===================
0        6,619              6,619        6,619           6,209
1        6,619              6,619        6,619           6,208
2        6,613              6,216        7,017           4,646
3        6,715              5,614        7,619           3,084
4        6,990              4,941        8,350           1,936
5        7,434              4,264        9,185           1,166
6        7,989              3,609        10,127          683
7        8,381              3,030        11,163          388
8        8,719              2,527        12,307          220
9        9,199              2,146        13,555          141
10       10,268             1,734        14,965          66
11       11,840             1,428        16,506          44
12       13,821             1,168        18,209          34
13       15,964             1,012        20,070          36
14       17,892             878          22,134          102
15       19,071             655          24,116          58
16       19,646             603          25,409          68
17       19,630             600          26,395          39
18       18,925             386          27,223          84
19       17,952             453          27,897          43
20       16,852             336          28,489          57
21       16,575             192          29,007          64
22       17,095             295          29,447          78
23       17,495             211          29,847          59
24       17,889             111          30,202          46
25       18,353             208          30,511          42
26       18,795             272          30,787          74
27       19,189             76           31,039          51
28       19,623             214          31,254          33
29       20,018             189          31,447          25
Bar      662                662          662             621
Settled  never              sweep 15     never           sweep 7
=======  =================  ===========  ==============  ===================

.. End of the generated table

The single runs below each take the recommended settings with the register writes shown, through
``model/learning.py --settings FILE``.

.. list-table::
   :header-rows: 1

   * - Register writes on top of the recommended settings
     - RMS at sweep 29
     - Settled from sweep
   * - none
     - 189
     - 15
   * - TAP0 4096, TAP1 8192, TAP2 4096
     - 31,377
     - never
   * - ALPHA 0xC000, GAMMA 400, ADVANCE 16 (difference taps kept)
     - 6,152
     - never
   * - ALPHA 0
     - 1,118
     - never
   * - ADVANCE 16
     - 401
     - 23
   * - TAP0 4096, TAP1 8192, TAP2 4096, ALPHA 0, GAMMA 100
     - 6,267
     - never
   * - TAP0 4096, TAP1 8192, TAP2 4096, ALPHA 0, GAMMA 0xFF9C (−100)
     - 8,496
     - never
   * - GAMMA 0
     - 6,619
     - never
   * - GAMMA 0x8001 (wrong sign)
     - 31,447
     - never

Sweeps 22 to 29 scatter between 76 and 295. With the couplers' gain error and skew taken out of the
plant the curve keeps falling smoothly instead (78 at sweep 29, 69 with the noise taken out too), so
the scatter is the demodulator's fringe-dependent error, which moves from sweep to sweep with the
random start phase and which no correction can follow.

Check and its failing case
--------------------------

``make model-check`` runs the learning tests in ``model/test_model.py``: the rule's values for the
workload plant, the 30-sweep loop on the workload plant and on the L = 4096 plant, and the
wrong-signed case, which must fail the same check. The check was seen to fail with the wrong-signed settings in
place of the recommended ones::

   FAIL: test_recommended_settings_settle (test_model.Learning.test_recommended_settings_settle)
   AssertionError: Lists differ: ["sweeps 25 to 29 reach 31447, above sweep 0's 6619 / 10"] != []

``model/learning.py --settings tests/cases/learning_wrong_sign.txt`` prints the same line and exits
with 1.

Bench case
----------

The bench case ``converge`` runs the recommended settings in the RTL. ``model/gen_cases.py`` writes
it into ``tests/cases/converge``: the workload case's plant, seed and gain errors, L 1,024, 30 sweeps,
taps −32767, 32767, 0, γ 32767, α 0x827D and a 0 (30,720 lane and DAC lines). A test in
``model/test_model.py`` holds these settings to the rule above. The case's lane words come from the
model's closed loop, so the RMS of its error points by sweep is the Recommended column of the table.
``python3 model/gen_cases.py --check`` replays the case through the model, then fails it unless the
RMS of its last sweep is at most a tenth of its first, and prints::

   converge         PASS
       RMS by sweep 6619 6619 6216 5614 4941 4264 3609 3030 2527 2146 1734 1428 1168 1012 878 655 603 600 386 453 336 192 295 211 111 208 272 76 214 189

The bench runs it as ``+test=sched +case=converge``, the tenth run of ``design.json``'s bench list.
We ran ``make bench THREADS=3`` (the sign-off's lock, design, bench, coverage and mutants checks)
twice on the same sources, once without that run and once with it. With it the run ends BENCH PASS: the DAC words of all 30 sweeps and the final tables match the model bit for
bit, so the RTL's loop follows the curve. Verilator reports ``walltime 2.359 s`` for the run. In both
sign-off runs the bench, coverage and mutants checks passed, and the verdict was SIGNOFF PARTIAL
because the other groups were left out.

.. list-table::
   :header-rows: 1

   * - Figure
     - Without ``converge``
     - With ``converge``
   * - Bench runs
     - 9
     - 10
   * - All runs once (rtl_simulation_s)
     - 11.98 s
     - 14.00 s
   * - Bench check (Verilator build included)
     - 423.3 s
     - 421.5 s
   * - Coverage check
     - 421.4 s, 100% of lines, 98.9% of branches
     - 423.3 s, the same
   * - Mutants check
     - 761.1 s, 29 of 30 and 19 of 20 caught
     - 786.4 s, the same survivors

The mutants check took 25 s longer (3%) on a shared machine. With bit 0 of drive cycle 500 of
sweep 29 flipped in a copy of the case's ``dac.hex`` the run ends::

   BENCH FAIL sweep 29 drive cycle 500: dac_data 0xfe58fe54fe50fe4d, expected 0xfe58fe54fe50fe4c

The settling check was seen to fail on the wrong-signed γ. ``test_wrong_sign_case_does_not_settle``
in ``model/test_model.py`` (part of ``make model-check``) generates the case with the writes of
``tests/cases/learning_wrong_sign.txt`` on top into a scratch folder. Its replay matches, and the
check fails it with ``sweep 29 RMS 31447 is above a tenth of sweep 0's 6619``.

Not checked: plants with a delay between drive and sample, a base profile that is not a straight
line, register writes of γ or α while the loop runs, and the case at other sweep lengths.

On a netlist the case was run once by hand: the sign-off's gate-level bench of release 1.0's final
netlist (run rc-3), from a random start at seed 1, ended BENCH PASS after 102.6 s, against 18 to
92 s for that bench's other runs.
