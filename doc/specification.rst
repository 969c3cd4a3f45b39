Marlin-SLE specification
========================

Marlin-SLE is the sweep linearization engine of a swept-source laser controller. It takes four ADC
lanes from the PHYs, measures the phase of the reference interferometer against the ideal quadratic
sweep, learns a correction profile from sweep to sweep, and drives the tuning DAC with four
interpolated 16-bit samples per core cycle. It is one flat block, ``marlin_sle``, in sky130 with the
sky130_fd_sc_hd cells and eight sky130_sram_2kbyte_1rw1r_32x512_8 macros, closed at 80 MHz.

The ports and registers are in the Marlin-SLE interface document. This document
describes what happens behind them: the data path and its number formats, the sweep and update
schedules, clocks and resets, and the floorplan. The Python reference model follows this document
bit for bit.

Data flow
---------

Samples flow west to east.

#. Each lane word is written into the lane's own elastic buffer on its lane clock and read out on
   core_clk.
#. Deskew releases the four buffers together a fixed time after the sweep marker first shows at
   the head of a buffer.
#. The demodulator removes offset and gain and forms I and Q.
#. The CORDIC gives a 16-bit phase, where one LSB is 2π/65536.
#. The unwrap stage turns the phase into the error against the ideal sweep and averages it into
   1,024 points, which go into the error bank of the sweep.
#. During the next sweep the learning update reads that bank, filters the error across points,
   folds it into the history and adds it, scaled and advanced, to the correction profile.
#. The synthesizer reads base and correction, adds them and interpolates four drive samples per
   cycle for the DAC.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module and instance
     - Clock
   * - Elastic buffer (x4)
     - ``sle_lane_fifo``, u_lane0_fifo to u_lane3_fifo
     - laneN_clk and core_clk
   * - Deskew
     - ``sle_deskew``, u_deskew
     - core_clk
   * - Demodulator
     - ``sle_demod``, u_demod
     - core_clk
   * - CORDIC
     - ``sle_cordic``, u_cordic
     - core_clk
   * - Unwrap
     - ``sle_unwrap``, u_unwrap
     - core_clk
   * - Learning update
     - ``sle_update``, u_update (parameter FILTER_TAPS)
     - core_clk
   * - Synthesizer
     - ``sle_synth``, u_synth
     - core_clk
   * - Register port
     - ``sle_regport``, u_regport
     - cfg_clk and core_clk
   * - Registers and table access
     - ``sle_regs``, u_regs
     - core_clk
   * - SRAM wrapper (x8)
     - ``sle_sram``, u_err0 to u_base_odd, macro instance u_macro
     - core_clk
   * - Clock gate
     - ``sle_clock_gate``, u_gate_front, u_gate_update, u_gate_synth, u_gate_regs
     - core_clk
   * - Synchronizers
     - ``sle_sync`` and ``sle_reset_sync``
     - any

Configuration that a sweep uses is copied into shadow registers when the unit starts on that sweep,
so software can write new values while the engine runs and they take effect at the next copy. The
demodulator copies at every aligned marker, the unwrap at the aligned marker that starts a
collection, the synthesizer at an accepted trigger, and the update when a pass issues its first
step. The sweep length L and the advance a change the schedule itself, so they are accepted only
while the engine is stopped.

Number formats
--------------

All arithmetic is two's complement integer arithmetic. ``x >>> k`` is an arithmetic shift right,
which rounds toward minus infinity. ``satN(x)`` clamps x to the signed N-bit range.
``wrap16(x)`` keeps the low 16 bits of x and reads them as signed.

.. list-table:: Formats
   :header-rows: 1

   * - Quantity
     - Width
     - Format
   * - Lane sample s_k
     - 14
     - signed integer
   * - Offset o_k
     - 14
     - signed integer, same units as the sample
   * - Gain g_k
     - 16
     - unsigned, 14 fractional bits (16384 is a gain of 1)
   * - Power coupling r_k
     - 16
     - signed, 15 fractional bits
   * - I, Q
     - 18
     - signed
   * - Phase φ
     - 16
     - unsigned, one LSB is 2π/65536
   * - Ideal increment d0, d1
     - 32
     - signed, 16 fractional bits of a phase LSB
   * - Unwrapped error u
     - 32
     - signed phase LSBs, wraps
   * - Error point e
     - 16
     - signed phase LSBs
   * - Filter tap w_i
     - 16
     - signed, 15 fractional bits
   * - History h, filtered error f
     - 32
     - signed
   * - α
     - 16
     - unsigned, 16 fractional bits
   * - γ
     - 16
     - signed, 16 fractional bits
   * - Base b, correction c
     - 32
     - signed, 16 fractional bits of a DAC LSB
   * - Drive value D, DAC sample
     - 16
     - signed DAC code

