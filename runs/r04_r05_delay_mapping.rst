R04 and R05: delay-oriented mapping
===================================

With the delay-oriented abc script, synthesis gave 84,437 cells (16% more than R01) and the prefix adders kept their logarithmic depth. Global placement (R04) started from WNS -105.1 ps, against -401.1 ps in R02.

After repair at SS and FF (R05):

.. list-table::
   :header-rows: 1

   * - figure
     - R03
     - R05
   * - setup WNS at SS (ps)
     - -130.2
     - +0.7
   * - setup TNS at SS (ps)
     - -1,415
     - 0
   * - hold WNS at FF (ps)
     - +9.1
     - +9.1
   * - cells
     - 80,579
     - 85,722
   * - cell area (um2)
     - 11,510
     - 11,600
   * - utilization
     - 56.2%
     - 56.4%
   * - SLVT share
     - 1.7%
     - 0.3%

The worst remaining paths are the solver adder's leading-zero stage, the FFT twiddle products and the accumulator's overflow flag, each within 4 ps of zero slack::

  u_solver.u_add.swap_1_reg   u_solver.u_add.lead_2[1]_reg   0.68
  u_fft_engine.product[1].u_product_re.csa_carry[2]_reg   u_fft_engine.product[1].product_re[34]_reg   0.92
  u_cross_accum.update[0].u_update.product[3]_reg   u_cross_accum.last_overflow_reg   2.19

The clocks are still ideal. The margin left for the clock tree is therefore nil on these paths, and the next runs must watch them after the tree is built. Hold at FF is met before the tree; the SRAM inputs have about 9 ps of hold margin, and the tree will change it.

Not checked in these runs: routing congestion (no global route yet), clock insertion and skew, IR drop.

A clean rebuild from the committed scripts (R06, build folder emptied) gave WNS +2.3 ps, hold +9.3 ps at FF, 85,358 cells, 56.3% utilization and 0.2% SLVT, within a few ps and cells of R05. The floorplan check passed all eleven of its checks on it, and ``signoff --early`` on its global placement passed lock, placement (taps), constrained, exceptions and sdc in both modes.
