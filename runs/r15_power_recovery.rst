R15: power recovery for release 1.1, development run and the measurements behind it
===================================================================================

Release 1.0 (run R14) draws 63.2 mW at SS under the bench's workload, against the specification's goals of 40.0 mW
in all and 11.0 mW outside the SRAMs. This record gives where the power went, the three changes that were measured
on the R14 database before any new run, and the development run R15 that took the changed design from synthesis
through the ECO stage.

Where the power of R14 went
---------------------------

``scripts/power_report.py`` reads the sign-off power check's per-instance table, the final netlist and the
workload's activity. The clock tree is the flow's own ``clk_*`` cells, the tree builder's ``clkbuf*`` and
``clkload*`` cells and the clock gates. A cell whose name lost its unit in synthesis counts with the nearest named
cell that it drives. On R14::

  group                  cells  internal  switching  leakage    total (mW)
  srams                     10    29.761      0.164    1.289   31.214
  clock tree              1640     3.363      1.466    0.624    5.453
  registers               9413     2.278      0.198    0.244    2.720
  combinational          83396     1.346      1.618    0.884    3.848
  sram adders                                                  20.000
  logic                                                        12.021
  all                                                          63.235

  leakage by threshold voltage   SLVT 2,664 cells 0.727 mW   LVT 91,785 cells 1.024 mW   SRAMs 1.289 mW

The sign-off counts each SRAM's Liberty power (3.12 mW, of which 2.98 mW is the clock pin's internal power on every
edge and 0.13 mW leakage) and adds the specification's 2.0 mW to it, 5.12 mW in all. Each SRAM clock toggled every
cycle, while the chip enables were high in 0 to 8.1% of the cycles.

The registers were already behind clock gates where their units idle::

  unit            registers  behind a gate  share of cycles clocked
  u_fft_engine         3204          93.9%                    20.6%
  u_cross_accum        2601          97.2%                     6.8%
  u_bin_path           1675          90.6%                    13.2%
  u_solver             1598          93.9%                    20.5%
  u_config_cdc           75           0.0%                   100.0%
  u_status_cdc           37           0.0%                   100.0%
  u_status_counts        26           0.0%                   100.0%

The free registers are the north pin registers of the basis samples (kept free so that no pin reaches a gate
enable), the configuration and STATUS bundles of the two handshakes (whose capture the crossing check reads as
qualified by the synchronized toggle), the error counters and the control state of each unit. Gating them would
save at most their clock-pin power, about 1.1 uW a register, or some 0.7 mW for all of them, and every bundle would
need a gate whose enable comes from a synchronizer. No register gate was added. The multiplier operand registers of
the accumulator, the FFT, the solver and the subtract sit behind the gates of their stages, so their products switch
only when a result is taken; operand isolation would add logic to save part of the 1.6 mW of switching power that
all combinational cells draw together, and was not done.

Measurements on the R14 database
--------------------------------

Each change below was applied to the routed and extracted R14 database in an OpenSTA session at SS with the
workload's activity, to judge it before the flow was changed. The clock tree was changed by swapping masters, so the
wires are those of R14.

