Marlin-SLE interface
====================

``marlin_sle`` has six clock domains at its ports: four lanes that deliver ADC words, the core that
drives the tuning DAC and reports status, and the register port on cfg_clk that loads settings and
tables. This document gives what is seen at those ports and registers. The data path behind them,
its number formats and its schedules are in the Marlin-SLE specification.

Each rule below is marked with its basis. "RTL" means that we established it by reading the RTL
and that no bench test checks it. A test name means that the run of that name in the top-level
testbench checks it. The runs are listed at the end. The RTL also carries assertions (a correction
write after the synthesizer's read, and no SRAM port 1 read of a word that port 0 writes in the same
cycle), but the sign-off bench compiles without assertions, so they are not counted as checks here.

Ports
-----

Inputs are driven by sky130_fd_sc_hd__buf_4 and outputs carry 20 fF. A port in the domain of a
clock is sampled or driven on that clock's rising edge. "In reset" means while the reset of the
port's own domain is asserted or its synchronizer has not yet released it.

.. list-table:: Ports
   :header-rows: 1
   :widths: 16 5 5 14 18 42

   * - Port
     - Dir
     - Width
     - Domain
     - Value in reset
     - Meaning
   * - lane0_clk to lane3_clk
     - in
     - 1
     - own clock
     - running
     - Recovered lane clocks, 80 MHz, from the PHYs.
   * - lane0_rst_n to lane3_rst_n
     - in
     - 1
     - asserted at any time, released on laneN_clk
     - low
     - Lane resets, active low.
   * - lane0_data to lane3_data
     - in
     - 16
     - laneN_clk
     - ignored
     - Lane word: bits 13:0 sample (signed), bit 14 marker, bit 15 valid. Lanes 0 to 2 carry the
       coupler outputs, lane 3 the power monitor.
   * - core_clk
     - in
     - 1
     - own clock
     - running
     - Core clock, 80 MHz, from the PLL.
   * - core_rst_n
     - in
     - 1
     - asserted at any time, released on core_clk
     - low
     - Core reset, active low.
   * - sweep_trig
     - in
     - 1
     - core_clk
     - ignored
     - A rising edge (a sample at 1 after a sample at 0) requests a sweep.
   * - dac_data
     - out
     - 64
     - core_clk
     - 0
     - Four drive samples a cycle, sample j in bits 16j+15 to 16j, sample 0 first in time. Between
       sweeps all four carry D[0] of the start window.
   * - dac_valid
     - out
     - 1
     - core_clk
     - 0
     - High in each of the L drive cycles of a sweep.
   * - status
     - out
     - 8
     - core_clk
     - 0
     - Engine status, below.
   * - cfg_clk
     - in
     - 1
     - own clock
     - running
     - Register port clock, 50 MHz.
   * - cfg_rst_n
     - in
     - 1
     - asserted at any time, released on cfg_clk
     - low
     - Register port reset, active low. It does not reset the registers, which are in the core.
   * - cfg_req
     - in
     - 1
     - cfg_clk
     - ignored
     - Request, held until cfg_ack.
   * - cfg_we
     - in
     - 1
     - cfg_clk
     - ignored
     - 1 for a write, 0 for a read.
   * - cfg_addr
     - in
     - 12
     - cfg_clk
     - ignored
     - Word address.
   * - cfg_wdata
     - in
     - 32
     - cfg_clk
     - ignored
     - Write data.
   * - cfg_ack
     - out
     - 1
     - cfg_clk
     - 0
     - One-cycle acknowledge.
   * - cfg_rdata
     - out
     - 32
     - cfg_clk
     - 0
     - Read data in the cycle of cfg_ack after a read, 0 in every other cycle.
   * - scan_en
     - in
     - 1
     - static
     - 0 in functional use
     - Scan shift enable.
   * - test_mode
     - in
     - 1
     - static
     - 0 in functional use
     - Opens every clock gate, makes each reset synchronizer follow its pin and deselects both
       ports of every SRAM.
   * - scan_in
     - in
     - 13
     - chain i on its chain's clock
     - 0 in functional use
     - Scan input of chain i. Chains 0 to 7 run on core_clk, 8 to 11 on lane0_clk to lane3_clk,
       12 on cfg_clk.
   * - scan_out
     - out
     - 13
     - chain i on its chain's clock
     - not defined
     - Scan output of chain i. It follows the last flip-flop of the chain, and some of those have
       no reset.

