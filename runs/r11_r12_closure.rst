R11 and R12: closure run from the R06 placement, and a clean rebuild
===================================================================

Run R11 took the R06 placement (85,358 cells, unchanged and frozen) through a rebuilt clock tree, routing, the ECO stage, fill, GDS and the hand-off views, with the fixes below for the misses of R08. Run R12 was ``make signoff`` from a clean checkout with ``build/`` linked to an empty folder, started at the same commit. Threads were pinned at 4 for the tree, repair and ECO sessions and at 8 for detailed routing.

Causes and fixes
----------------

**Clock-pin slew.** On the R08 database the slew at the worst clock pins was wire-bound and nearly the same at every corner (95.6 ps at SS, 94.2 at TT, 97.2 at FF at ``u_fft_engine.butterfly_out[39]_reg/CLK``), on three nets whose sinks spread over 44 to 60 um. The placement's parasitics at the tree stage gave 80.2 ps there and 105.7 ps at ``u_bin_path.g_weight3.first_w2[16]_reg/CLK``, so the routed slew lay up to 20% above the estimate on some leaves and below it on others. The tree stage now holds every clock pin to 45 ps on the placement's parasitics, which leaves the 60 ps limit 25% for routing. A net over the bound is split along its wider side, and the far half gets a copy of the driver at its centre, so no sink gains a stage. Leaf clusters are held to 16 sinks and 25 um (20 and 30 before). Three rounds split 9, 4 and 7 nets, and the worst clock-pin slew as built fell from 105.7 to 38.7 ps.

**Hold at the input port registers.** The back-end sessions read the SDC before any parasitics were annotated. The port budgets' reference pin is chosen as the SDC is read, so it was the register nearest the mean arrival of a design without wires. Once routed it stood 34 ps from the fast corner's mean. Read on the R08 database after its SPEF, the reference pin lies 0.1 ps from the mean at both corners, and the flow's hold at ``bas_valid`` to ``sample_valid_reg`` at FF moves from +19.3 ps to -13.6 ps, against the sign-off's -14.6 ps. Every back-end session now reads the SDC after the parasitics, and prints the reference pin's offset from the mean at both corners::

  port budgets clk at slow: reference u_bin_path.u_subtract.g_branch[0].u_im.csa_sum[13]_reg/CLK, 0.3 ps from the mean
  port budgets clk at fast: reference u_bin_path.u_subtract.g_branch[0].u_im.csa_sum[13]_reg/CLK, 0.4 ps from the mean

The final stage also times hold at the 230 bus and basis port registers at SS, TT and FF, each in a session of its own (``build/flow/reports/final_port_hold_*.rpt``).

**Setup margin.** Repair after the tree and after global routing now works to a setup margin of 20 and 15 ps. The ECO rounds repair setup by Vt swap and sizing only, to a margin of 10 ps.

**Data slew.** Each ECO round ends with ``repair_design``, and the stage counts slew and capacitance misses after each round's extraction and runs another round while any remain.

ECO stage failures on the way
-----------------------------

The first four ECO attempts on the routed database stopped, and each was fixed before the next:

.. list-table::
   :header-rows: 1

   * - attempt
     - tool's line
     - fix
   * - 1
     - ``Signal 11 received ... sta::CheckFanouts::check``
     - the stage counted fanout misses, but neither Liberty nor the SDC limits fanout; it now counts slew and capacitance only
   * - 2
     - ``[ERROR RSZ-0074] Failed to build tree from global routes for pin 'place7912/Y' and net 'net7912' ... found route to 1 pins, expected 16``
     - raised in ``repair_timing -setup``, which rebuffers along the incremental global routes; a fall-back to the placement's parasitics stopped on a second net
   * - 3
     - the same error after a fresh global route of every net
     - the route of that net, not the saved guides, misses pins
   * - 4
     - ``Signal 11 ... grt::GlobalRouter::getPinGridPositions`` in ``makeBufferedNetGroute``, with no global route in the session
     - setup is repaired by ``-sequence vt_swap,sizeup`` with buffering, cloning and buffer removal skipped, which keeps every net; a repair that still stops on RSZ-0074 is reported and left to the next round

In the fifth attempt ``repair_design`` stopped on RSZ-0074 (net ``net12244``) and was skipped for that round. Setup repair resized 4 cells, hold repair added 3 buffers, 379 nets were routed again with 0 router violations, and the extracted result met setup, hold, slew and capacitance, so the stage ended after one round.

