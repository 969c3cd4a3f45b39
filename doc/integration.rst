Marlin-SLE integration notes
============================

These notes are for the chip team that places ``marlin_sle`` in the laser controller. The block is
flat, with its own power grid on met4 and met5, and signals on met1 to met4.

Outline and pins
----------------

The outline is derived from the synthesized netlist at 45% starting utilization and is fixed at RTL
freeze, which has not been declared yet. The current floorplan gives a die of 3,149.16 x 2,102.56 um
(run place-1). The core PLL's 350 um keep-out sits at the south-east corner, and core_clk and
core_rst_n enter on the south edge beside it.

.. list-table:: Pin sides
   :header-rows: 1

   * - Edge
     - Pins
   * - West
     - lane clocks, lane resets and lane data, at y 450 to 950 um
   * - East
     - dac_data, dac_valid
   * - North
     - register port, sweep_trig, status
   * - South
     - core_clk, core_rst_n, scan_en, test_mode, scan_in, scan_out

Supplies are VDD and VSS, reached on the met5 strap ends on the west and east edges. The SRAMs'
vccd1 and vssd1 pins are joined to them by the block's own grid.

Clocks and resets
-----------------

The six clocks are asynchronous to each other, and every crossing inside the block is synchronized.
The block expects each reset pin low for at least 16 cycles of its clock, with the clock running.
Each reset may come alone, and the specification's section on resets says what each one does to the
others.

Constraints
-----------

``constraints/func.sdc`` and ``constraints/shift.sdc`` give both modes. The port budgets count from
the mean clock arrival at the block's registers, through ``at_mean_arrival`` of the sign-off's SDC
library, so the SDC must be read after the clock trees are built for the budgets to mean what the
table below says.

.. list-table:: Port budgets in func mode
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
   * - laneN_data
     - laneN_clk at the pin
     - valid 5.0 ns after the clock edge
   * - dac_data, dac_valid
     - core_clk
     - 5.6 ns
   * - sweep_trig, status
     - core_clk
     - 6.25 ns
   * - cfg_req, cfg_we, cfg_addr, cfg_wdata, cfg_ack, cfg_rdata
     - cfg_clk
     - 10 ns

In shift mode every clock runs at 50 ns, scan_en and test_mode are 1, and every port has 20 ns
outside the block.

Hand-off views
--------------

The flow reaches placement repair. GDS, LEF, Liberty, the final netlist and SPEF are not built yet.