Lane buffers and deskew
-----------------------

Lane words
~~~~~~~~~~

Each lane word is registered at the pin on its lane clock. Bits 13:0 are the sample, bit 14 the
marker and bit 15 the valid bit. A word with the valid bit set is written into the lane's buffer,
and a word without it is dropped. The ADC stamps the marker on the first sample of each sweep on
all four lanes. Lanes 0 to 2 carry the three coupler outputs of the reference interferometer and
lane 3 the laser power monitor.

Elastic buffers
~~~~~~~~~~~~~~~

Each buffer holds 32 words of 15 bits (sample and marker) in flip-flops. Its write pointer counts
in the lane clock domain and its read pointer in the core domain. Both are 6-bit Gray codes and
cross through two-flop synchronizers, so the reader sees the writer's pointer two or three cycles
late, and the reverse. The storage words are read on core_clk only at entries that the
synchronized write pointer shows as written.

The write side writes a valid word when the buffer is not full and the core has not asked it to
hold. The core asks every lane to hold while the core is in reset and while deskew flushes. The
request is a level that crosses to each lane clock through a synchronizer.

A pointer never moves by more than one Gray step while the other side is out of reset. A reset of
one side alone therefore leaves both pointers where they are, and the buffer is emptied by the read
side. The read side keeps advancing its pointer towards the synchronized write pointer, one step a
cycle, while the core is in reset, while the lane is in reset and while deskew flushes. Each side
clears its own pointer only while it is in reset and it sees the other side in reset too. Each side
also sees the other side's reset state through a synchronizer.

The buffer reports to deskew its head word, whether it is empty, whether it is full (32 words in
view of the read side, which means that the writer may have dropped a word) and whether the lane is
in reset.

Deskew
~~~~~~

Deskew runs in core_clk and has four states.

.. list-table:: Deskew states
   :header-rows: 1

   * - State
     - Behaviour
     - Leaves for
   * - Flush
     - Every lane is asked to hold. Every non-empty buffer is popped every cycle.
     - Search, once all four buffers have read empty for 8 consecutive cycles and no lane is in
       reset. The hold request is then dropped.
   * - Search
     - A buffer whose head is not a marker is popped, so non-marker words are dropped. When the head
       of some buffer shows a marker, the window opens.
     - Window
   * - Window
     - Lasts W = 10 cycles, counted from the cycle in which the first marker showed. Buffers whose
       head is a marker are held. Others keep dropping non-marker words.
     - Aligned, if at the end of the window all four heads are markers. Otherwise Flush, with
       alignment lost.
   * - Aligned
     - In each cycle in which no buffer is empty, all four are popped together and form one aligned
       word. The first aligned word is the marker word.
     - Flush, with alignment lost, when a popped set has markers on some lanes and not on others,
       when a buffer is full, or when a lane is in reset.

In every state, a lane in reset or a full buffer sends deskew to Flush, and alignment is lost if it
was held. Alignment lost sets the sticky flag ALIGN_LOST and aborts the collection that is running.
After a core reset deskew starts in Flush.

W = 10 covers 6 lane cycles of skew between lanes, 1 cycle of synchronizer uncertainty and 3 cycles
of phase wander. Because aligned words leave a fixed 10 cycles after the first marker showed at a
head, the latency from the marker's arrival at the pin of the first lane to carry it, to the aligned
word, varies only by the synchronizer's one cycle. The earliest lane then holds about 13 words, well
inside 32.

The status pin ``status[3]`` (MARKER) pulses for one cycle when an aligned marker word leaves
deskew. The testbench measures the deskew latency from the first lane's marker at its pin to
this pulse.

Demodulator and CORDIC
----------------------

The demodulator takes one aligned word (samples s0 to s3) a cycle. With the offsets, gains and
couplings copied at the marker:

.. code-block:: text

   d_k = s_k - o_k                                   k = 0..3, 15 bits
   p   = sat16((g3 * d3) >>> 14)                     laser power
   e_k = (r_k * p) >>> 15                            k = 0..2, 17 bits
   v_k = sat16((g_k * (d_k - e_k)) >>> 14)           k = 0..2
   I   = 2*v0 - v1 - v2                              18 bits
   Q   = (28378 * (v1 - v2)) >>> 14                  18 bits, 28378 = round(sqrt(3) * 2^14)

The CORDIC gives φ = atan2(Q, I) in vectoring mode with 16 iterations. x and y are 21-bit signed and
the angle z is 20 bits, one LSB being 2π/2^20, taken modulo 2^20.