That is 257 signal pins. Every output is driven straight from a flip-flop, which for scan_out is
the last flip-flop of its chain.

Lane words
~~~~~~~~~~

Each lane word is registered at the pin on its lane clock. A word with bit 15 set is written into
the lane's elastic buffer, and a word without it is dropped (test=deskew). The ADC stamps the marker
on the first sample of each sweep on all four lanes. The unwrap waits 192 core cycles from a sweep's
first drive word for the aligned marker to reach it, and aborts the sweep when none comes (RTL).
The marker reaches the unwrap 42 or 43 core cycles after it reaches the pin of the first lane to
carry it. That is 14 or 15 cycles to the aligned word leaving deskew (the pin register, the buffer
write, the pointer synchronizer and the 10-cycle window) and 28 through the demodulator and the
CORDIC. Phase wander of the lane clocks since alignment can add up to 3 cycles. A marker must
therefore reach the lane pins within 147 core cycles of the sweep's first drive word, and this
bounds the plant delay, and with it a useful ADVANCE, to about 147 · 1024 / L points. The bench
places markers up to 128 cycles after the first drive word (test=sched, test=workload). During a
sweep the lanes must deliver one valid word a cycle on average, or the learning update falls behind
its schedule and sets UPDATE_LATE (test=resets).

Sweeps at the DAC port
~~~~~~~~~~~~~~~~~~~~~~

A trigger sampled on core_clk edge 1 gives the first drive word, with dac_valid high, after edge 8
(the stage count is in the specification, section Synthesizer). dac_valid then stays high for L
cycles. Between sweeps dac_valid is low and every sample of dac_data is D[0] of the loaded start
window, which is 0 after a core reset until the first window load. The bench measures 8 cycles from
trigger to first drive word and 4,000 drive samples per 1,000 active cycles (test=workload, every
test=sched run).

Status pins
~~~~~~~~~~~

Every status bit is registered on core_clk and is 0 while the core is in reset. A pin therefore
shows its event one cycle after the event.

.. list-table:: status[7:0]
   :header-rows: 1
   :widths: 6 18 76

   * - Bit
     - Name
     - High when
   * - 0
     - RUNNING
     - the engine is started
   * - 1
     - READY
     - running, start window loaded and at least L cycles since the last accepted trigger, so a
       trigger would be accepted
   * - 2
     - ALIGNED
     - deskew holds the four lanes aligned
   * - 3
     - MARKER
     - one cycle, when an aligned marker word leaves deskew
   * - 4
     - COLLECTING
     - a collection runs, or its last error word is still in the unwrap pipeline
   * - 5
     - UPDATE_WRITING
     - in the cycle after each correction write, so for 1,024 cycles that end one cycle after the
       sweep's last drive word
   * - 6
     - ERROR
     - any bit of FLAGS is set
   * - 7
     - PASS_DONE
     - one cycle, when a pass ends. For a pass that makes all 1,024 correction writes it is high
       with UPDATE_WRITING for the last one. For a pass that ends early (PASS_ENDED_EARLY) or late
       (UPDATE_LATE) it is high in the cycle in which UPDATE_WRITING would show the write of the
       first step that the pass does not make, one cycle after its last write. A pass that ends
       early before it issues a step pulses 2 cycles after the update finds the end, or, when the
       next sweep has already scheduled the pass, in the cycle in which UPDATE_WRITING would show
       the write of step 0

Register port
-------------

Handshake
~~~~~~~~~

The controller raises cfg_req together with cfg_we, cfg_addr and cfg_wdata and holds all four until
it sees cfg_ack high. cfg_ack is high for exactly one cycle, and for a read cfg_rdata carries the
data in that cycle. cfg_rdata is 0 for a write. The controller then drops cfg_req for at least one
cycle before it raises the next request. The port takes a request at a cfg_clk edge at which
cfg_req is high, the previous request has been acknowledged, cfg_req has been seen low since the
last request was taken, and the port sees the core out of reset (RTL, and every bench run uses this
protocol).

The request crosses to core_clk and the acknowledge back through two-flop synchronizers. At 50 MHz
and 80 MHz, cfg_ack rises 4 or 5 cfg_clk edges after the edge that took a register access, 5 or 6
for a table write and 6 or 7 for a table read, and one edge more for each synchronizer that resolves
late (RTL). A TABLE_DATA access that is refused because the engine runs is acknowledged as a
register access is, 4 or 5 edges after the taking edge. The port has no time-out, so an access waits
for as long as core_clk is stopped.