R12 reproduced the R06 placement and the R11 route exactly (same reports), and stopped at the ECO stage on the second attempt's error, since it had started before that fix. It took 101 minutes to that point. A clean rebuild through sign-off has not been run with the final scripts.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - R08
     - R11 tree
     - R11 global route
     - R11 detailed route
     - R11 final
   * - setup WNS at SS (ps)
     - +0.8
     - -5.0
     - -29.3
     - +3.3
     - +10.1
   * - hold WNS at FF (ps)
     - +5.0
     - +9.8
     - -1.2
     - -6.5
     - +2.9
   * - clk insertion, skew at SS, flow's measure (ps)
     - 332.7, 70.9
     - 320.5, 46.8
     - 339.9, 54.4
     - 327.1, 69.8
     - 327.1, 69.8
   * - worst clock-pin slew, any corner (ps)
     - 95.6 (routed)
     - 41.1 (estimated)
     - 38.8
     - 37.8
     - 37.8
   * - SLVT share
     - 2.2%
     - 2.3%
     - 2.8%
     -
     - 2.6%
   * - cells without fill
     - 94,118
     - 93,906
     - 94,262
     - 94,262
     - 94,449

Hold at the port registers, flow against sign-off:

.. list-table::
   :header-rows: 1

   * - figure
     - R08
     - R11
   * - flow, two-corner session, fast corner (ps)
     - +19.3
     - +10.7
   * - flow, one corner a session, SS, TT, FF (ps)
     -
     - +32.4, +26.8, +10.2
   * - sign-off, TT and FF (ps)
     - -3.1, -14.6
     - +26.8, +10.2 (``bas_iq[63]`` to ``branch_capture[1].u_capture.sample_iq[31]_reg`` at FF, ``ul_in[63]`` to ``stage_valid[0]_reg`` at TT)

The worst setup paths at the end, at SS::

  u_solver.operand_a[23]_reg/QN  u_solver.half[1].value[10]_reg/D   10.06
  u_solver.operand_a[23]_reg/QN  u_solver.half[1].value[11]_reg/D   11.32
  u_fft_engine.product[2].u_product_im.u_pp_1.row[5].u_row.neg_reg/QN  u_fft_engine.product[2].u_product_im.csa_sum[15]_reg/D   12.80
  u_cross_accum.update[0].u_update.u_mul.u_pp.row[3].u_row.neg_reg/QN  u_cross_accum.update[0].u_update.u_mul.csa_sum[26]_reg/D   13.27

The worst hold paths at FF::

  u_fft_engine.branch_capture[0].u_capture.sample_iq[0]_reg/QN  u_fft_engine.branch_capture[0].u_capture.lane[3].value[0]_reg/D   2.90
  u_fft_engine.product[3].product_re[22]_reg/QN  u_fft_engine.product[3].u_round_re.shifted[4]_reg/D   4.95
  u_fft_engine.branch_capture[2].u_capture.lane[2].value[0]_reg/QN  g_branch2.u_cap2_a.u_macro/wd_in[64]   5.04

Sign-off
--------

The first full sign-off run on the R11 database (``make signoff``, with R08's rows still in ``signoff/pending``) passed every check it judged and failed slack, clocks and electrical only on those rows::

  fail pending/*: nothing fails under the pending row pimc:slack: remove the row

With the rows removed, the run was repeated with ``--record`` (``build/signoff/pimc_r11``, 32 minutes at ``-j 8``), whose figures are in ``runs/signoff.csv``::

  SIGNOFF PASS pimc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

 Setup WNS is +10.1 ps at SS, hold WNS +2.9 ps at FF and +8.6 ps at TT, the worst clock-pin slew 35.6 ps at TT, clk latency 301.2 ps and skew 69.8 ps in the sign-off's measure, IR drop 0.94%, power 63.2 mW at SS, and DRC, LVS and routing are clean.

The own checks in the same ``make signoff``: utilization 58.9%, clock insertion 340.2 ps and skew 72.3 ps at SS (TT 284.6 and 61.2, FF 263.7 and 61.6), worst clock-pin slew 37.8 ps at SS with no pin over 60 ps at any corner or mode, SLVT share 2.6%, the scan shift simulation with its processed symbol, the four-state run, and the two-instance comparison (setup within 4.4 ps, hold within 5.2 ps at every corner) pass, and each bad input was caught except the unrouted case of the back-end checks. That case had copied the global route to ``route.odb``, while the final stage reads ``eco.odb`` and its SPEF, so the session stopped on a missing file before the check it exists for. It now copies the database to ``eco.odb``, and the final stage reports missing ECO parasitics as a flow error and goes on to the route check, which then catches it::

  FLOW-ERROR: the ECO stage left no parasitics build/flow/bad_backend/eco.spef
  FLOW-ERROR: the final database has no detailed routes

With that fix the final stage was run again (its figures unchanged) and ``make check-backend-bad`` caught all four cases.

Not met against the aims of the closure work: setup after the ECO stage is +10.1 ps, just at the +10 ps aim, because Vt swap and sizing alone resized only four cells; insertion before routing was 327 to 340 ps in the flow's measure against the 330 ps aim, and the balancing cells and the trunk take 188 ps of the 340 ps to the latest sink (specification, Clock). The own-bin datapath's distance to the bus pins was not measured; its paths are no longer among the worst, which are in the solver and the FFT products.