.. code-block:: text

   if I < 0:  x = -I, y = -Q, z = 2^19
   else:      x =  I, y =  Q, z = 0
   for i in 0..15:
       if y < 0:  x, y, z = x - (y >>> i), y + (x >>> i), z - A[i]
       else:      x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]
   φ = ((z + 8) mod 2^20) >> 4

A[i] = round(atan(2^-i) · 2^20 / 2π), which is 131072, 77376, 40884, 20753, 10417, 5213, 2607,
1304, 652, 326, 163, 81, 41, 20, 10 and 5. The marker bit travels with the sample through both
units.

Unwrap and error points
-----------------------

Collections
~~~~~~~~~~~

Every accepted trigger starts a sweep, numbered k from 0 after each start of the engine. At the
first drive word of sweep k the unwrap arms collection k, empties the record of error bank k mod 2
(points stored 0, not aborted) and opens a marker deadline of 192 cycles. The first aligned marker
that reaches the unwrap while collection k is armed starts it, and the unwrap copies L, d0 and d1.
If no marker comes by the deadline, sweep k is aborted with zero points stored.

A collection takes the L aligned samples n = 0 to L−1 from the marker word on. It ends after sample
L−1, or earlier when it is aborted. It is aborted when alignment is lost, when the engine stops, and
when a marker arrives while it runs and the next sweep is already armed. In the last case the new
marker starts the next collection. A marker that arrives while a collection runs and no sweep is
armed is treated as an ordinary sample. Markers outside any collection are ignored. An aborted
collection keeps the points that it stored and sets the sticky flag SWEEP_ABORTED. A stop also
aborts a collection that is armed and still waits for its marker. It sets SWEEP_ABORTED, and its
bank's record shows it ended and aborted with no points stored.

Unwrap
~~~~~~

For sample n, with φ[n] from the CORDIC:

.. code-block:: text

   D[0] = d0,  D[n] = D[n-1] + d1               32-bit accumulator, wraps
   δ[n] = D[n] >>> 16                           integer part
   x[0] = 0,   x[n] = wrap16(φ[n] - φ[n-1] - δ[n])
   u[0] = 0,   u[n] = u[n-1] + x[n]              32-bit, wraps

Subtracting the ideal increment before wrapping lets the beat frequency exceed half the sample rate.
u is the only recurrence that closes in one cycle. x is computed in earlier stages, so the
accumulator flop, the adder and its hold mux stand alone in that cycle.

Points
~~~~~~

Sample n belongs to point p(n) = floor(n · 1024 / L), so each point holds one to four samples. The
unwrap sums u over the samples of a point (34 bits) and scales the sum by a reciprocal for the
sample count c:

.. code-block:: text

   e[p] = sat16((sum_p * R[c]) >>> 16)          R[1..4] = 65536, 32768, 21845, 16384

Point 2w goes into bits 15:0 and point 2w+1 into bits 31:16 of word w of the error bank, and the
word is written when point 2w+1 is complete. The record of each bank holds the number of points
stored (always even, 0 to 1,024), whether the collection has ended and whether it was aborted.
The POINTS register shows both records.

Learning update
---------------

Pass arithmetic
~~~~~~~~~~~~~~~

Pass k reads error bank k mod 2 and runs 1,024 steps. Step q handles correction point q and history
point p = (q + a) mod 1024. With T = FILTER_TAPS (odd, 3 to 9) and H = (T−1)/2, and with the taps,
α and γ copied when the pass issues step 0:

.. code-block:: text

   E(x) = e_k[x] for 0 <= x <= 1023, else 0
   f    = sat32(sum over i = 0..T-1 of w_i * E(p + i - H))
   h[p] = sat32(((α * h[p]) >>> 16) + f)             written back
   g    = h[p] of this step                 if q + a <= 1023
        = h[1023] as written at step 1023-a  otherwise
   c[q] = sat32(c[q] + ((γ * g) >>> 16))             written back

The last a steps fold history points 0 to a−1, which no correction uses.

Schedule
~~~~~~~~

Pass k becomes pending when collection k is armed. Passes issue in order, and pass k issues step 0
once pass k−1 has issued its last step. Step q issues once the error points that it needs are
stored, which is min(q + a + H + 1, 1024) points. If collection k has ended or was aborted with
fewer points, pass k ends before that step, and the steps before it complete as usual. The history
half of a step is written as the step goes through the pipeline.

The correction write of step q happens in drive cycle L − 1024 + q of sweep k+1, where drive cycle 0
is the cycle of the first drive word. The 1,024 correction writes therefore take 1,024 consecutive
cycles, and the last lands in the sweep's last drive cycle. If step q has not reached the write stage
by its cycle, pass k ends there, the sticky flag UPDATE_LATE is set, and the history of steps that
had already issued may have been written. This can only happen when lanes deliver fewer than one
valid word per cycle during a sweep.

