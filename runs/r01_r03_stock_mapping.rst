R01 to R03: first synthesis and placement with the stock mapping
================================================================

The first synthesis of the full RTL mapped the logic with Yosys's ``abc -D 850`` and the LVT SS Liberty. It gave 72,875 cells and 10,165 um2 of cells.

.. list-table:: Cells by unit, R01
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
   * - ``fft_engine`` (with the three captures)
     - 24,569
     - 3,331
   * - ``cross_accum``
     - 21,915
     - 3,170
   * - ``bin_path`` (with ``subtract``)
     - 16,163
     - 2,227
   * - ``solver``
     - 8,336
     - 1,199
   * - ``ahb_regs``, ``config_cdc``, ``status_cdc``, ``status_counts``
     - 1,532
     - 202
   * - ``record_port``, ``reset_sync``
     - 339
     - 37

The count is 1.4 times the planned 52,000 cells, while the area is below the planned 12,000 um2 of cells, because the Booth multipliers map to many small cells (about 0.14 um2 a cell against the plan's 0.23). NUM_BRANCHES stays at 3: the floorplan and utilization are set by area, and with three branches the cell area comes nearest the plan. Two branches would remove three SRAMs, one capture, seven accumulator multipliers and two subtract products, and take the cell area further from the plan.

Placement of this netlist (R02, R03) reached 56.2% utilization on the planned 170.1 x 272.16 um die. After repair the worst paths were all inside the solver and the multipliers::

  u_solver.u_add.swap_1_reg   u_solver.u_add.lead_2[2]_reg   -130.17
  u_solver.u_mul.u_mantissa.csa_carry[6]_reg   u_solver.u_mul.high_reg   -85.07

The unit engineers' own timing runs showed the cause: abc collapses the Sklansky prefix adders of ``prefix_add`` into ripple chains of about 26 MAJ cells, which fit abc's own wire-free delay estimate but not the placed design, and lowering ``-D`` alone gave the same netlist. The fix taken into R04 is a delay-oriented abc script (``dch``, ``map -D 650``, buffering and sizing against a driving cell and load), in ``flow/synth.tcl``.