Register map
~~~~~~~~~~~~

Addresses are word addresses on cfg_addr, decoded in full. Unlisted addresses read 0 and ignore
writes, and so do the bits that a register does not list. Every register is reset by the core reset
and by nothing else. Writes are accepted at any time except where the table says otherwise. The run
test=regport checks every reset value, read-back and mask, and a set of unlisted addresses.

.. list-table:: Registers
   :header-rows: 1
   :widths: 10 14 7 11 26 32

   * - Address
     - Name
     - Access
     - Reset
     - Fields
     - Side effects
   * - 0x000
     - ID
     - R
     - 0x534C4531
     - 31:0 block identifier
     - none
   * - 0x001
     - CONTROL
     - RW
     - 0
     - 0 RUN
     - Writing 1 while stopped starts the engine: SWEEP_COUNT clears, sweep numbering restarts and
       the start window loads. It is refused while the divider runs. Writing 0 while running stops
       the engine. Writing 1 while running or 0 while stopped does nothing. Reads the running state.
   * - 0x002
     - STATUS
     - R
     - 0
     - below
     - none
   * - 0x003
     - FLAGS
     - RW1C
     - 0
     - below
     - Writing 1 to a bit clears it.
   * - 0x004
     - SWEEP_COUNT
     - R
     - 0
     - 15:0 accepted triggers since the last start, wrapping
     - none
   * - 0x005
     - POINTS
     - R
     - 0
     - below
     - none
   * - 0x010
     - LENGTH
     - RW
     - 0x400
     - 12:0 sweep length L
     - Accepted only while stopped (else ACCESS_REFUSED) and only from 1,024 to 4,096 (else
       BAD_LENGTH). A refused value is not stored. An accepted one starts the divider, which runs
       for 24 core cycles (STATUS bit 5).
   * - 0x011
     - ADVANCE
     - RW
     - 0
     - 6:0 advance a, in points
     - Accepted only while stopped (else ACCESS_REFUSED, value kept).
   * - 0x012
     - ALPHA
     - RW
     - 0
     - 15:0 α
     - Copied by the update when a pass issues its first step.
   * - 0x013
     - GAMMA
     - RW
     - 0
     - 15:0 γ
     - As ALPHA.
   * - 0x014
     - D0
     - RW
     - 0
     - 31:0 ideal phase increment at sample 0
     - Copied by the unwrap at the marker that starts a collection.
   * - 0x015
     - D1
     - RW
     - 0
     - 31:0 increment step per sample
     - As D0.
   * - 0x020 to 0x023
     - OFFSET0 to OFFSET3
     - RW
     - 0
     - 13:0 offset o_k (signed, read back without sign extension)
     - Copied by the demodulator at each marker it takes.
   * - 0x024 to 0x027
     - GAIN0 to GAIN3
     - RW
     - 0x4000
     - 15:0 gain g_k
     - As OFFSET.
   * - 0x028 to 0x02A
     - COUPLE0 to COUPLE2
     - RW
     - 0
     - 15:0 power coupling r_k
     - As OFFSET.
   * - 0x030
     - TABLE_SELECT
     - RW
     - 0
     - 2:0 table: 0 err0, 1 err1, 2 hist_even, 3 hist_odd, 4 corr_even, 5 corr_odd, 6 base_even,
       7 base_odd
     - none
   * - 0x031
     - TABLE_INDEX
     - RW
     - 0
     - 8:0 word index
     - Incremented after each TABLE_DATA access that is carried out, wrapping from 511 to 0.
   * - 0x032
     - TABLE_DATA
     - RW
     - none
     - 31:0 word TABLE_INDEX of the selected SRAM
     - A read or write of that word on the SRAM's port 0, accepted only while stopped.
   * - 0x040 to 0x042
     - TAP0 to TAP2
     - RW
     - 0
     - 15:0 filter tap w_i
     - As ALPHA. This build has FILTER_TAPS = 3, so 0x043 to 0x048 read 0 and ignore writes.

