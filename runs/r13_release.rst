R13: ``make signoff`` from a clean checkout of 72522e3
=====================================================

Run R13 was the first end-to-end ``make signoff`` from a clean clone of commit 72522e3, with ``build/`` linked to an empty folder under ``/var/cache``, an empty ``HOME`` and ``SIGNOFF_ARGS=--record``. It started at 01:56:56 and ended at 04:18:58 UTC on 2026-12-25 (142 minutes, 648 minutes of processor time), with exit status 0. Threads were pinned as in R11: 4 for the tree, repair and ECO sessions, 8 for detailed routing and ``-j 8`` for the sign-off command.

Time by stage
-------------

.. list-table::
   :header-rows: 1

   * - stage
     - ended (UTC)
     - minutes
   * - synthesis
     - 01:58:56
     - 2
   * - floorplan, power grid, scan swap
     - 02:00:34
     - 2
   * - global placement and stitching
     - 02:12:25
     - 12
   * - repaired placement
     - 02:16:40
     - 4
   * - clock tree
     - 02:32:49
     - 16
   * - global route
     - 02:57:17
     - 25
   * - detailed route and extraction
     - 03:23:20
     - 26
   * - ECO stage (one round)
     - 03:40:17
     - 17
   * - final database, GDS, views at SS, TT and FF
     - 03:50:31
     - 10
   * - sign-off command and the own checks in three lanes beside it
     - 04:18:58
     - 28

Reproduction of R11
-------------------

Each stage repeated R11 exactly: the reports of placement, the tree, global and detailed routing are byte for byte those of R11, the ECO stage ran one round with the same 190 cells and 379 rerouted nets and the same figures, and the final netlist, the LEF abstract and every Liberty view equal R11's. The GDS has the same size and differs only in the date stamps that the writer puts in each structure. The layout picture (``doc/images/final.png``) made from the R13 database is identical to R11's.

Sign-off
--------

::

  SIGNOFF PASS pimc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The ``lock`` check is not applicable in a clone that has no copy of the locked limits beside it. The limits of the checkout were compared separately with ``signoff lock`` (``LOCK PASS``, 0 of 1 locked files changed). ``record`` wrote the run's 16 figures to ``runs/signoff.csv``, which equals the file from R11.

The sign-off command was then run once more on the R13 database with the release bars, from the project's own checkout, where the locked limits are compared (``signoff run signoff/pimc.toml --release -j 8 --out build/signoff/release``, 28 minutes)::

  PASS  lock         2 of 2 items passed
  PASS  record       18 of 18 items passed
  SIGNOFF PASS pimc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table:: Figures of the sign-off run
   :header-rows: 1

   * - figure
     - R13
   * - setup WNS at SS, func (ps)
     - +10.1 (``u_solver.operand_a[23]_reg`` to ``u_solver.half[1].value[10]_reg``)
   * - hold WNS at FF, TT, SS (ps)
     - +2.9, +8.6, +12.3
   * - output hold at FF (ps)
     - +44.7 (``scan_out[5]``)
   * - port-register skew at SS, clk (ps)
     - 24.3 against 45.2, 0 of 230 port registers over
   * - clock-pin slew at TT (ps)
     - 35.6, 0 of 9,413 pins over 60
   * - data slew at SS (ns)
     - 0.280 against 0.32
   * - IR drop VDD, VSS
     - 0.94% (5.91 mV), 0.79%
   * - power, workload at SS (mW)
     - 63.2
   * - coverage, lines and branches
     - 99.6%, 99.5%
   * - mutants, all and control
     - 28 of 30 (2 more proved equivalent), 19 of 20
   * - DRC
     - the deck's 258 rules pass; 59,817 markers in 14 rules that stock blocks break too are not judged

Own checks
----------

All 15 steps passed (``build/signoff_own/summary.txt``)::

  PASS utilization, utilization_bad, clock_insertion, clock_insertion_bad, slvt_share, slvt_share_bad,
       xcheck, xcheck_bad, backend_bad, scan_shift, scan_shift_bad, scan_shift_mission_bad,
       compare_instances, compare_instances_bad, early_model_bad

Utilization 58.9%; clock insertion and skew at SS 340.2 and 72.3 ps (TT 284.6 and 61.2, FF 263.7 and 61.6); worst clock-pin slew 37.8 ps at SS, 35.6 at TT, 36.1 at FF, no pin over 60 ps; SLVT share 2.6%; the scan shift through all nine chains ends with 72 bins of a processed symbol equal to the model; the two-instance comparison on the bus within 4.4 ps at setup and 5.2 ps at hold.

Checks added after the release commit
-------------------------------------

Three checks were written after 72522e3 and run on the R13 database and views from the checkout that adds them. They are part of ``make signoff`` from commit aa6a23b, whose clean run is R14, the release run of 1.0.

* ``make check-lef`` reads the LEF abstract: 339 signal pins on their edges (64 west, 64 east, 102 north, 109 south), every ``ul_out`` bit at its ``ul_in`` bit's height on M4, 16 VDD and 16 VSS straps on M7 over the die's height, obstructions on M1 to M7. It passes; ``make check-lef-bad`` catches each of six mutated copies with its own miss.
* ``make compare-instances`` also times the west copy's ``ahb_hrdata`` and ``scan_out`` at the pair's ports, with loads from 2 to 40 fF over the bits. At SS, TT and FF, ``ahb_hrdata`` agrees within 2.5 ps and ``scan_out`` within 2.8 ps, setup and hold; the bus as before. A slow early view with the ``ahb_hrdata[3]`` delays 10% short fails at hold through that pin alone (25.9 ps).
* ``make datapath-report`` gives where the own-bin datapath sits against the bus pins (below).

Own-bin datapath and the bus pins
---------------------------------

The 64 ``ul_in`` and ``ul_out`` pins span y = 85.4 to 186.8 um on the west and east edges. From ``make datapath-report`` on the R13 database (SS, func)::

  group                         regs    centroid x,y   off bus (centroid/farthest)   setup (ps)
  E0 ul_in pin register           46     4.8,116.9     0.0/0.0                          97.0
  E4 bus rank 4                   64   118.6,103.2     0.0/0.0                         482.6
  E4-E7 subtract, branch 0       208   130.0,65.1     20.3/53.4                         33.3
  E4-E7 subtract, branch 1       210   112.6,60.3     25.1/59.3                         29.1
  E4-E7 subtract, branch 2       210   128.9,24.7     60.7/84.5                         21.5
  E7 bus rank 7                   64   138.9,103.1     0.0/0.0                          55.3
  E8 ul_out pin register          64   141.9,109.2     0.0/0.0                         436.2

The bus ranks sit inside the pins' span, but the subtract multipliers of the three branches were placed 20 to 61 um below it, in the logic east of the south SRAM row; branch 2's registers reach the south edge. Their worst setup slack is 21.5 ps, so they are not among the worst paths. The worst 20 setup paths (+10.1 to +15.8 ps) are in the solver's multiplier (``operand_a`` to ``half[1..2].value``, about 155 um of path from pin to pin), the FFT products and the accumulator's update multiplier. The own-bin datapath is therefore not held near the bus pins, as the closure work asked, and this costs it no margin that limits the design; moving it would need a new placement with a region for the subtract, which the frozen placement of this release does not have.