The synthesizer reads point q of sweep k+1 by drive cycle (q − 3) · L / 1024, which is at least two
cycles before the correction write at every q and L. So each correction point is written after the
synthesizer has read it, and no cycle reads and writes the same word. Assertions in the RTL check
both. Sweep k+2 is the first to use the result of pass k, a learning latency of two sweeps, so sweep
k is driven with the profile after passes 0 to k−2.

Each correction point q is read on port 0 three cycles before its write, so a read and a write on
port 0 fall on different banks (even and odd points alternate). History reads and writes are in a
pipeline that issues a step only in a cycle whose parity matches its point's, with an odd distance
between read and write, so they never meet on one bank either. The update reads the error bank
through port 1, and port 0 is left to the unwrap's writes and to table access.

A step issues only while fewer than 32 issued steps are waiting for their correction write, over all
passes. Issue therefore runs up to 32 steps ahead of the writes, which lets the pipeline fill before
sweep k+1 starts when triggers come back to back. A stop, a core reset or a table write cancels every
pending pass. Steps already issued keep the history that they wrote, and their correction writes are
dropped, so a pass that is cancelled before its sweep has written the history of its first 32
steps. The status pin ``status[5]`` (UPDATE_WRITING) is high in the cycle after each correction
write.

Recommended settings
~~~~~~~~~~~~~~~~~~~~

The error points are phase, while the drive sets the beat's phase step, so a drive error shows in e
as its running sum and the filter must take the difference of neighbouring points. A smoothing
filter does not converge. Let G be the change of the measured phase step per DAC code (phase LSBs a
sample, signed), s = L/1024, and d1 the slope of the straight-line fit of the phase step under the
base drive. The recommended settings are:

.. code-block:: text

   G = (d1 / 2^16) / ((b[1023] - b[0]) / 2^16 / 1023 / s)
   w = -32767 at i = H-1, 32767 at i = H, 0 elsewhere
   γ = clamp(round(-2^30 / (G * s * 32767)), -32767, 32767)
   k = -G * s * 32767 * γ / 2^32
   α = clamp(round(65536 * (1 - 2 * sqrt(k))), 0, 65535)
   a = delay from a drive word to the lane sample that the marker aligns with it, in points

k is the share of a step error that one pass removes, and α puts both poles of the two-sweep loop at
1 − √k. Because γ is held to 16 bits, k cannot exceed a quarter of the magnitude of G·s. On the
workload case's plant (G = −0.2404, s = 1) the rule gives taps (−32767, 32767, 0), γ 32767, α
0x827D and a 0, and the reference model's RMS phase error stays below a tenth of the first sweep's
from sweep 15 on (run record "Learning loop convergence").

Synthesizer
-----------

Sweep start
~~~~~~~~~~~

A trigger is a rising edge of sweep_trig, sampled on core_clk. It is accepted when the engine runs,
the start window is loaded, and at least L cycles have passed since the last accepted trigger. That
L is the length of the last accepted sweep, even when LENGTH has been written since, while the
engine was stopped. Otherwise the trigger is refused and sets TRIG_REFUSED. The path from the
trigger to the first drive word is 8 cycles, one less than the budget of 9.

.. list-table:: Trigger to first drive word
   :header-rows: 1

   * - Edge
     - Stage
   * - 1
     - sweep_trig captured in the input register
   * - 2
     - edge detected, trigger accepted, L and increment copied
   * - 3
     - drive cycle 0 position
   * - 4
     - four sample positions, point index P and fraction f
   * - 5
     - D[P] and D[P+1] selected from the window, difference formed
   * - 6
     - multiply, first stage
   * - 7
     - multiply, second stage
   * - 8
     - sum into the output register, dac_valid high

Interpolation
~~~~~~~~~~~~~

The point position advances by 1024/L points a cycle, with 22 fractional bits. The increment
inc = floor(2^32 / L) is computed by a serial divider when L is written, and a start is refused
until it is done. For drive cycle n = 0 to L−1 and sample j = 0 to 3:

.. code-block:: text

   pos     = n * inc + j * (inc >> 2)          32 bits
   P       = pos[31:22],  f = pos[21:10]
   D[p]    = sat16((b[p] + c[p]) >>> 16),  D[1024] = D[1023]
   sample  = D[P] + ((f * (D[P+1] - D[P])) >>> 12)

Sample j goes to dac_data[16j+15:16j], sample 0 first in time. Between sweeps dac_valid is low and
every sample of dac_data is D[0] of the loaded start window (zero before the first load after a core
reset).

