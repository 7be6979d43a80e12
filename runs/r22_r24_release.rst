R22 to R24: the scan-enable tree, the rtl check's retimed registers, and release 1.1.1
=======================================================================================

Run R21 rebuilt release 1.1 from R19's stages with the ECO stage of cc4e640 and failed the sign-off's ``electrical``
check on four SE pins of the FFT engine's clock gates (0.337 ns against the kit's 0.32 ns at SS). R22 is the set of
probes that found the cause and tried the fixes, and the probes of the rtl check that the sign-off command's own note
pointed to. R23 was ``make signoff`` of the result from an empty build folder; it stopped in the ECO stage. R24 is
the release run of release 1.1.1, SIGNOFF PASS.

The sign-off command was version 1.6d throughout, as in runs R14 to R21. Each probe ran from a scratch copy of the
tree, with its own build folder under ``/var/cache/pimc``; each ``signoff run --only`` had its own ``--out``.

The scan-enable tree
--------------------

Read on R21's final database and parasitics in a new OpenROAD session:

- The four pins hang on one net of the ``scan_en`` tree, ``net12099``: a BUFx8 driver (``wire12108``), 56 loads, 31 fF
  of wire. 52 loads are flip-flops within 20 um of the driver; the four clock gates stand 40 to 75 um away, where
  the clock tree stage put them beside their registers' clock root after the scan-enable tree was built at
  placement. The slew is 155 ps at the driver and 287 to 337 ps at the loads, 316 ps at FF: mostly the wire.
- Above the driver, the tree is a chain of BUFx8 repeaters with 44 to 66 loads each, two of them RVT after the
  leakage recovery: a buffer whose outputs have no timed path (``scan_en`` is held by case analysis in both modes)
  passed the recovery's slack test at any threshold.
- On R21's routed database (before the ECO stage) the same pins stood at 373 to 380 ps, with 13 pins over the
  limit in all, all on this net. The repair after global routing had left them alone: ``repair_design`` skips nets
  under case analysis.
- In R21's ECO stage the session's own timer counted 0 slew violations after its round, while a new session on the
  same saved database and parasitics counted 4. The ECO stage took the 0.

The fixes in 1d19ca3, each tried on R19's stages (release 1.1.1 keeps the ECO stage's and the leakage recovery's, and
leaves out the route stage's, see R24):

.. list-table:: Probes of the scan-enable fixes
   :header-rows: 1

   * - probe
     - what ran
     - result
   * - route stage
     - ``route_global`` and ``route`` of 1d19ca3's ``route.tcl`` (``scan_en`` freed from case analysis for the
       repair after global routing, as at placement) from R19's clock-tree database, six routing threads
     - the repair found 4 slew violations (3 in R19) and buffered them; detailed routing 0 violations; setup
       +1.2 ps at SS and hold -5.6 ps at FF before the ECO stage (R19: +4.6, -4.8); in a new session 0 slew
       violations, worst load of the scan-enable tree 253 ps (R19: 380 ps)
   * - ECO stage
     - the ECO stage of 1d19ca3 on R19's routed database (the route of R21)
     - leakage recovery left the tree's buffers LVT (45,833 cells RVT, 156 fewer than R21); 23 tree loads over the
       288 ps target, all on ``net12099``, got one BUFx8 at their centroid; one round: setup +14.9 ps at SS, hold
       +1.3 ps at FF, in a new session 0 slew and 0 capacitance violations; the four gates' SE pins at 105 ps,
       worst tree load 239 ps
   * - bad input
     - ``check-backend-bad``'s new case: the tree buffer with the most loads (``load_slew12075``, 69 loads) made a
       BUFx2 on the ECO probe's database and parasitics
     - the electrical check reported 70 pins over their limit and 69 tree loads over the target: caught

The ECO stage's ``repair_design`` still stops on RSZ-0074 at net ``_013020_`` (as in R15 to R21); the round's
extraction then shows what remains, and now from a session of its own.

Repeatability
-------------

- Synthesis, floorplan, global placement and placement repeated to the byte in R16, R19 and R22 (all from empty
  build folders).
- The clock-tree stage did not: its databases differ in bytes in all three runs, and their DEF files differ in one
  cell's orientation (``_098289_``, FN in R16 and R22, N in R19), with logs equal line for line. Its cause was not
  found.
