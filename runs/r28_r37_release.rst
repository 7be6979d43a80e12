R28 to R37: the registers kept by name, and release 1.2
=======================================================

Release 1.1.2 (ed43017, run R26) passed the sign-off's ``rtl`` check only with 232 RTL registers listed as
``[[retimed]]``: the 1,146 compare points behind them rested on 64 random runs of 20,000 cycles, and 1,109 of those
registers never changed in them. This record gives the synthesis probes that found which step took each group of
registers away from its RTL name, the register report and the two RTL changes it called for, the ``rtl`` check on
the new placed netlist, the power at placement, the release runs that stopped or failed (R28 to R37) and what each showed, and
R36, the release run of 9140b11, with R37 beside it through the ECO stage. R36 did not pass, so release 1.2 has no
passing release run.

The sign-off command was version 1.6d throughout. Probes ran from the working tree with their own build folders
under ``/var/cache/pimc``.

Synthesis probes
----------------

Each probe is ``flow/synth.tcl`` with one change, on the RTL of release 1.1.2 (the first three rows) or of release
1.2 (the last). "Named as in the RTL" compares each flip-flop's name with the names that the ``rtl`` check's own
reading of the RTL (``read_slang``, ``proc``, ``flatten``, ``opt_clean``; the script it wrote in R26's check folder,
run again here) gives the net that the register drives.

.. list-table:: Registers and cost at synthesis (Yosys ``stat``, SS LVT Liberty)
   :header-rows: 1

   * - synthesis
     - flip-flops
     - cells
     - area (um2)
     - flip-flops named as in the RTL
     - RTL registers with no flip-flop of their name
   * - release 1.1.2's (stock ``synth``; R26)
     - 9,413
     - 84,090
     - 24,454.9
     - 9,062
     - 535
   * - ``synth -nofsm -nordff``
     - 9,322
     - 83,868
     - 24,411.2
     - not counted
     - not counted
   * - spelled out, no ``fsm``, ``memory -nordff``, ``-keepdc`` on ``opt``, ``opt_expr`` and ``wreduce``
     - 9,597 (as many as the check's reading of the RTL)
     - 84,943
     - 24,586.1
     - 9,344
     - 253
   * - the same on release 1.2's RTL (committed, 2c62b02)
     - 9,471 (as many as the check's reading of the RTL)
     - 84,665
     - 24,525.0
     - 9,248
     - 223

So the steps were: ``fsm`` (``fsm_recode``) for the state registers, ``memory_dff`` for the registers in front of
the twiddle and program ROMs (it folds the address register into the read port, and ``memory_map`` rebuilds it on
the other side), and ``opt_merge`` and ``opt_dff`` for the equal and constant registers, which ``-keepdc`` stops
since none of the design's flip-flops has a defined initial value. ``-nordff`` alone removed more flip-flops than it
kept, as ``opt_dff`` then tied off the constant bits behind the ROMs. The cost of keeping every register is 58
flip-flops, 575 cells and 70 um2 (0.3%) against release 1.1.2's synthesis; the ``size`` figure stays far under its
limit (see R28). The 223 flip-flops not named as in the RTL drive a net that synthesis named otherwise (162 of them
a lane's ``addend`` for its multiplier's ``product``, 36 ``tn_delay`` for ``t0_delay``, 30 ``index`` for
``twiddle_index``); the check pairs them without help (below). An early renaming of every flip-flop right after
``proc`` made it worse (1,456 unnamed), since ``read_slang`` drives each register through a private
``$driver$`` net, and was dropped.

The register report
-------------------

``make register-report`` (``flow/register_report.tcl`` and ``scripts/register_report.py``) reads the RTL as written,
names every flip-flop bit after its net and runs the stock passes that the flow leaves out or restricts, logging
each register that they would merge, tie to a constant, recode or fold into a ROM. Seen failing on bad inputs: a
log line of a kind that it does not read (``Handling D = Q``) and a flip-flop that disappears with no line naming
it; both stop it with exit code 1.

On release 1.1.2's RTL it listed 64 carry-save carry bits (bits 0 and 1 of ``csa_carry`` in all 32 Booth units,
constant 0 or equal to a constant 0), twelve twiddle-index bits of the FFT engine (eight equal to another, four
constant), the copies and one-instance constants of design review R4-3 and R4-4, four state registers (``fsm``)
and four ROMs whose address register ``memory_dff`` folds. The RTL changes (2c62b02, design review R4-1 and R4-2):
the Booth units register only the carry bits above the two constant ones, with a final adder two bits narrower
and the two lowest sum bits passed straight on; the FFT engine keeps one step register for the twiddle indices of
products 1 and 2. A first version of the Booth change that registered the 64 bits away but kept the full-width
adder left 54 sum bits without a reader in synthesis while the check's reading of the RTL still had them; passing
the two lowest sum bits straight on removed that difference.

On release 1.2's RTL the report lists 19 lines: the four copies and seven constants that are kept (design review
R4-3, R4-4), the four state registers and the four ROMs. The bench (12 of 12), the unit benches, ``make formal``
and the sign-off's ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants`` checks passed on it in the working
tree before the release run (the same three surviving mutants as before).