Window and reads
~~~~~~~~~~~~~~~~

The four samples of a cycle lie within 3/4 of a point, so they need at most three neighbouring
points, P to P+2. The synthesizer keeps those drive values in a window and reads the next pair of
points from port 1 of all four base and correction banks (word w holds points 2w and 2w+1) before
they are needed. D[1024] is taken from the window and never read.

The start window holds D[0] to D[5] for the next sweep. It is loaded at start, and again in every
sweep at drive cycle L − 1016, after the update has written points 0 to 5. A trigger is refused
until the load after a start has finished.

Registers and table access
--------------------------

The register port holds one request at a time and hands it to the core by a toggle handshake. The
registers, their reset values and the table access rules are in the interface document.
Table access uses port 0 of the SRAM that TABLE_SELECT names, and is accepted only while the engine
is stopped.

Memories
--------

All eight SRAMs are sky130_sram_2kbyte_1rw1r_32x512_8 (683.1 x 416.54 um, port 0 read and write,
port 1 read only). The macro gives read data after the falling edge, so ``sle_sram`` captures it in
flip-flops at the next rising edge, placed at the macro's pins with no logic between. The capture
flops load only in the cycle after a read and hold otherwise. In test_mode both chip selects are
inactive. Figures that rest on the macro's typical-only Liberty are estimates.

.. list-table:: SRAMs
   :header-rows: 1

   * - Instance
     - Contents
     - Port 0
     - Port 1
   * - u_err0, u_err1
     - error points of even and odd sweeps, two a word
     - unwrap writes, table access
     - update reads
   * - u_hist_even, u_hist_odd
     - history, one point a word
     - update read and write, table access
     - unused
   * - u_corr_even, u_corr_odd
     - correction, one point a word
     - update read and write, table access
     - synthesizer reads
   * - u_base_even, u_base_odd
     - base drive, one point a word
     - table access
     - synthesizer reads

Point p of an even/odd pair of banks is at word p >> 1 of the bank p mod 2.

Clocks and resets
-----------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Source
     - Functional period
     - Shift period
     - Tree targets at ss
   * - core_clk
     - PLL, south edge beside the keep-out
     - 12.5 ns
     - 50 ns
     - insertion 3.5 ns, skew 0.7 ns, SRAM clock pins included
   * - lane0_clk to lane3_clk
     - PHY clock recovery, west edge
     - 12.5 ns
     - 50 ns
     - insertion 3.0 ns, skew 0.5 ns each
   * - cfg_clk
     - system controller, north edge
     - 20 ns
     - 50 ns
     - none stated

All six clocks are asynchronous to each other. The lane clocks run at core_clk's mean frequency
with wandering phase.

Insertion delay and skew are taken at the clock pins of registers and SRAMs, on extracted
parasitics with the SDC's derates. A clock gate's CLK pin is a through pin of the tree, as in any
CTS flow: its arrival is reported but it is not a skew sink, and its enable is held by the
sign-off's gating setup and hold checks. The gates are cloned at the leaves, one clone for each
small group of registers, so each clone's CLK pin arrives one gate delay (about 0.45 ns at ss)
ahead of its registers.

.. list-table:: Crossings
   :header-rows: 1

   * - Crossing
     - Scheme
     - Constraint
   * - Write pointer, 6-bit Gray, laneN_clk to core_clk
     - two-flop synchronizer
     - max delay 10 ns, hold cut, bit spread within 1.0 ns
   * - Read pointer, 6-bit Gray, core_clk to laneN_clk
     - two-flop synchronizer
     - as above
   * - Buffer words, laneN_clk to core_clk
     - qualified by the synchronized write pointer
     - max delay 10 ns
   * - Reset states and the hold request, each way
     - two-flop synchronizer
     - max delay 10 ns
   * - Request toggle and held request, cfg_clk to core_clk
     - synchronizer, qualified
     - max delay 10 ns
   * - Ack toggle and held read data, core_clk to cfg_clk
     - synchronizer, qualified
     - max delay 10 ns
   * - Lane reset pins, and core and cfg reset pins to the output registers
     - asynchronous assertion, synchronous release
     - max delay 10 ns
   * - Core and cfg reset pins to the rest of their domains
     - two-flop synchronizer, sampled in both directions
     - max delay 10 ns
   * - Core reset pin to the register port's take
     - one flip-flop on cfg_clk
     - max delay 10 ns

Resets
~~~~~~