.. list-table:: STATUS fields (the value in the cycle that the core serves the read)
   :header-rows: 1
   :widths: 8 22 70

   * - Bit
     - Name
     - Meaning
   * - 0
     - running
     - the engine is started
   * - 1
     - ready
     - a trigger would be accepted (as the READY pin)
   * - 2
     - aligned
     - deskew holds the lanes aligned
   * - 3
     - collecting
     - a collection runs or its last error word is still in the unwrap pipeline
   * - 4
     - update busy
     - a pass is pending or in flight
   * - 5
     - divider busy
     - the increment for L is being computed
   * - 6
     - window loaded
     - the start window holds D[0] to D[5] of the next sweep
   * - 7
     - sweeping
     - a sweep is in the synthesizer's pipeline or on the DAC port

.. list-table:: FLAGS fields, sticky until cleared
   :header-rows: 1
   :widths: 8 22 70

   * - Bit
     - Name
     - Set when
   * - 0
     - TRIG_REFUSED
     - a trigger is refused
   * - 1
     - ACCESS_REFUSED
     - a start while the divider runs, or a LENGTH, ADVANCE or TABLE_DATA access while running
   * - 2
     - ALIGN_LOST
     - deskew loses alignment, or a window closes without a marker on every lane
   * - 3
     - OVERFLOW
     - a lane buffer is full while deskew is out of Flush
   * - 4
     - SWEEP_ABORTED
     - a collection is aborted, or a sweep's marker misses its deadline
   * - 5
     - UPDATE_LATE
     - a pass step has not reached its write stage by its write cycle
   * - 6
     - PASS_ENDED_EARLY
     - a pass ends before a step whose error points were never stored
   * - 7
     - BAD_LENGTH
     - a LENGTH write outside 1,024 to 4,096 while stopped

.. list-table:: POINTS fields
   :header-rows: 1
   :widths: 12 88

   * - Bits
     - Meaning
   * - 10:0
     - points stored in error bank 0 (even, 0 to 1,024)
   * - 14
     - collection of bank 0 ended
   * - 15
     - collection of bank 0 aborted
   * - 26:16, 30, 31
     - the same for error bank 1

A bank's record is emptied when a sweep that uses that bank arms its collection, at the sweep's
first drive word (test=resets).

Table access
~~~~~~~~~~~~

TABLE_DATA reaches port 0 of the SRAM that TABLE_SELECT names, at word TABLE_INDEX, and only while
the engine is stopped. While it runs, a read returns 0, a write is dropped, TABLE_INDEX stays and
ACCESS_REFUSED is set (test=regport). An error bank word holds two points, the even one in bits
15:0. Every other table holds one 32-bit point a word, with point p at word p >> 1 of the even or odd
table. Table contents survive a core reset (test=resets).

Requests that meet
------------------

The tables below give the outcome wherever two requests can meet on one register, SRAM port or
transfer. A case that the RTL rules out is listed with the reason.