The ``rtl`` check before the back end
-------------------------------------

A configuration that is not committed (``signoff/pimc.toml`` with ``odb`` set to ``build/flow/place.odb`` and no
``[[retimed]]`` entry) ran ``signoff run --only rtl`` on the placement stage's database of the new synthesis (scan
in): PASS in 102 s (R26's check took 1,539 s), with 98 of 98 outputs, 9,481 of 9,481 registers' next states, 9,471
of 9,471 registers' clocks and resets and 1,390 of 1,390 SRAM inputs proved, no item resting on random runs and an
empty ``points.txt``. The placement itself (``place.rpt``): 85,891 cells, 56.5% utilization, setup +1.2 ps at SS and
hold +9.1 ps at FF (R26's placement: 85,291, 56.3%, +0.9 and +9.3).

Power at placement
------------------

The sign-off's ``power`` check does not run at placement (``extraction found no routed net``), but it wrote the
workload's activity before it stopped. With that activity, each placed database was timed at SS in OpenROAD with
placement parasitics, its per-instance power written in the sign-off's table format, and ``scripts/power_report.py``
gave the groups. No clock tree is built at placement, so each gated clock is one net from its gate and the register
figures are far above the routed ones; the comparison is between the two placements only.

.. list-table:: Power at placement, SS, workload activity, mW
   :header-rows: 1

   * - group
     - release 1.1.2's placement (R26)
     - release 1.2's placement (probe)
   * - clock tree (gates at placement)
     - 0.391
     - 0.387
   * - registers
     - 10.261 (9,413)
     - 10.134 (9,471)
   * - combinational
     - 3.407
     - 3.454
   * - logic
     - 14.059
     - 13.976

The probe column is the synthesis of 2c62b02 (registers kept, RTL changes). The same measure on the placement of
1f347d7 (lanes mapped on their own) gave 14.299 mW of logic (registers 10.432, combinational 3.460, gates 0.407);
the placement of the later syntheses was not measured this way, and no routed power figure exists for release 1.2.

The kept registers cost no power that this measure can see: 58 more flip-flops, 0.13 mW less in the register group
and 0.05 mW more in combinational cells; by unit, the FFT engine drew 7.23 mW against 7.47 and the
cross-accumulator 2.82 against 2.67 (where within them was not traced). The 11.0 mW goal outside the SRAMs was not
at risk, so no clock gating was added.

R28: the first release run, stopped in the ECO stage
----------------------------------------------------

R28 was ``make signoff`` from a clean clone of 1273988 (the register changes above) with ``build/`` linked to an
empty folder, an empty ``HOME`` and ``SIGNOFF_ARGS=--record``, started 07:55:35 UTC; R29, ``make eco`` from another
clean clone and empty folder, started beside it two seconds later.

Synthesis to placement repeated the probe above. The clock-tree stage ended at -20.8 ps setup at SS (R26: +17.5):
its repair stopped at -18.8 ps on ``u_cross_accum.entry[13].u_lane.addend[0]_reg`` to ``partial[23]_reg``, the
lane's accumulate path, and its hold repair then stopped at -21.6 ps on a scan-in pin. After global routing the
same path was at -51.5 ps (R26's worst: -4.3 ps, also a lane's accumulate path), after detailed routing at -14.9 ps,
and the first ECO round left it at -14.8 ps (hold +9.2 ps at FF).

What the path is, read from R28's and R26's databases in OpenROAD:

- Its logic is about thirty cells deep, nearly all SLVT already: a ripple chain of ``MAJ``, ``AND2`` and ``AO21``
  cells for a 24-bit addition that the RTL writes as a parallel prefix adder (``prefix_add``). R26's lanes had the
  same structure.
- Lane 13's cells were stretched over 60 um in y in R28 (the partial-sum registers from y 146 to 207 um, part of the
  carry chain in the channel between two northern SRAMs), against 30 um in R26; the path's wire between its two ends
  ran about 127 um against 42 um.
- Its capture clock (the lanes' sum clock gate) arrived 36 ps before its launch clock (the multipliers' clock gate)
  in R28's clock tree, against 20 ps in R26's: the balancing gave the sum gate's feed two delay cells where R26's had
  three.

Why the adder is a ripple chain: ABC maps each module against its own worst path in its own delay model, with the
650 ps target. In the cross-accumulator that path was 3,288 ps (``stime -p``: a control net that fans out to about
300 loads, which ABC sees before any buffering), so the target could not bind and every other path of the unit,
the fifteen accumulate adders among them, was mapped for area. Mapping each lane in an ABC run of its own
(``keep_hierarchy`` on the lane modules through ABC, flattened into their unit right after) made the lane's own
paths its worst (735 ps in ABC's model). On the synthesized netlist with no wires and ideal clocks at SS, every
lane's accumulate path then had +104 ps, where the unit-wide mapping had given -49 ps (lane 13), +5 ps (lane 5) and
+35 ps (lane 0). The cost: 789 cells and 55 um2 (85,454 cells, 24,579.6 um2). The other units' ABC runs have worst
paths above the target in the same way (FFT engine 1,254 ps, bin path 1,121 ps, solver 935 ps in ABC's model); their
paths closed in R26 and were left as they are.

R28 ran on. Its ECO stage ran three rounds and the final step and failed after 133 minutes of the run:
``the ECO stage ends with setup_wns_slow_ps at -14.9`` and ``the ECO stage ends with 48 max_slew_violations``
(the leakage recovery's own check failed with them). R29 was stopped in detailed routing at 09:21, since the
release candidate was to change.

R30: the solver's adder
-----------------------

R30 and R31 were ``make signoff`` and ``make eco`` of 1f347d7 (the lanes mapped on their own), from clean clones and
empty build folders, started at 09:34:53 and 09:34:55. The ``rtl`` check on the placed netlist of that synthesis
passed in 105 s with every output, register and SRAM input proved. R30's placement ended at -7.0 ps setup at SS and
its clock-tree stage at -14.8 ps, both on the solver's adder (``u_solver.u_add.swap_1_reg`` to ``lead_2[1]_reg``),
with the lanes out of the ten worst paths and hold at +12.1 ps at FF. On the synthesized netlist with no wires that
path had -140 ps (release 1.1.2's synthesis: -50 ps): a ripple chain of seven ``MAJx2`` cells and wide ``OR`` gates,
for the same reason as the lanes. Both runs were stopped at 10:14. The next synthesis maps the cross-accumulator's
update units and the solver's floating-point units (``f24_add``, ``f24_mul``, ``f24_rcp``, ``f24_to_int``,
``f24_align``) on their own as well: on the netlist with no wires the solver's adder path then had +91 ps and the
worst register path of the design -35.7 ps (``u_solver.u_regs.write_data``, a net that placement buffers; release
1.1.2's synthesis: -74.8 ps), for 86,046 cells and 24,612 um2. Mapping the FFT engine's and bin path's two-product
units apart too was tried on the same netlist and left out: it took 1,627 more cells and lowered the FFT engine's
worst path from +112 to +93 ps.

R32 and R33: one tie cell for every constant pin
------------------------------------------------

R32 and R33 were the same two builds of 5569a91, started at 10:17:40 and 10:17:42, and stopped at 10:21 in global
placement, when R28's routed design showed why its ECO stage had also failed on slew. Read in a new session from
R28's failed ECO database and parasitics, all 48 pins over the slew limit were D pins of the lane multipliers'
carry-save registers (``csa_carry[2]``, ``[3]`` and ``[5]`` of each lane and ``[4]`` of three, up to 0.58 ns
against 0.32 ns at SS). Their input is constant: ABC's SAT sweeping proves those carry bits 0, beyond what the stock passes
and the register report's passes find, and the synthesis keeps the registers. ``hilomap -singleton`` had tied all of
them, with the other constant pins of the unit, to one tie cell (76 loads in the largest unit). Release 1.1.2's synthesis had removed those registers, so
its tie cell drove few loads. The synthesis now gives each constant pin a tie cell of its own (143 cells, one load
each; 86,177 cells in all); the register report lists the 96 flip-flops with a tied D pin (design review R4-5).

R34 and R35: the clock-pin slew after the repair
------------------------------------------------

R34 and R35 were the two builds of d5ed018 (a tie cell for every constant pin), started at 10:22:00 and 10:22:02.
The ``rtl`` check on the placement stage's database, which was the same file in the working tree as in R34, passed
in 99 s with 98 of 98 outputs, 9,481 of 9,481 registers' next states, 9,471 of 9,471 clocks and resets and 1,390
of 1,390 SRAM inputs proved. R34's placement ended at +1.5 ps setup at SS and +9.0 ps hold at FF (a lane's
accumulate path, then the bin path and the solver's register file, all within 3 ps). Its clock-tree stage ended at
-0.9 ps setup and +10.1 ps hold, and then failed on the stage's own bound: ``the worst clock-pin slew is 45.4 ps,
above 45``. The tree as built had 44.7 ps after three rounds of splitting slow leaves; the timing repair (218
buffers and the hold buffers), its legalization and the mirroring moved sinks and pins after that. The stage now
splits again, after the mirroring, every leaf whose pin passes the bound (the split puts a second buffer at the
same level beside the first, so no sink's depth changes). R35 was stopped at 10:59.

R36 and R37: the update unit's overflow path
--------------------------------------------

R36 was ``make signoff`` of 9140b11 from a clean clone with ``build/`` linked to an empty folder, an empty ``HOME``
and ``SIGNOFF_ARGS=--record``, started at 10:59:08; R37, ``make eco`` of the same commit from another clean clone and
empty folder, started at 10:59:10. The working tree ran the same clock-tree stage and global route from its own copy
of the same placement ahead of them, which showed each stage's result early; the figures below are R36's.

.. list-table:: R36 by stage, at SS (setup) and FF (hold)
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - worst setup path
   * - placement
     - +1.5
     - +9.0
     - ``u_cross_accum.entry[11].u_lane.addend[0]_reg`` to ``sum[22]_reg``
   * - clock tree
     - +0.7
     - +11.2
     - ``entry[2].u_lane.addend[2]_reg`` to ``sum[23]_reg``, with a 90 ps hold buffer on it
   * - global route
     - -16.3
     - +6.5
     - ``update[0].u_update.product[11]_reg`` to ``last_overflow_reg``
   * - detailed route
     - -8.7
     - -8.0
     - ``update[0].u_update.product[10]_reg`` to ``last_overflow_reg``
   * - ECO round 1
     - -8.6
     - +9.4
     - the same; slew violations 32 before the round, 0 after

The clock-tree stage split one leaf again after the repair (clock-pin slew 43.5 ps; insertion 301.9 ps and skew
57.5 ps at SS). The ECO round's setup repair (Vt swap, sizing, buffering) found three endpoints, resized one cell and
left the path at -8.6 ps. The path runs from the update unit's product register through the rounding term's AND
tree and a ripple chain of ``MAJx2`` cells to the overflow flag: the update unit's own ABC run has a worst path of
780 ps in ABC's model, over the 650 ps target, so the target does not bind in it either (the solver's adder unit's
run: 1,120 ps). Mapping every ``prefix_add`` instance in an ABC run of its own was tried on the synthesized netlist
with no wires and made the worst paths far worse (-147 ps into the lanes' sums, -333 ps into the solver's register
halves), since each run takes its adder's inputs as arriving at time 0 and its outputs as due at the target.

Rounds 2 and 3 and the final step left the path where it was, and R36 failed after 133.6 minutes, at 13:12:45:
``the ECO stage ends with setup_wns_slow_ps at -8.6``, the only error; after its leakage recovery (46,898 cells in RVT) hold was +9.9 ps at FF in both modes, with no slew or capacitance violation. It built no final database, so no sign-off check ran.

A repair with every move of the resizer (buffer removal, pin swaps, cloning and load splitting as well, and the
last gasp), run in a session of its own on R36's first-round database and parasitics, found the one endpoint at
-8.6 ps and had not finished it after 35 minutes; it was stopped.

R36 and R37 repeated each other: synthesis, floorplan, global placement, placement, clock tree, detailed route and
the first ECO round's state file are equal (the global route database, the parasitics' date lines and the route
logs differ). R37 was stopped in the ECO stage's second round at 12:47.