Every domain has its own active-low reset pin and its own ``sle_reset_sync``, which releases two
edges after the pin. A lane's synchronizer asserts at once. The core and the register port run from
a second, sampled synchronizer, whose reset asserts at the second or third edge of their clock
after the pin falls. Every register of those two domains therefore changes only just after a clock
edge, so an SRAM access that the core has issued completes with its address and select stable, no
other SRAM word changes, and the load enables of the port's transfer registers never change in
mid-cycle. The synchronizers that assert at once reset only the output registers (status,
dac_data, dac_valid, cfg_ack and cfg_rdata), so those pins read 0 from the moment the pin falls.
Each reset must be held low for at least 16 cycles of its own
clock with the clock running. That covers the reset synchronizer, the other side's reset-state
synchronizers and one hold-and-drain of a buffer.

.. list-table:: Each reset alone
   :header-rows: 1

   * - Reset
     - What it does
   * - laneN_rst_n
     - The lane's input register and write side are reset, and the write pointer holds. The lane
       writes nothing. Deskew sees the lane in reset within three core cycles, loses alignment if
       it had it, flushes all four buffers and stays in Flush until the lane is out of reset.
   * - core_rst_n
     - All core logic returns to its reset values, the engine stops, and pending passes and
       collections are cancelled. SRAM contents are kept. Every lane holds, so no lane word is
       accepted, and the read sides drain the buffers. dac_valid, dac_data and status are 0. The
       register port holds a new request unacknowledged until the core is out of reset, and
       completes a request already handed to the core as aborted (below).
   * - cfg_rst_n
     - The register port is reset and cfg_ack and cfg_rdata are 0. Requests raised from the third
       cfg_clk edge of the reset on are ignored (from the fourth when the port's reset synchronizer
       resolves late). A request taken before then, or already handed to the core, still takes
       effect, but its acknowledge is dropped.

Register port across resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The request toggle (cfg side) and the ack toggle (core side) are cleared only while both sides are
in reset. When either side leaves reset, it loads its last-seen copy of the other side's toggle from
the synchronizer, so a reset never replays or invents a transfer. When the cfg side sees the core in
reset while a request that it handed over is outstanding, it completes that request at once with
cfg_ack and cfg_rdata = 0, and ignores the ack toggle until the core is out of reset. A write
completed this way may or may not have taken effect, which matters only for tables since the core
reset clears every register.

A cleared toggle must not reach a core that has already left reset, or the core would run it as a
new request. So the cfg side clears its toggle only after 5 edges of its own reset, and the core
clears its ack toggle only after 8 edges of its own. The cfg side also sends a resetting flag, which
rises 3 edges into a cfg reset and falls 2 edges before the port may take a new request, and the
core ignores the request toggle while the flag is set. A request taken before a cfg reset reaches the
core ahead of the flag and is still carried out. After a cfg reset the port takes a request 3
cycles after its own reset synchronizer releases, and a request held from the first cycle is served
then.

Modes and scan
--------------

In ``func``, scan_en = 0 and test_mode = 0. In ``shift``, scan_en = 1 and test_mode = 1 and every
clock port carries a 50 ns shift clock. test_mode opens every clock gate, makes each reset
synchronizer follow its pin, and holds both chip selects of every SRAM inactive.

There are 13 scan chains, 0 to 7 on core_clk, 8 to 11 on lane0_clk to lane3_clk and 12 on cfg_clk.
No chain mixes clocks, so no lockup latch is needed, and no chain ends on a synchronizer's first
stage. Chain i runs from scan_in[i] to scan_out[i]. Each core chain starts and ends at the
flip-flops nearest its scan pins, so that its two port registers sit in the front end beside the
pins and near the mean arrival of the core_clk port registers.

Clock gates follow busy signals:

.. list-table:: Clock gates
   :header-rows: 1

   * - Gate
     - Clocks
     - Enabled while
   * - u_gate_front
     - demodulator, CORDIC and unwrap
     - a collection is armed or running, or the pipeline holds a sample
   * - u_gate_update
     - learning update
     - a pass is pending or in flight, and in the first cycle after a stop
   * - u_gate_synth
     - synthesizer
     - sweeping, loading the window or dividing
   * - u_gate_regs
     - configuration registers
     - a register write

Every gate is also open while the core is in reset, so that the gated registers take their reset
values even when the clock gate's enable register is itself in reset.

Floorplan
---------

The outline is a rectangle near 3:2. Utilization means standard cells after scan insertion plus the
SRAMs, over the core area less the part of the PLL keep-out inside the core, and it starts at 45%.
The SRAMs take 8 x 284,538 um² = 2.276 mm².

