R14: release run of 1.0, ``make signoff`` from a clean checkout of the release commit
=====================================================================================

Run R14 is the release run of Erinome-PIMC 1.0: ``make signoff`` from a clean clone of commit aa6a23b, with ``build/`` linked to an empty folder under ``/var/cache``, an empty ``HOME`` and ``SIGNOFF_ARGS=--record``. The clone stood beside the locked limits, so the sign-off command compared them in the same run. Commit aa6a23b differs from 72522e3 (run R13) by the LEF abstract check, the ``ahb_hrdata`` and ``scan_out`` paths of the two-instance comparison, the datapath report, the LEF check's self-test in CI and documents; no input of a flow stage changed. R14 started at 04:38:16 and ended at 07:03:07 UTC on 2026-12-25 (145 minutes), with exit status 0. Threads were pinned as in R11 and R13.

.. list-table:: Time by stage
   :header-rows: 1

   * - stage
     - ended (UTC)
     - minutes
   * - synthesis
     - 04:40:41
     - 2
   * - floorplan, power grid, scan swap
     - 04:42:34
     - 2
   * - global placement and stitching
     - 04:55:23
     - 13
   * - repaired placement
     - 04:59:31
     - 4
   * - clock tree
     - 05:16:09
     - 17
   * - global route
     - 05:43:25
     - 27
   * - detailed route and extraction
     - 06:10:35
     - 27
   * - ECO stage (one round)
     - 06:28:08
     - 18
   * - final database, GDS, views at SS, TT and FF
     - 06:37:38
     - 10
   * - sign-off command and the own checks in three lanes beside it
     - 07:03:07
     - 26

The stages ran a few minutes slower than in R13 because the sign-off command of R13 with the release bars and a CI run on a clean clone used the machine at the same time; the pinned thread counts keep the results the same. Every stage repeated R13 (and so R11) exactly: the placement, tree, global and detailed routing reports, the ECO stage's figures, the final netlist, the LEF abstract and all six Liberty views are byte for byte those of R13.

Sign-off
--------

::

  PASS  lock         2 of 2 items passed
  SIGNOFF PASS pimc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check gave the same items and figures as in R13 (the sign-off logs differ only in the order in which the checks ended and in the ``lock`` line), and ``record`` wrote the same 16 figures to ``runs/signoff.csv``.

Own checks
----------

All 18 steps passed (``build/signoff_own/summary.txt``)::

  PASS utilization, utilization_bad, clock_insertion, clock_insertion_bad, slvt_share, slvt_share_bad,
       xcheck, xcheck_bad, backend_bad, lef_abstract, lef_abstract_bad, datapath_report, scan_shift,
       scan_shift_bad, scan_shift_mission_bad, compare_instances, compare_instances_bad, early_model_bad

The figures equal R13's: utilization 58.9%; clock insertion and skew at SS 340.2 and 72.3 ps (TT 284.6 and 61.2, FF 263.7 and 61.6); worst clock-pin slew 37.8 ps at SS, 35.6 at TT, 36.1 at FF; SLVT share 2.6%; the scan shift with 72 bins of a processed symbol equal to the model; the two-instance comparison within 4.4 ps at setup and 5.2 ps at hold on the bus, 2.5 ps on ``ahb_hrdata`` and 2.8 ps on ``scan_out``; the LEF abstract check and its six bad copies; the datapath report as in the R13 record.
