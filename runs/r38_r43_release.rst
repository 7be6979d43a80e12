R38 to R43: the solver's record, the adders' mapping, the derated clock tree and release 1.2
==========================================================================================

Release 1.2 joins the work of run record R28 to R37 (every RTL register kept by name, no ``[[retimed]]`` list) with
three changes: a solve no longer reads a record that a write-back of the same RB is rewriting, synthesis no longer
turns the prefix adders into ripple chains, and the clock report holds insertion and skew with the constraints'
derates, for which the clock tree was balanced again. R38 is the set of probes that led to the last two. R39 to R42
are release runs that failed or were stopped, each with the flow fix that followed, and R43 is the release run.

The sign-off command was version 1.6d throughout. Probes ran from clean clones or the working tree, each with its
own build folder under ``/var/cache/pimc``.

The solver's record
-------------------

The solver reads a record in 16 single-accumulator reads at the lowest priority of the record port. A write-back of
the same RB, which has priority, could rewrite the record's four words between two of those reads, so the solve
used half of each record: a pivot could fail on two well-conditioned records, and weights of neither record were
written until the RB was solved again. The solver's unit bench now drives a second write-back of the RB at 29
offsets around the solve's first read, with and without fetch stalls, for three and two branches (364ede5). On the
RTL before the mend it failed::

   verilator, 3 branches, write-back during the record reads: failed (42 solves read the record across the
   write-back, 40 errors: 26 weight sets of neither record, 14 pivot failures)
   ERROR: RB 31 wrote weights 7fff80007fff7fffe039800000000000, record A's are 3f4580a43e1fa40c2407dcee00000000
   and record B's a0c09eb9098ea2b4e039598500000000

The mend (637c1ac) drops the solve, with no weights written and nothing counted, when the write-back lists the RB
that the solver is reading; the listing has already put the RB back on the list, so it is solved again from the new
record. The comparison is registered and only joins the existing abort. With it the new cases pass (``0 errors`` for
both branch counts), as do the solver's other rounds and broken modes, ``make unit``, the bench (12 of 12),
``make xcheck`` and ``make formal``. The clear sequence and the weight fetch were read for the same hazard and left
as they are: the clear aborts the solver before its first write and empties the list, and the fetch's two reads are
back to back at the top priority.

The adders' mapping
-------------------

The ECO stage of R36 stopped at -8.6 ps on the update unit's overflow path, a ripple chain of ``MAJx2`` cells. The
update unit's ABC input, kept with ``abc -nocleanup``, has 23 levels as written (the Sklansky adder); the ABC script's
``dc2``, which rewrites without keeping levels, takes it to 79. ``map -D 650`` then cannot meet its target, and the
target no longer binds. The same ABC inputs mapped with the flow's script and without ``dc2``, ABC's own timing:

.. list-table:: ABC runs with and without ``dc2`` (``stime`` after sizing, SS LVT)
   :header-rows: 1

   * - module
     - with ``dc2`` (ps)
     - without (ps)
   * - update unit
     - 768.4
     - 539.7
   * - lane
     - 677.8 to 692.6
     - 512.0 to 562.9
   * - solver adder, multiplier, reciprocal, conversion
     - 698.4, 747.1, 740.4, 745.0
     - 639.7, 634.4, 448.8, 649.3
   * - bin path
     - 716.1
     - 646.6
   * - every run, cell area
     - 8,048.8 um2
     - 8,126.3 um2

Without ``dc2`` the cross-accumulator's lanes and update units need no ABC runs of their own; the solver's
floating-point units keep theirs, which gives the solver 15 ps more on the netlist with no wires. Whole synthesis,
timed on the netlist with no wires at SS with the constraints' derates and uncertainty:

.. list-table:: Synthesis variants (f3d9d0f is the last row)
   :header-rows: 1

   * - variant
     - WNS (ps)
     - worst unit
     - cells
     - area (um2)
   * - 97af97c (with ``dc2``)
     - -35.7
     - solver, then the update unit's overflow path at -18.0
     - 86,177
     - 24,618.1
   * - no ``dc2``, every arithmetic unit mapped alone
     - +57.5
     - solver
     - 86,969
     - 24,695.6
   * - no ``dc2``, no unit mapped alone
     - +43.6
     - solver (80 endpoints under 50 ps)
     - 86,242
     - 24,652.1
   * - no ``dc2``, the solver's units mapped alone
     - +58.9
     - solver; cross-accumulator +219.3
     - 86,504
     - 24,666.8

The trial build of f3d9d0f (a clean clone, ``make route-global``, 49 minutes) gave setup +1.0 ps after placement,
+16.1 ps after the clock tree and +4.4 ps after global routing at SS (R36: +1.5, +0.7 and -16.3), with no
overflow; the worst paths after global routing were spread over the lanes, the FFT products, the solver and the
bin path.