.. list-table:: Regions and macros
   :header-rows: 1

   * - Region or macro
     - x (um)
     - y (um)
     - Notes
   * - Front end (buffers, deskew, demodulator, CORDIC, unwrap)
     - 10 to 810, core logic 250 to 810
     - core logic 430 to 1,460
     - lanes enter on the west edge at y 450 to 950
   * - Row R3: u_hist_even, u_hist_odd
     - 840, 1,583
     - 10 to 427
     - MX, port 0 faces channel B
   * - Channel B: learning update
     - 810 to 3,030
     - 427 to 746
     -
   * - Row R2: u_err0, u_corr_even, u_corr_odd
     - 840, 1,583, 2,306
     - 746 to 1,163
     - u_err0 MX, correction R0
   * - Channel A: synthesizer, error bank ports, DAC pins east
     - 810 to 3,030
     - 1,163 to 1,463
     -
   * - Row R1: u_err1, u_base_even, u_base_odd
     - 840, 1,583, 2,306
     - 1,463 to 1,880
     - u_err1 R0, base MX
   * - North band: register port, registers, trigger, status
     - 1,400 to 3,030
     - 1,880 to 2,020
     - pins on the north edge
   * - PLL keep-out
     - 2,690 to 3,040
     - 0 to 350
     - no cells, wires or straps

These coordinates are the plan for the first floorplan. The outline is fixed since the RTL freeze:
the die is 3,149.16 x 2,102.56 um and the core runs from (10.12, 10.88) to (3,139.04, 2,091.68)
um. The SRAM rows sit where the table gives, and the front end (the lane buffers, deskew,
demodulator and CORDIC) is fenced on the core's south edge, from x 30 to 888 um and up to y 860 um,
with the lanes entering on the west edge at y 250 to 700. The fence is as tall as a reach of 3.6 mm
from the core clock pin allows, and ends 60 um west of the first SRAM column, so that the nets into
channel B and up the column's west side have room. The unwrap unit is not fenced. The fence then
holds 55.8% of its area in cells, against 61.3% with the unwrap inside and the gap at 30 um, where
global routing overflowed in the gap on every placement (run gap-1). Unfenced, the unwrap unit is
placed north of the fence at the west edge (rc-2, and release 1.0 in run rc-3, with 390 of its cells
beyond the reach). A fence of its own within the reach (run reach-1) kept it there but packed the
update beside the c1 to c2 gap and overflowed global routing, so release 1.0 leaves it unfenced.

The core clock enters beside the keep-out and its tree must reach every sink within 3.5 ns at ss,
with at most 0.7 ns of skew. Clkbuf_16 port buffers in parallel take the port's net, and each
drives up to four trunks. A trunk is a chain of clkinv_16 stages about 1 mm apart, shared by up to
four distribution points within 600 um of each other. Trunks to channel A, row R1 and the north
band run up the gap between SRAM columns c2 and c3. The trunks and every other tree net down to the
mids are routed on met3 and met4 ahead of the signal nets and are then fixed, so that global
routing cannot detour them.

Below the trunk a gated register sees three levels. A distribution point (clkinv_16 or clkinv_8)
drives up to eight mids within 500 um, a mid (clkinv_8) drives up to eight gate clones within
150 um, and a clone of the clock gate clocks up to six of its registers within 50 um. Every clone
has the gate's enable and test-mode inputs, so one gating level remains. Ungated registers and SRAM
clock pins see two levels, a point that drives up to 16 leaves and a leaf (clkinv_8) for up to 12
sinks within 50 um. Points group only sinks of one channel or of the front end, so that no group
spans an SRAM row, and every sink sees an even count of inversions.

The tree stage plans each sink's arrival from pin and port (0.70 ns), the trunk by length (0.266 ns
per mm on met4, 0.249 on met3) and its local levels (1.45 ns gated, 1.0 ns ungated), and prints the
planned and the built arrival of each point. Only the latest point sets insertion, so the others are
brought up to it. Early points first step down a drive size, and then points, mids and ungated
leaves that still lag take clock buffer stages at their inputs. The planning figures are those of a
lone routed trunk (run trial-trunk-1). Among the routed signal nets a clock wire loads 0.191 fF/um
on met3 and 0.162 on met4 at ss, against the 0.117 and 0.128 that the tree stage takes, so sinks
arrive up to 0.38 ns later than the stage plans them (run dr-1).

Each elastic buffer keeps its write side, synchronizers and read side together so that
its Gray buses are short.

Test plan
---------

The self-checking testbench (``tb_marlin_sle``) drives every port from this specification and
the interface document, and checks the ports only. Each run is one ``+test=`` entry of the bench's
run list, and sign-off runs them all on the RTL and on the mutants. Cases with ``+case=`` replay the
reference model's vectors bit for bit: lane words in, drive words out and the final tables. The
other runs compute what they check from these rules.

The table maps each test that the requirements ask for to the bench task that covers it.

