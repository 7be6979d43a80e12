R16 and R17: release runs of the 1.1 candidate
==============================================

Run R16 was ``make signoff`` from a clean clone of commit 11e14f9, with ``build/`` linked to an empty folder under
``/var/cache``, an empty ``HOME`` and ``SIGNOFF_ARGS=--record``, beside the locked limits. It built every level to
GDS and the views and ran the sign-off command and the own checks. It started at 12:05:42 and its last step ended
at 14:49:27 UTC on 2026-12-25 (164 minutes, with exit status 2). Commit 76924aa then fixed two own-check scripts that
did not know RVT cells, neither of them an input of a flow stage. Run R17 was ``make signoff`` from a clean clone of
76924aa, with ``build/`` linked to a copy of R16's ``build/flow``: every stage's content digest was equal, so no stage
ran again, and the sign-off command and every own check ran afresh.

.. list-table:: Time by stage, R16
   :header-rows: 1

   * - stage
     - ended (UTC)
     - minutes
   * - synthesis
     - 12:08:11
     - 2
   * - floorplan, power grid, scan swap
     - 12:09:52
     - 2
   * - global placement and stitching
     - 12:24:03
     - 14
   * - repaired placement
     - 12:28:58
     - 5
   * - clock tree
     - 12:43:35
     - 15
   * - global route
     - 13:01:55
     - 18
   * - detailed route and extraction
     - 13:29:57
     - 28
   * - ECO stage (leakage recovery, one round)
     - 13:53:14
     - 23
   * - final database, GDS, views at SS, TT and FF
     - 14:12:07
     - 19
   * - sign-off command and the own checks in three lanes beside it
     - 14:49:27
     - 37

The placement, tree, global and detailed routing reports of R16 equal those of the development run R15.

Flow figures
------------

::

  eco round   setup_slow  hold_fast  hold_slow  setup_fast  clk_skew  clk_insertion  clk_pin_slew (ps)  slew  cap
      0 (leakage)    6.7       -1.1       18.4       234.2      63.3          328.4               43.9     0    0
      1             14.8        1.0       18.5       234.1      65.2          328.4               43.9     0    0

  leakage recovery above 200 ps: 34212 cells to RVT, 69 back to LVT, 34143 in RVT, setup WNS 6.7 ps
  leakage recovery above 120 ps: 13562 cells to RVT, 3306 back to LVT, 44399 in RVT, setup WNS 6.7 ps
  leakage recovery above 80 ps: 15764 cells to RVT, 14413 back to LVT, 45750 in RVT, setup WNS 6.7 ps

The ECO round's resizer stopped on net ``_013020_`` (RSZ-0074) as in R15; the round's extraction found no slew or
capacitance miss. Its hold repair, at a 10 ps margin, left +1.0 ps at FF on a scan path whose launching and
capturing registers sit on different gated branches (``u_fft_engine.product[1].product_re[31]_reg`` to
``u_bin_path.g_stage[7].tag[8]_reg/SI``, 34 ps of clock skew); at a 5 ps margin on the R15 database the result was the
same, so the margin did not reach that path.

Sign-off
--------

R16's sign-off command::

  FAIL  rtl          4 of 6 items passed, 2219 s
        fail registers: 826 of 9376 registers' next states differ from the RTL: u_bin_path.clean2,
             u_bin_path.g_stage[2].tag[0], u_bin_path.g_stage[2].tag[1], u_bin_path.spec_lane1[0], ... and 821 more
        fail macros: 18 of 1390 macro inputs differ from the RTL: u_spec1.u_macro/addr_in[0], ... and 13 more
        note: 232 registers of the RTL have no partner: u_solver.ir_a[3], ... and 227 more
        note: 217 registers of the final netlist have no partner: _140785_, _140786_, ... and 212 more
  SIGNOFF FAIL pimc (not signed off): 27 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels,
  faults, record