.. list-table:: Clock tree drivers, SS, insertion delay with OCV (not the own check's figure)
   :header-rows: 1

   * - change
     - insertion (ps)
     - setup WNS (ps)
     - clock tree power (mW)
   * - none (R14)
     - 357.2
     - +10.1
     - 5.45
   * - leaves BUFx16f to the same size in LVT
     - 375.5
     - -87.7
     - 4.32
   * - leaves to BUFx12 LVT
     - 382.0
     - -284.3
     - 3.94
   * - leaves to BUFx8 SLVT
     - 365.3
     - +4.3
     - 4.17
   * - branch drivers BUFx24 to BUFx12 SLVT
     - 349.1
     - +11.5
     - 5.02
   * - leaves, branch drivers and feeds to BUFx12 SLVT, local drivers to BUFx16f SLVT
     - 345.6
     - +12.5
     - 4.14

LVT tree cells save the SLVT leakage (0.55 mW in the gated leaves alone) but add 18 to 25 ps of insertion delay
against 9.8 ps of margin, so the tree stays SLVT. Smaller drivers load the strands less: BUFx12 in place of the
BUFx24 branch drivers and the BUFx16f feeds and leaves took 11.6 ps off the insertion delay and 1.3 mW off the
tree. That is the tree of release 1.1.

Leakage recovery to RVT (``flow/leakage.tcl``), on the same database: logic cells off the clock network whose worst
output slack is above a threshold take their RVT twin, which has the same layout and 15% of the LVT leakage, and
cells next to a path that falls below 20 ps go back. The first version reverted only the cells on such a path, and
the setup WNS fell from +10.1 to +9.3 ps, because the timer carries the slowest slew at a pin onward from any of its
inputs and loads. Reverting also the cells that load the path's nets and drive its cells' other inputs kept the WNS
at +10.1 ps::

  leakage recovery above 200 ps: 34448 cells to RVT, 158 back to LVT, 34290 in RVT, setup WNS 10.1 ps
  leakage recovery above 120 ps: 12631 cells to RVT, 3181 back to LVT, 43740 in RVT, setup WNS 10.1 ps
  leakage recovery above 80 ps: 15020 cells to RVT, 12952 back to LVT, 45808 in RVT, setup WNS 10.1 ps
  leakage recovery above 50 ps: 24723 cells to RVT, 29600 back to LVT, 40931 in RVT, setup WNS 10.1 ps

A 50 ps batch took back more than it gave, so the flow stops at 80 ps. Combinational power fell from 3.69 to
3.09 mW in the earlier version with 58,500 cells in RVT.

The SRAM clocks were gated in the RTL (the wrapper's clock gate takes the chip enable as its enable and ``scan_en``
as its test enable), which the bench passes unchanged; its saving shows only with a new netlist and activity.

Run R15
-------

R15 ran the changed RTL and scripts from synthesis in the development tree, with the threads pinned as in R14.

.. list-table:: Stages of R15 against R14, SS setup and FF hold, clock figures on the stage's parasitics
   :header-rows: 1

   * - stage
     - R14
     - R15
   * - placement: cells, setup, hold (ps)
     - 85,358, +2.3, +9.3
     - 85,291, +0.9, +9.3
   * - tree: insertion, skew, clock-pin slew (ps)
     - 320.5, 46.8, 41.1
     - 312.4, 38.3, 41.8
   * - global route: overflow, setup, hold (ps)
     - 0, -29.3, -1.2
     - 0, -4.3, +0.1
   * - detailed route: violations, setup, hold (ps)
     - 0, +3.3, -6.5
     - 0, +6.7, -3.8

The ECO stage of R15 first moved 45,750 cells to RVT with the setup WNS unchanged at +6.7 ps and the hold at FF
improved from -3.8 to -1.1 ps, then stopped at its filler placement::

  [ERROR DPL-0050] No fillers found for RVTN.

The placer fills beside each cell with filler of the cell's own implant, and the filler list held LVT and SLVT cells
only. With RVT filler added, the ECO stage ran again on the R15 route database: one round, setup +14.8 ps at SS,
hold +1.0 ps at FF, no slew or capacitance miss. The hold margin of the round was then raised from 5 to 10 ps, since
its buffers are placed on the route's parasitics and lose some of their margin once the nets are routed again.

The resizer stopped again in the ECO round, on another net::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin '_077872_/Y' and net '_013020_' at grid
  (137655, 93195): found route to 1 pins, expected 2

In R14 it had stopped on ``net12244``, driven by a cell cloned in the route stage's repairs, which ran before the
route stage opened its incremental global route, so that the router never saw the cloned net. The route stage now
opens the session first. Net ``_013020_`` of R15 is another case: its driver's pin spans the boundary of two
gcells (M1 from x 137.880 to 138.276 um, gcell boundary at 137.94 um), and its guides cover the gcells of all three
of its pins. The stop comes from the resizer's reading of a route that is complete, and the flow cannot remove it;
the ECO stage reports it and leaves slew and capacitance to the next round's extraction, which found no miss.