The derated clock tree
----------------------

The clock report had removed the derates before reading the arrivals. With the constraints' 5% derates and CRPR,
insertion is the latest late arrival at a register or SRAM clock pin, and skew is taken between sinks that share a
data path, late at the source and early at the target, less the CRPR at their last common tree pin. The timer's own
``report_clock_skew`` ends its worst clk pair on a clock gate's clock pin (193 ps), which is no sink, so the report
holds its own figure to the timer's only where the timer's target is a sink.

On the trial's clock tree the stage's own figures without derates were 308.6 ps insertion and 58.3 ps skew; derated,
330.2 ps and 86.6 ps (from ``u_cross_accum.entry[3].u_lane.partial[11]_reg`` at 315.9 ps late to
``u_cross_accum.odd_queue[38]_reg`` at 225.5 ps early, CRPR 3.8 ps). The derates add about 40 ps to the sinks' own
spread. The entries' balancing brings each gate's mean to the latest entry's, but the leaves below one gate stay up
to 45 ps apart, and a sink tapped off a net that also feeds buffers comes earliest (254 ps, against a median of
289 ps). Three attempts, each a clock-tree stage on the trial's placement:

.. list-table:: Clock-tree probes on the trial's placement (SS)
   :header-rows: 1

   * - attempt
     - spread without derates (ps)
     - derated insertion (ps)
     - derated skew (ps)
     - cells
   * - the tree as before
     - 58.3
     - 330.2
     - 86.6
     - 94,657 (after global routing)
   * - leaves brought to the median, whole leaves only
     - 58.3
     - 330.2
     - 86.8
     - 94,561
   * - leaves to the 85th percentile, taken again each round
     - stopped: the target rose from 289.3 to 307.6 ps in three rounds
     -
     -
     -
   * - leaves and tapped sinks to the 95th percentile, taken once
     - 30.0
     - 330.2
     - 65.8
     - 94,974

The last is the flow's (b6f6c58): after the entries' balancing, each leaf whose mean latency at the slow corner is
more than 9 ps below the 95th percentile gets a chain of delay cells at its driver's input, and each tapped sink one
at its own clock pin, in three rounds. Its worst pair then ends on an SRAM clock pin (``g_branch2.u_cap2_a``), which
the leaves' balancing leaves to the entries' balancing. Setup after the stage was +19.2 ps and hold +8.7 ps.

R39 to R42: release runs that failed or were stopped
----------------------------------------------------

Each was ``make signoff`` from a clean clone with an empty ``HOME`` and ``SIGNOFF_ARGS=--record``.

**R39** (b6f6c58, ``build/`` linked to an empty folder, started 22:46:56 UTC). Synthesis gave 86,387 cells, placement
86,856 cells with setup +1.2 ps at SS. The clock-tree stage's leaf balancing found 323 of 814 leaves and tapped
sinks early against a target of 285.5 ps; as built, the clock report read 330.6 ps of derated insertion and 68.4 ps
of derated skew at SS. After global routing setup was +11.0 ps and hold +10.0 ps, with no overflow. Detailed
routing left setup at -30.1 ps, from a capture unit's read select to the FFT engine's read word::

   u_fft_engine.branch_capture[0].u_capture.fft_read_select[0]_reg -> u_fft_engine.read_word[19]_reg  -30.14
   place6922/Y (BUFx24, fanout 128) ... _127116_/Y (AO22x1, 10.3 fF, 170 ps) ... read_word[19]_reg/D

The path crosses the die through the read multiplexer of the three capture SRAM pairs, and its wires came out longer
than the global routes had them. On the routed database with extracted parasitics the clock report read 324.0 ps
and 75.9 ps. The ECO stage's first round resized 32 cells, added 26 hold buffers and one repeater, and stopped::

   [INFO DPL-0035]  hold16306
   [INFO DPL-0035]  wire16327
   [ERROR DPL-0036] Detailed placement failed.

since a round locks every unchanged cell and the fill beyond 3 um along the row and one row up and down. Fix
(21b8678): a failed legalization clears fill within 30 um and three rows of every changed cell and places again.
R39 ended at 00:10:58 after 84 minutes.

**R40** (e400dc4, leaves balanced up to the 99th percentile in place of the 95th; empty folder, started 23:34:40
beside R39). After global routing setup was +13.6 ps, and after detailed routing -11.7 ps, but the derated skew on
the routed database was 87.8 ps, from ``u_fft_engine.spec_wdata[7]_reg`` (337.7 ps late) to the SRAM
``u_cap0_a.u_macro`` (246.3 ps early): raising the registers further left the SRAM clock pins, which only the
entries' balancing moves, behind. It was stopped in its first ECO round at 01:05, and the 95th percentile stays.