.. list-table:: Required tests
   :header-rows: 1

   * - Requirement
     - Run and task
     - What is checked
   * - Each lane reset alone, in mid-traffic
     - ``resets``: lane_resets_alone; ``deskew``: lane_resets_in_turn, release_across_skew_window
     - the collection is aborted (SWEEP_ABORTED, ALIGN_LOST, POINTS), ALIGNED falls within 6
       cycles, the next marker aligns, 96 short resets at random write pointers
   * - Core reset alone, in mid-traffic
     - ``resets``: core_reset_alone, core_reset_first_cycles; ``sched case=short restart=reset``
     - status, dac_valid and dac_data are 0 in reset, every register is back at its reset value,
       tables are kept, a write raised during the reset is held and then done, the restarted case
       matches the model
   * - cfg reset alone, in mid-traffic
     - ``resets``: cfg_reset_alone, cfg_reset_across_access
     - cfg_ack and cfg_rdata are 0 in reset, the engine runs on, a write handed to the core is done
       once and never replayed
   * - An access in the first cycle after a lane reset ends
     - ``deskew``: lane_reset_first_words
     - a marker sent 6 to 24 lane cycles after the release is dropped until the first one that
       aligns, which must lie between 11 and 20 cycles and be the same for every lane, and every
       later one aligns
   * - An access in the first cycle after the core reset ends
     - ``resets``: core_reset_first_cycles, core_reset_across_access
     - a trigger sampled at the second edge after the release leaves no flag, one sampled at the third
       sets TRIG_REFUSED; a marker 20 cycles after the release aligns; a read raised with the release
       at each of 17 core cycles is answered with the table word once
   * - An access in the first cycle after the cfg reset ends
     - ``resets``: cfg_reset_alone, cfg_reset_across_access
     - a read raised in the release cycle, one held through the reset, and writes raised 3 cycles
       before to 3 cycles after the release are each done once
   * - Each reset at its minimum length, alone
     - ``resets``: core_reset_across_access, cfg_reset_across_access, core_reset_first_cycles;
       ``deskew``: lane_reset_first_words, deskew_after_resets
     - 16 cycles of the reset's own clock, with the outcomes above
   * - All resets together at their minimum length
     - ``resets``: all_resets_together; ``deskew``: deskew_after_resets
     - all six for 16 cycles of each clock from the middle of a sweep and an access, then an ID read in
       the first cycle, reset values, a full restart; core and lanes alone and together over 20 resets
       with new phases and skews, deskew latency spread within one cycle
   * - Resets from a random start state
     - every run starts from the simulator's start state; every reset is asserted at a random phase
       of traffic
     - sign-off runs the bench from zeros and the mutants from all ones; ``make random-start`` runs
       ``resets`` and ``workload case=workload`` from random values (``+verilator+rand+reset+2``,
       seed 1), and both fail on the frozen RTL (listed below)
   * - Resets in each cycle of a transfer between clocks
     - ``resets``: core_reset_across_access (each of 33 core cycles of an access), cfg_reset_across_access
       (each of 16 cfg cycles of a write), overlapping_resets (each order of core and cfg);
       ``deskew``: release_across_skew_window (each cycle from 3 before to 9 after a marker),
       lane_reset_first_words (each lane cycle from 6 to 24 after the release)
     - the request and acknowledge toggles, the held request, the Gray pointers, the hold request and
       the reset states, with the outcomes in the interface document's table of requests that meet a
       reset
   * - Sustained workload, throughput and activity for power
     - ``workload case=workload``
     - 8 sweeps of 1,024 cycles back to back against the model; FIGURE drive_samples_per_kcycle and the
       window sweeps_start_ns to sweeps_end_ns that sign-off uses for power

Other tests of the bench follow the plan review's findings, named in the bench's header: the update
schedule at L = 1,024, 1,500 and 4,096 with back-to-back triggers (``sched``), deskew over 20 resets
(``deskew``), the register map and refused requests (``regport``), and a pass that ends late while
steps are in flight, after which the next pass's corrections must follow from its own error points
(``resets``: late_pass_then_full_pass).

Open items of the test plan:

- The run from random start values (``make random-start``) covers ``resets`` and the workload
  case at seed 1, outside the run list. Every run stops 6 ns in, before reset has acted, on the
  write-after-read assertion of the top level. With the assertion waiting for the first core edge
  in reset, all nine runs of the run list passed from random values at seeds 1 and 4, run once by
  hand. That change is not in the release (run record "RTL freeze"), so the run is a listed miss.
- Lane and core resets that overlap are run with random offsets (deskew_after_resets,
  all_resets_together), not stepped through each cycle of the pointer-clear handshake.
