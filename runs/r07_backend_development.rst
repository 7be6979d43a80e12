R07: first clock tree and global route (development)
====================================================

The back-end scripts were developed on a copy of the R03 placement (stock mapping, WNS -130 ps), taken before the delay-oriented mapping landed, so the setup figures below are not those of the current netlist.

The designed tree (root buffer at the south clock pin, trunk north on M5, SRAM clock pins hung on the register tree after the tree is built) gave at SS an insertion of 323.1 ps (mean latency 304.1 ps) and a skew of 56.9 ps, within the specification's 350 ps and 80 ps. An earlier attempt that left the SRAM clock pins on their own macro tree reached 476 ps of insertion and was dropped.

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree
     - after global route
   * - setup WNS at SS (ps)
     - -138.1
     - -162.9
   * - hold WNS at FF (ps)
     - +4.1
     - -6.2
   * - global-route overflow
     - 
     - 0
   * - cells
     - 89,005
     - 89,320
   * - utilization
     - 58.5%
     - 58.6%

The worst path is again the solver adder's leading-zero stage (``u_solver.u_add.swap_1_reg`` to ``lead_2``), which the R05 mapping had brought to zero slack before the tree. The tree and repair add about 9,700 buffers and 2.3 points of utilization. Detailed routing of this database (8 threads, about 80 minutes) ended its iterations with 38 router violations and 641,561 um of signal wire; the routed database and its violation list had not been written out and read when this record was written.

Not done from this run: fill, GDS, views, the full sign-off run.