**R41** (21b8678, ``build/`` linked to a copy of R39's stages through detailed routing, whose digests are
unchanged; started 00:22:11). The first round's legalization failed as in R39 and passed in the wider windows
(18,616 fill cells cleared and 18,632 placed), but setup fell from -30.1 to -44.3 ps: the round's
``repair_design`` had buffered a long wire on another read-word path with an HB1xp67, a hold cell that the flow
frees for hold repair only::

   wire16327/Y (HB1xp67_ASAP7_75t_L)  19.94 fF  slew 376.80  delay 174.24
   u_fft_engine.branch_capture[2].u_capture.fft_read_select[0]_reg -> u_fft_engine.read_word[31]_reg  -44.28

Fix (b40c406): each round sets the hold cells dont_use around its setup repair and its ``repair_design`` and frees
them for its hold repair. R41 was stopped in its second round.

**R42** (8ea1c57, the same two ECO fixes on e400dc4, with a copy of R40's stages; started 01:05:13) was stopped
after five minutes, once R40's routed skew was read. A first start of R43 beside R41's leftover session and R42
was killed by the kernel at 01:08 when the three ECO sessions (about 20 GB each) ran out of memory; R43 was
started again from the same stages without its ECO files.

R43: the release run
--------------------

``make signoff`` from a clean clone of b40c406 with an empty ``HOME`` and ``SIGNOFF_ARGS=--record``, with ``build/``
linked to a copy of R39's stages through detailed routing (synthesis to the route's parasitics, with their stamps;
the ECO files left out). b40c406 differs from b6f6c58 in ``flow/eco.tcl`` alone, so every stamp up to the route
was equal and the run started at the ECO stage, at 01:18:25 UTC.

.. list-table:: ECO stage (``build/flow/reports/eco.rpt``), ps
   :header-rows: 1

   * - state after
     - setup at SS
     - hold at FF
     - hold at FF, shift
     - clock skew, no derates
     - insertion, no derates
     - slew, capacitance violations
   * - detailed route
     - -30.1
     - -0.5
     -
     - 40.4
     - 301.1
     - 0, 0
   * - round 1
     - +15.1
     - +10.1
     -
     - 40.4
     - 301.1
     - 0, 0
   * - leakage recovery
     - +15.1
     - +10.3
     - +10.3
     - 40.4
     - 301.1
     - 0, 0

Round 1's legalization failed first and passed in the wider windows (18,616 fill cells cleared, 18,632 placed),
and its 75 new, resized or moved cells and 2,733 nets were routed again with no violation. The round's setup repair
(Vt swap, sizing and buffering, with the hold cells barred) brought the read-word paths to +15.1 ps; round 2 found
every target met. The leakage recovery left 46,451 cells RVT.

The run ended at 02:42:26 after 84 minutes, with ``own checks: 19 passed, 0 failed``. The sign-off gave ``SIGNOFF PASS pimc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults,
record``. ``lock`` was not applicable because the clone lay outside the working folder that holds the lock;
``signoff run --only lock`` in the working tree passed. Figures: power 32.81 mW, 9.98 mW outside the SRAMs; setup
+15.1 ps at SS (``u_bin_path.u_subtract.g_branch[0].u_im.a1[13]_reg`` to ``u_re.csa_carry[17]_reg``), hold
+10.3 ps at FF in both modes; IR drop 0.64%; the ``rtl`` check proved 98 of 98 outputs, 9,482 of 9,482 registers'
next states and 1,390 of 1,390 SRAM inputs with no ``[[retimed]]`` list and no point left to random runs; coverage
99.6% of lines and 99.4% of branches; mutants 28 of 30 and 19 of 20, with the three survivors of earlier releases.
The own clock report, on the final database with its parasitics:

.. list-table:: ``make clock-report``, func mode (shift equal), ps
   :header-rows: 1

   * - corner
     - earliest (early)
     - mean
     - latest (late)
     - skew with CRPR
   * - SS
     - 239.0
     - 279.0
     - 324.0
     - 75.7
   * - TT
     - 191.4
     - 224.4
     - 263.7
     - 67.9
   * - FF
     - 166.0
     - 195.4
     - 235.3
     - 65.0

The skew at SS runs from ``u_solver.u_regs.entries[132]_reg`` (319.6 ps late) to ``u_solver.operand_align[18]_reg``
(240.2 ps early), CRPR 3.6 ps. The latest sink is a lane register whose leaf follows one delay cell of the leaf
balancing. Excerpts are in ``r43_excerpts.txt``.

Not run or not checked: no build of b40c406 from an empty folder, and no second build beside R43; the stages that R43
took from R39 were built from an empty folder by b6f6c58, whose flow up to the route is the same. The solver's
own timing probe (``tests/unit/solver/timing.sh delay``, a stand-alone synthesis of the solver outside the flow and
CI) reads -6.9 ps with the mend against +12.4 ps without it, in a path inside the adder that the mend does not touch;
the flow's netlist of the same RTL meets timing.