- Four runs of pin access and global routing from R19's clock-tree database, two with one thread for the global
  router and two with four, gave 799,345 vias and 801,365 um each, as did R19's and R22's own route stages. R22
  (``make route`` of 101bbe3 from an empty build folder) then repeated R19's detailed routing line for line in its
  log: 662,278 um, 894,705 vias, 0 violations, and the same timing figures. R16's global route gave 799,314 vias;
  what made it differ is not known, and the one-cell difference of the clock-tree stage did not change the route.

So the stages now repeat in their figures from the clock tree on, but not to the byte, and R16's route was not
repeated; R23 is the evidence that a rebuild from nothing passes.

The rtl check
-------------

- Tried again on R16's layout (``--only rtl``, 441 s): the same result as in R18, 4 of 6 items passed, 232 RTL and
  217 final registers without a partner, 826 registers and 18 SRAM address inputs failed. The command's note says:
  "if synthesis moved or recoded them, keep their names or list them in [[retimed]]" (``signoff help logic``).
- With those 232 registers of the RTL listed bit by bit under ``[[retimed]]`` in ``signoff/pimc.toml``, with the
  reason, on the same layout (493 s): PASS, 7 of 7 items. Notes of the run: 1,147 of 29,246 compare points rest on
  the check's 20,000 random cycles rather than a proof (the 18 SRAM address inputs among them), and 1,109 registers
  behind the listed ones never changed in those random cycles, so for them the check shows nothing.
- The listed registers are the ones synthesis merges with an equal or constant register (carry-save sum bits, the
  FFT's low write-address bits, pipeline copies), recodes (the solver's instruction and state registers) or moves
  ahead of the twiddle ROMs. The same registers were merged in release 1.0, whose check paired them without a list;
  the check stops pairing them once an SRAM clock passes a clock gate (run record R18).

``pimc:rtl`` leaves ``signoff/pending``, which is empty. ``make rtl-delta`` stays in ``make signoff`` and ``make
test``: for the registers that the random cycles do not move, it is still the check that ties the netlist to the
RTL (through release 1.0's proof and the netlist digest). Keeping the registers' names through synthesis, the
command's other remedy, changes the synthesized netlist and so every stage; it was not tried.

R23: rebuild of 1d19ca3 from an empty build folder
--------------------------------------------------

``make signoff`` from a clean clone of 1d19ca3, with ``build/`` linked to an empty folder, an empty ``HOME`` and
``SIGNOFF_ARGS=--record``, started at 21:59:50 UTC.

- Synthesis to the route stage took 66 minutes. Placement repeated R19 to the byte. The clock-tree stage's
  ``optimize_mirroring`` mirrored 33,818 cells where R19's and R22's mirrored 33,816, from the same placed database,
  and the global route then differed (798,969 vias against 799,345).
- The repair after global routing, with ``scan_en`` freed, found 5 slew violations and buffered them. Detailed
  routing ended with 0 violations; setup +8.5 ps at SS and hold -9.0 ps at FF before the ECO stage. At the ECO
  stage's start no load of the scan-enable tree was over its 288 ps target, so the route stage's part of the fix
  held on a layout it had not been tried on.
- The ECO stage's first round changed 37 cells and routed 75 nets again and 4,756 more beside their pins. The
  detailed router stopped on DRT-1231: ``u_cross_accum.odd_queue\[75\]_reg/SE`` had no access point, an SE pin on
  the scan-enable tree as in R19. The stage's fallback, routing every signal wire again in the same session, left
  3,854 violations, the count at which the first attempt had stopped, through every iteration. The stage failed
  at 23:39:20, and ``make signoff`` with it (FAIL flow); no GDS was written.

So freeing the nets beside each pin of the nets that a round routes again (cc4e640) does not always prevent
DRT-1231. Three probes on R23's stages, after the release run, each the ECO stage of 1d19ca3 in a scratch tree:

- The round replayed up to the detailed route (75 nets routed again and 4,831 beside their pins, against 4,756 in
  R23): the failing flip-flop's SE net (47 pins) was neither routed again nor freed, and the flip-flop stood beside
  none of the pins of the routed nets. Within 3 um of it no cell was new, moved or resized; only the fillers and
  decaps that the round removes and places again had changed their cells in places. Its clock leaf (17 pins) was
  among the freed nets.
- Freeing beside the pins only the nets whose every pin lies beside them (no net that reaches a cell further away):
  R23's route stopped on the same pin again, and R19's route, which cc4e640 had routed clean, stopped again on its
  old pin (``u_solver.half\[4\].value\[13\]_reg/SE``). That change was not kept.

So the cause is not settled. The failing pins so far are SE pins of SDFHx1 flip-flops whose own nets stay routed;
candidates are the fillers and decaps that each round places again, and the router's incremental pin access. R19's
probes showed that a new session which frees the nets around the failing pin routes clean, and that a retry in the
failed session does not; the ECO stage's fallback is of the second kind. The next steps: place fill again only
around the changed cells, and route each ECO round in a session of its own that, on DRT-1231, frees the nets around
the named pin and routes again in a new session. Until then a rebuild from nothing can stop in the ECO stage.

R24: release run of release 1.1.1
---------------------------------

Release 1.1.1 is commit ff6ca5d: 1d19ca3 with the route stage of release 1.1 (``scan_en`` left under case analysis
in the repair after global routing), since that part of the fix had run only in R23, which did not end. With it,
every stage up to the route equals R19's (synthesis to detailed routing, built from an empty build folder by
2e50d68, whose files for those stages are the same), and the ECO stage equals the R22 probe's on R19's route (its
``eco.tcl``, ``leakage.tcl``, ``scan_enable.tcl`` and ``electrical_check.tcl`` compared equal to the commit's; the
stage digest matched).

