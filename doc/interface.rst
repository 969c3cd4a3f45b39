Marlin-SLE interface
====================

This is what is seen at the ports and registers of ``marlin_sle``. Sample formats and the schedules
behind the registers are in the Marlin-SLE specification.

Ports
-----

Inputs are driven by sky130_fd_sc_hd__buf_4 and outputs carry 20 fF. Every port is synchronous to
the clock named in its row. The timing budget of each port is in the constraints of each mode.

.. list-table:: Ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - lane0_clk to lane3_clk
     - in
     - 1
     - own
     - west
     - recovered lane clocks, 80 MHz
   * - lane0_rst_n to lane3_rst_n
     - in
     - 1
     - async
     - west
     - lane resets, active low
   * - lane0_data to lane3_data
     - in
     - 16
     - laneN_clk
     - west
     - bits 13:0 sample, 14 marker, 15 valid; valid 5.0 ns after the lane clock at the pin
   * - dac_data
     - out
     - 64
     - core_clk
     - east
     - four drive samples, sample j in bits 16j+15 to 16j, sample 0 first in time
   * - dac_valid
     - out
     - 1
     - core_clk
     - east
     - high for each drive cycle of a sweep
   * - cfg_clk
     - in
     - 1
     - own
     - north
     - register port clock, 50 MHz
   * - cfg_rst_n
     - in
     - 1
     - async
     - north
     - register port reset, active low
   * - cfg_req
     - in
     - 1
     - cfg_clk
     - north
     - request, held until cfg_ack
   * - cfg_we
     - in
     - 1
     - cfg_clk
     - north
     - 1 for a write
   * - cfg_addr
     - in
     - 12
     - cfg_clk
     - north
     - word address
   * - cfg_wdata
     - in
     - 32
     - cfg_clk
     - north
     - write data
   * - cfg_ack
     - out
     - 1
     - cfg_clk
     - north
     - one-cycle acknowledge
   * - cfg_rdata
     - out
     - 32
     - cfg_clk
     - north
     - read data, valid with cfg_ack, 0 otherwise
   * - sweep_trig
     - in
     - 1
     - core_clk
     - north
     - a rising edge requests a sweep
   * - status
     - out
     - 8
     - core_clk
     - north
     - engine status, below
   * - core_clk
     - in
     - 1
     - own
     - south
     - core clock, 80 MHz, beside the PLL keep-out
   * - core_rst_n
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - scan_en
     - in
     - 1
     - static
     - south
     - scan shift enable
   * - test_mode
     - in
     - 1
     - static
     - south
     - opens clock gates, bypasses reset synchronizers, disables SRAMs
   * - scan_in
     - in
     - 13
     - chain clock
     - south
     - chain i on the clock of the specification's chain table
   * - scan_out
     - out
     - 13
     - chain clock
     - south
     - chain outputs

That is 257 pins. scan_en, test_mode and scan_in are 0 in functional use.

Status pins
-----------

All status bits are registered on core_clk and are 0 while the core is in reset. The event bits
(MARKER, UPDATE_WRITING and PASS_DONE) therefore reach the pins one cycle after their event.

.. list-table:: status[7:0]
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - RUNNING
     - the engine is started
   * - 1
     - READY
     - running, start window loaded and no sweep in progress, so a trigger would be accepted
   * - 2
     - ALIGNED
     - deskew holds the four lanes aligned
   * - 3
     - MARKER
     - one-cycle pulse when an aligned marker word leaves deskew
   * - 4
     - COLLECTING
     - a collection is running
   * - 5
     - UPDATE_WRITING
     - a correction write happens in this cycle
   * - 6
     - ERROR
     - any bit of FLAGS is set
   * - 7
     - PASS_DONE
     - one-cycle pulse when a pass makes its last correction write or ends early

Register port
-------------

The controller raises cfg_req with cfg_we, cfg_addr and cfg_wdata and holds all four until cfg_ack
is high for one cycle. For a read, cfg_rdata carries the data in that cycle. For a write, cfg_rdata
is 0. The controller then drops cfg_req for at least one cycle before the next request. The port
takes a request in the first cycle in which cfg_req is high and the previous request has been
acknowledged and cfg_req seen low.

An access takes about 10 cfg_clk cycles, two synchronizers and the core's work. A table access adds
a few core cycles for the SRAM.

.. list-table:: Requests that meet a reset
   :header-rows: 1

   * - Case
     - Outcome
   * - Request while cfg_rst_n is low
     - ignored, no acknowledge
   * - Request while the core is in reset
     - held without acknowledge, and carried out when the core is out of reset
   * - Core reset after the request was handed to the core
     - acknowledged at once with cfg_rdata = 0, and a write may or may not have taken effect
   * - cfg reset after the request was handed to the core
     - carried out by the core, acknowledge dropped, no replay after the reset
   * - Request in the first cycle after either reset ends
     - accepted and carried out normally

Registers
---------