Every other check passed: among them ``equiv``, which proved all 9,423 registers, 98 outputs and 1,390 macro inputs of
the final netlist equal to the synthesized netlist, ``gatesim`` (the bench's twelve runs on both netlists), ``slack``,
``clocks``, ``electrical``, ``power``, ``ir``, ``drc``, ``lvs``, ``coverage`` and ``mutants``. In release 1.0 (R14)
the same ``rtl`` check paired every register, proved all but one, and settled that one and the registers that
synthesis moves behind the ROMs (listed in ``[[retimed]]``) with 64 random runs. In R16 it paired fewer registers,
among them the ROM registers' neighbours that R14 paired (``u_fft_engine.twiddle_index``, part of the multipliers'
``csa_sum`` registers, ``u_bin_path.g_stage[2].tag``), and no random run is reported. The same check on a copy of R16's final database with
every RVT cell swapped back to its LVT twin failed with the same 826 registers, 18 SRAM inputs and 232 unpaired
registers, so the RVT cells are not the cause; nor is the machine's load, since that copy ran in 675 s. As ``equiv``
holds, the difference lies between the RTL and the synthesized netlist, whose only change since R14 is the SRAM
wrappers' clock gates. The cause was not found in this session; it stays open in ``signoff/pending`` with these
figures.

.. list-table:: Sign-off figures, R16 (R14 for comparison)
   :header-rows: 1

   * - figure
     - R14
     - R16
   * - setup WNS, worst mode and corner (ps)
     - +10.1 (SS)
     - +14.8 (SS)
   * - hold WNS at FF, TT, SS (ps)
     - +2.9, +8.6, +12.3
     - +1.0, +9.1, +18.5
   * - clock skew, port-register skew, from the sign-off (ps)
     - 69.8, 24.3
     - 65.2, 30.0
   * - power, of which SRAMs (mW)
     - 63.23, 51.21
     - 32.92, 22.92
   * - logic power (mW, goal at most 11.0)
     - 12.02
     - 10.00
   * - IR drop (%)
     - 0.94
     - 0.82
   * - cells placed, cell area (um2)
     - 94,449, 12,724
     - 93,588, 12,551
   * - coverage, lines and branches (%)
     - 99.6, 99.5
     - 99.6, 99.4
   * - mutants, all and control (%)
     - 93.3, 95.0
     - 93.3, 95.0

R17's sign-off command gave the same verdict, with the same items and figures (``SIGNOFF FAIL pimc (not signed off):
27 passed; failed: rtl``), and ``record`` wrote the same 17 figures to ``runs/signoff.csv`` as R16.

Own checks
----------

In R16, 15 of 19 steps passed. The three scan shift steps stopped at compilation, because the bench generator took
cell models only for LVT and SLVT cells::

  build/checks/scan_shift/pimc.v:93227: error: Unknown module type: DECAPx1_ASAP7_75t_R

and the clock-skew bad case (``backend_bad``) was not caught, because it delayed the clock gate with the most loads
on its output net, which after the new tree was an SRAM's gate, and the register skew leaves SRAM pins out. Commit
76924aa reads RVT cells in the generator and picks the gate with the most registers below it
(``u_cross_accum.u_mul_gate``, 1,086 registers: skew 136.7 ps, caught). On R16's final database the fixed scan shift
passed: every chain shifts intact, and a symbol after both resets gives 72 bins equal to the model.

In R17 all 19 steps passed (``own checks: 19 passed, 0 failed``), the scan shift among them, and the skew bad case
was caught. R17 started at 14:35:36 and ended at 15:14:01 UTC (38 minutes, exit status 2 for the sign-off verdict).

The other own checks of R16, equal in R17: utilization 58.5%; clock insertion and skew at SS 338.4 and 66.5 ps (TT 269.7 and 50.2,
FF 243.8 and 54.1); worst clock-pin slew 43.9 ps at SS, 38.9 at TT, 37.2 at FF, none over 60; SLVT share 4.7% (RVT
48.9%); the two-instance comparison within 7.4 ps at setup and 6.9 ps at hold on the bus, 2.5 ps on ``ahb_hrdata`` and
2.4 ps on ``scan_out``; the LEF abstract and its bad copies; the four-state run; the datapath report; the power
report.