R24 was ``make signoff`` from a clean clone of ff6ca5d, with an empty ``HOME`` and ``SIGNOFF_ARGS=--record``, and
``build/`` linked to a copy of that probe's build folder. A first attempt built the final database, the GDS and the
views, but its scan-shift steps stopped at once: the copy had left out the placement stage's reports, among them
the scan chain report that ``make scan-shift`` reads. That attempt was stopped, R19's reports of those stages were
copied in, and ``make signoff`` ran again from the same clean clone at 23:48:57 UTC, reusing the final database, GDS
and views of the first attempt (digests equal). It ended at 00:18 (29 minutes)::

  PASS  rtl          7 of 7 items passed, 1570 s
        note: behind [[retimed]], and never changed in the random cycles: u_bin_path.clean2,
              u_bin_path.weight_lane2[1], u_cross_accum.pair_sum[0], u_cross_accum.pair_sum[10],
              u_cross_accum.pair_sum[11] and 1104 more
        note: not a full proof: 1147 of 29246 compare points rest on 20000 random cycles
  PASS  electrical   13 of 13 items passed: worst slew 0.294 ns at SS (_122551_/A), 0.2581 ns at FF
  PASS  goals        7 of 7 items passed: power_mw 32.914 (at most 40), logic_power_mw 9.9984 (at most 11)
  SIGNOFF PASS pimc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  own checks: 21 passed, 0 failed

Figures of R24 (sign-off unless named):

- power 32.91 mW at SS under the workload, 9.998 mW outside the SRAMs, 22.92 mW in the SRAMs as the sign-off counts
  them; static IR drop 0.82% (5.16 mV);
- setup slack +14.9 ps at SS (TT +165.3, FF +234.8), hold slack +1.3 ps at FF (TT +9.3, SS +18.6), in both modes;
- clock insertion and skew at SS 334.0 and 60.1 ps (TT 272.2 and 51.6, FF 244.7 and 53.9; ``make clock-report``),
  clock-pin slew 43.4 ps at SS and 38.3 ps at TT; port-register skew 34.0 ps at SS against the sign-off's 45.2;
- 93,585 cells, of them 4.7% SLVT, 46.4% LVT and 49.0% RVT (``make slvt-share``); 662,379 um of wire, 0 router and
  DRC violations;
- the two-instance comparison within 7.5 ps at setup and 7.4 ps at hold, at SS, TT and FF;
- coverage 99.6% of lines and 99.4% of branches; mutants 28 of 30 caught (two more proved equivalent), 19 of 20 of
  the control mutants.

``runs/signoff.csv`` holds R24's recorded figures, and ``doc/images/final.png`` is R24's layout.