Register port and resets
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Case
     - Outcome
     - Basis
   * - Request raised while cfg_rst_n is low, and dropped before the reset ends
     - ignored, with no acknowledge, unless it is present at one of the first two cfg_clk edges
       after the pin falls (three when the port's reset synchronizer resolves late). The port then
       takes it, and the core carries it out without acknowledge.
     - test=resets
   * - Request raised while the core is in reset
     - held without acknowledge and carried out once the port sees the core out of reset. The port
       samples core_rst_n once on cfg_clk and takes no request from the second cfg_clk edge after
       the pin falls.
     - test=resets
   * - Core reset after the request was taken
     - If the core answered before the reset, the access completes normally. Otherwise the port
       completes it as aborted, with cfg_ack 3 to 5 cfg_clk edges after core_rst_n falls (6 when a
       synchronizer resolves late) and cfg_rdata = 0, and a table write may or may not have reached
       the SRAM. A request taken at the first cfg_clk edge after the pin falls counts as taken
       before the reset. Every register returns
       to its reset value anyway.
     - test=resets (reset asserted in each cycle of a table read and write)
   * - Core reset released while a request is held
     - the request is carried out once, after the release
     - test=resets
   * - cfg reset while a request is in flight
     - Not yet taken: dropped. Taken: the core carries it out and its acknowledge is lost. Already
       acknowledged: nothing more. cfg_ack and cfg_rdata are 0 from the moment the pin falls.
     - test=resets (reset asserted in each cycle of a write)
   * - cfg_req held high through a cfg reset
     - taken again as a new request after the reset, so a write held this way is carried out twice
       if the core had served it before the reset
     - test=resets for a read, RTL for the write
   * - Request in the first cycle after a cfg reset
     - taken at the earliest at the sixth cfg_clk edge after cfg_rst_n rises, and served normally
     - test=resets (requests from 3 cycles before to 3 cycles after the release), RTL for the edge
   * - Request in the first cycle after a core reset
     - served normally
     - test=resets
   * - Core and cfg resets that overlap, in any order of assertion and release
     - both toggles clear, no request is replayed or invented, and the next request is served once
     - test=resets (16 orders, some with a write in flight)

Registers against hardware updates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Case
     - Outcome
     - Basis
   * - FLAGS written with 1 in the cycle that the same flag is set
     - the flag stays set
     - RTL
   * - TABLE_INDEX written while it would increment
     - cannot happen, since the port serves one request at a time and the increment belongs to a
       TABLE_DATA request
     - RTL
   * - A configuration register written in the cycle that its unit copies it
     - the copy takes the value from before the write, and the new value is used from the next copy
     - RTL
   * - Gain, offset, coupling, tap, α, γ, d0 or d1 written while running
     - accepted, used from the unit's next copy
     - test=sched case=sched_1500_a127 +shadow, test=regport
   * - LENGTH or ADVANCE written while running
     - refused, ACCESS_REFUSED, value kept
     - test=regport
   * - LENGTH written while the divider runs (engine stopped)
     - accepted, and the divider starts again from the new value
     - RTL
   * - CONTROL start while the divider runs
     - refused, ACCESS_REFUSED, the engine stays stopped
     - test=regport
   * - SWEEP_COUNT cleared by a start in the cycle of an accepted trigger
     - cannot happen, since a trigger is accepted only while running and a start only while stopped
     - RTL

Engine control and triggers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Case
     - Outcome
     - Basis
   * - Trigger while stopped
     - refused, TRIG_REFUSED
     - test=regport
   * - Trigger after a start, before the start window is loaded
     - refused, TRIG_REFUSED (the window was loaded 8 core cycles after RUNNING in the bench)
     - test=regport
   * - Trigger during a sweep, or within L cycles of the last accepted trigger
     - refused, TRIG_REFUSED, the sweep goes on. The L cycles count across a stop and start too,
       and L is that of the last accepted sweep, even when LENGTH has been written since.
     - test=regport for the sweep, RTL across a stop
   * - Trigger whose edge meets a stop
     - An edge detected in or before the cycle in which the core serves the stop is accepted as
       usual (counted in SWEEP_COUNT, no TRIG_REFUSED), and the stop cuts its sweep, so no drive word
       appears when the two are close. An edge detected one cycle later is refused with
       TRIG_REFUSED. A trigger is never both counted and flagged.
     - test=regport (trigger moved across the stop cycle by cycle)
   * - Stop during a sweep
     - dac_valid falls at the same edge as the RUNNING pin and dac_data returns to D[0]. The running
       collection, or one armed and still waiting for its marker, is aborted (SWEEP_ABORTED, and the
       bank's record shows ended and aborted), every pending pass is cancelled and PASS_DONE does not
       pulse.
     - test=regport, test=sched case=sched_1024_a127 +restart=stop
   * - Core reset during a sweep
     - as a stop, and every register returns to its reset value. SRAM contents are kept.
     - test=resets, test=sched case=short +restart=reset
   * - sweep_trig high when the core reset ends
     - taken as a rising edge and refused, so TRIG_REFUSED is set right after the reset
     - RTL
   * - Table write with passes pending
     - cannot happen, since passes exist only while running and tables are written only while
       stopped
     - RTL

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Case
     - Outcome
     - Basis
   * - TABLE_DATA access while running, in particular a table read during a learning update
     - refused as under Table access. The update never meets table access on a port.
     - test=regport
   * - Correction bank: the update writes point q on port 0 and the synthesizer reads on port 1
     - The write of point q lands after the synthesizer's read of point q in that sweep (the
       specification derives a margin of at least two cycles), and never on the word that port 1
       reads in the same cycle.
     - test=workload, test=sched (writes only in the last 1,024 drive cycles, drive words bit for bit
       against the model)
   * - Correction bank: the update's read on port 0 and the synthesizer's read on port 1 of one word
       in one cycle
     - Both reads return the stored word. Two reads of one word are no conflict for the macro, as in
       the project's SRAM model.
     - RTL, and test=sched at L = 1,024 (drive words bit for bit)
   * - Correction bank port 0: the update's read of one point and write of another in one cycle
     - They fall on different banks (even and odd points), so each bank sees one access a cycle.
     - test=sched (final tables against the model)
   * - History bank port 0: read and write of the update in one cycle
     - different banks by point parity, as above
     - test=sched (final tables against the model)
   * - Error bank: the unwrap writes on port 0 while the update reads on port 1
     - The update reads only words whose two points are both published, one cycle after the write is
       handed to the SRAM, so the two never touch one word in one cycle.
     - test=sched (markers at both cycle parities), test=workload
   * - Error bank port 0: the unwrap's last word after a stop against the first TABLE_DATA access
     - The unwrap can still write its last error word on port 0 in the eleventh core cycle after
       the cycle that serves the stop. A TABLE_DATA access that follows the stop as fast as the
       register port allows reaches port 0 in that same cycle at the earliest. If the two meet,
       table access wins and the error word is lost. Software avoids this by reading STATUS bit 3
       as 0 before it touches an error bank.
     - RTL
   * - Base and correction port 1: stream reads of the running sweep against the start window
       reload
     - the stream read goes first, and the reload waits for a cycle without one
     - test=workload, test=sched (drive words bit for bit)
   * - Port 1 read of the word that port 0 writes in the same cycle
     - The macro returns undefined data. The cases above show that the design never does it.
     - RTL

Lanes, deskew and collections
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Case
     - Outcome
     - Basis
   * - Valid lane word while the buffer is full
     - dropped by the writer. Deskew sees the full buffer, goes to Flush, sets OVERFLOW and, if it
       was aligned, ALIGN_LOST, and the running collection is aborted.
     - test=deskew
   * - Valid lane word while deskew flushes or the core is in reset
     - dropped, since every lane is asked to hold
     - test=deskew, test=resets
   * - Lane reset during traffic
     - Deskew goes to Flush within three core cycles, sets ALIGN_LOST if aligned, aborts the
       collection (SWEEP_ABORTED) and realigns on a marker after the lane leaves reset.
     - test=resets (each lane alone in a collection), test=deskew (96 short resets)
   * - Lane reset while deskew searches or waits out its window
     - Flush, with no flag
     - test=deskew
   * - Marker on some lanes only
     - ALIGN_LOST, Flush, collection aborted
     - test=deskew
   * - Marker arriving while a collection runs and the next sweep is armed
     - the running collection is aborted and the marker starts the next one
     - RTL
   * - No marker within 192 cycles of the sweep's first drive word
     - sweep aborted with no points stored, SWEEP_ABORTED
     - RTL
   * - A pass reaching a point that its aborted collection never stored
     - the pass ends there, PASS_ENDED_EARLY and PASS_DONE
     - test=sched case=short
   * - Lanes that deliver too few words for the pass's schedule
     - the pass ends at the first late step, UPDATE_LATE, and later passes run as usual
     - test=resets

Bench runs
----------

The top-level testbench is ``tb_marlin_sle``. Its runs, as the sign-off configures them:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Run
     - Covers
   * - test=workload case=workload
     - sustained sweeps against the reference model, throughput and power activity
   * - test=deskew
     - alignment, skew and wander, overflow, slips, missing markers, lane resets
   * - test=sched case=sched_1500_a127 +skew_floor=1 +shadow
     - update schedule, register writes during sweeps
   * - test=sched case=sched_4096_a0
     - update schedule at the longest sweep
   * - test=sched case=sched_1024_a127 +restart=stop
     - stop with passes pending, then restart
   * - test=sched case=short +restart=reset
     - short collection, core reset with passes pending
   * - test=sched case=power +gap=1
     - writes that take effect at the next copy
   * - test=sched case=converge
     - 30 sweeps of learning against the reference model, RMS phase error by sweep 30 against
       sweep 1's
   * - test=resets
     - every reset alone and together, in traffic and across register accesses, core and cfg resets
       at picosecond phases around the port's transfer edges and across table and correction
       writes, and a stop and start after a pass that ended before step 0
   * - test=regport
     - register map, table access, refused requests, triggers against the start window, sweeps and
       stops

The SRAM model in the bench ends a run when port 0's select, write enable or address changes
between clock edges while the port is selected, which is how a reset asserted in mid-cycle shows in
an RTL simulation.
``make transfer-enables`` runs every run above with a watch bound into the register port, which
ends a run in the same way when take (cfg_clk) or req_done (core_clk) changes between edges of its
clock.

Each run passed in the sign-off run signoff-1.