Addresses are word addresses. Unlisted addresses read 0 and ignore writes. Bits not listed read 0
and ignore writes. Writes to configuration registers are accepted at any time, except where the
table says otherwise, and a running engine picks them up at its next shadow copy (specification,
section "Data flow").

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits and meaning
   * - 0x000
     - ID
     - R
     - 0x534C4531
     - block identifier
   * - 0x001
     - CONTROL
     - RW
     - 0
     - bit 0 RUN. Writing 1 while stopped starts the engine, and is refused (ACCESS_REFUSED) while
       the divider is busy. Writing 0 stops it. Reads the running state.
   * - 0x002
     - STATUS
     - R
     - 0
     - bit 0 running, 1 ready, 2 aligned, 3 collecting, 4 pass pending or in flight, 5 divider
       busy, 6 start window loaded, 7 sweep in progress
   * - 0x003
     - FLAGS
     - RW1C
     - 0
     - sticky, cleared by writing 1: bit 0 TRIG_REFUSED, 1 ACCESS_REFUSED, 2 ALIGN_LOST,
       3 OVERFLOW, 4 SWEEP_ABORTED, 5 UPDATE_LATE, 6 PASS_ENDED_EARLY, 7 BAD_LENGTH
   * - 0x004
     - SWEEP_COUNT
     - R
     - 0
     - bits 15:0, sweeps started since the last start
   * - 0x005
     - POINTS
     - R
     - 0
     - bits 10:0 points stored in error bank 0, bit 14 ended, bit 15 aborted; bits 26:16, 30 and
       31 the same for bank 1
   * - 0x010
     - LENGTH
     - RW
     - 1024
     - bits 12:0 sweep length L. Written only while stopped (else ACCESS_REFUSED), and only with
       1,024 to 4,096 (else BAD_LENGTH, value kept). Starts the divider.
   * - 0x011
     - ADVANCE
     - RW
     - 0
     - bits 6:0 advance a in points. Written only while stopped (else ACCESS_REFUSED).
   * - 0x012
     - ALPHA
     - RW
     - 0
     - bits 15:0 α
   * - 0x013
     - GAMMA
     - RW
     - 0
     - bits 15:0 γ
   * - 0x014
     - D0
     - RW
     - 0
     - ideal phase increment at sample 0
   * - 0x015
     - D1
     - RW
     - 0
     - ideal phase increment step per sample
   * - 0x020 to 0x023
     - OFFSET0 to OFFSET3
     - RW
     - 0
     - bits 13:0 offset o_k
   * - 0x024 to 0x027
     - GAIN0 to GAIN3
     - RW
     - 0x4000
     - bits 15:0 gain g_k
   * - 0x028 to 0x02A
     - COUPLE0 to COUPLE2
     - RW
     - 0
     - bits 15:0 power coupling r_k
   * - 0x030
     - TABLE_SELECT
     - RW
     - 0
     - bits 2:0: 0 err0, 1 err1, 2 hist_even, 3 hist_odd, 4 corr_even, 5 corr_odd, 6 base_even,
       7 base_odd
   * - 0x031
     - TABLE_INDEX
     - RW
     - 0
     - bits 8:0 word index, incremented after each TABLE_DATA access
   * - 0x032
     - TABLE_DATA
     - RW
     - 0
     - reads or writes the selected SRAM word, then increments TABLE_INDEX
   * - 0x040 to 0x048
     - TAP0 to TAP8
     - RW
     - 0
     - bits 15:0 filter tap w_i; only TAP0 to TAP(FILTER_TAPS−1) exist, the rest read 0

Table access
~~~~~~~~~~~~

TABLE_DATA reads and writes go to port 0 of the selected SRAM and are accepted only while the
engine is stopped. While it runs, a read returns 0, a write is dropped, TABLE_INDEX does not move
and ACCESS_REFUSED is set. The index wraps from 511 to 0. An error bank word holds two points (the
even one in bits 15:0). Every other table holds one 32-bit point a word, point p at word p >> 1 of
the even or odd table. Table contents survive a core reset.

Requests that meet on one resource
----------------------------------

.. list-table:: Outcomes
   :header-rows: 1

   * - Case
     - Outcome
   * - Table access while running
     - refused, ACCESS_REFUSED, as above
   * - LENGTH or ADVANCE written while running
     - refused, ACCESS_REFUSED, value kept
   * - Start while the divider is busy
     - refused, ACCESS_REFUSED
   * - Trigger while stopped, before the start window is loaded, or within L cycles of the last
       accepted trigger
     - refused, TRIG_REFUSED, no sweep. The L cycles count from the last accepted trigger across a
       stop and start too.
   * - Gain, offset, tap, α, γ, d0 or d1 written while running
     - accepted, used from the next shadow copy
   * - Stop during a sweep
     - the sweep ends at once, dac_valid falls, the collection is aborted and pending passes are
       cancelled
   * - Trigger and stop in the same cycle
     - the stop wins, and the trigger is refused
   * - FLAGS write of 1 in the cycle that a flag is set
     - the flag stays set
