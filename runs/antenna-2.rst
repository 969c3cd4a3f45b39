A buffer at each remaining pin, run antenna-2
=============================================

After one diode a pin (run antenna-1), 192 pins on 178 nets still broke the antenna rules, and 106
of them would need ten diodes or more. They are small gates at the end of long met3 and met4 runs
(mux2_1 and mux4 inputs of the table-read multiplexers, and SRAM address pins with their 0.06 um2
of gate area). A buffer beside such a pin takes the long metal off it: the pin then sees only the
short net from the buffer's output, with the buffer's diffusion on it, and the long run ends at the
buffer's input, whose gate is larger (0.7425 um2 for a buf_8 against 0.126 um2 for a mux2_1 input).

The run took antenna-1's database, inserted a buf_8 at each of the 192 pins (``insert_buffer
-location`` at the pin, ``-load_pins`` that pin), legalized with the unchanged cells locked,
destroyed the touched nets' wires and routed them again from new guides, at 3 threads, from a
script in a scratch folder.

Detailed routing first stopped on a pin that lost its access point next to a new buffer::

    [ERROR DRT-1231] Pin u_synth/stream_word_q\[7\]$_DFFE_PN0P_/RESET_B does not have access point

With that cell's nets destroyed as well, a second detailed_route in the same session ran its 64
iterations but stayed at 1,577 violations from the fifth on (met1 to met4 shorts, 40 of them on
VSS). That is exactly the count at which the first run had stopped, and the same happened to the
release candidate's first ECO round (7,496 at the stop and through every later iteration), so the
second run keeps the aborted run's violations, and the figure says nothing about the buffers. The
antenna check on that result read 7 nets, against 178.

.. list-table::
   :header-rows: 1

   * - Figure
     - antenna-1
     - antenna-2
   * - Antenna nets
     - 178
     - 7 (on a design that did not route clean)
   * - Cells added
     - 945 diodes
     - 192 buf_8
   * - Detailed-routing violations at the end
     - 0
     - 1,577, the count at which the first run stopped

Not adopted, and not run again in a fresh session for lack of time. Timing was not analysed. The
DRT-1231 stop led to two changes in the ECO stage (flow/reroute.tcl): new and resized cells are
legalized a site clear of their neighbours, and a round that still stops on DRT-1231 is run again
from the start with the named cell freed.
