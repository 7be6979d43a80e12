R19 and R20: release runs of release 1.1
=========================================

Both runs were ``make signoff`` from a clean clone of commit 2e50d68, the release commit, beside the locked limits,
with an empty ``HOME`` and ``SIGNOFF_ARGS=--record``. The commit differs from 76924aa (run R17) only by the own check
``make rtl-delta``, its Makefile targets and steps, and the ``tool:`` reason of ``pimc:rtl`` in
``signoff/pending`` (run record R18); no input of a flow stage changed since 11e14f9 (run R16), so every stage digest
equals R16's.

R19: a rebuild from an empty build folder
-----------------------------------------

R19 had ``build/`` linked to an empty folder under ``/var/cache``. It started at 16:32:53 UTC and stopped at
18:07:24 (95 minutes) in the ECO stage, so it reached no GDS, views or sign-off::

  [ERROR DRT-1231] Pin u_solver.half\[4\].value\[13\]_reg/SE does not have access point
  eco round 1: detailed routing stopped (DRT-1231), every signal wire is routed again
  FLOW-ERROR: eco round 1: detailed routing left 74 violations (see build/flow/reports/eco_drc.rpt)
  FAIL flow: the flow did not reach GDS and the views, see build/signoff_own/flow.log

Synthesis, scan insertion, placement and the clock tree repeated R16 exactly (their reports are equal to the byte). The
global route did not: its first figures that differ are the router's own via counts (GRT-0197: 602,900 vias at pin
nodes against R16's 602,872), before any repair, from the same database and settings with eight threads. From there
the runs part: after global routing setup WNS -3.6 ps against R16's -4.3, after detailed routing +4.6 against +6.7
and hold at FF -4.8 against -3.8, with no router violation. The ECO stage's leakage recovery moved 45,989 cells to
RVT (R16: 45,750); its round moved or resized 80 cells and routed 161 nets again, and the detailed router then
stopped on the SE pin of a flip-flop that had not moved, whose right-hand neighbour (``_145159_``, INVx1) had taken
its RVT twin (the two masters differ only in their implant layers). The stage's fallback, which routes every signal
wire again in the same session, ended with 74 violations (49 shorts on M2 and M3, 21 end-of-line keep-outs, four
spacing), most of them in clusters near the west edge, from its sixth iteration on.

A probe repeated the ECO stage on R19's routed database with the database written just before the detailed route:
it stopped on the same pin (13 minutes to that point), so the failure repeats from that database. The detailed
router's own pin access in that session found an access point for every pin (``#stdCellPinNoAp = 0``). The cause is
not settled: release 1.1's layout rebuilds from stored stages (R20), and a rebuild from nothing can stop in the ECO
stage when the global route comes out differently. This is open for the next job: the ECO stage's fallback, and a
global route that repeats.

R20: the release run
--------------------

R20 had ``build/`` linked to a copy of R16's ``build/flow``. Every stage digest was equal, so no stage ran again,
and the sign-off command and every own check ran afresh. It started at 18:05:06 and ended at 18:30 UTC (25 minutes,
beside R19's ECO stage). The sign-off command::

  OPEN  rtl          4 of 6 items passed, 1474 s
        fail registers: 826 of 9376 registers' next states differ from the RTL: ...
        fail macros: 18 of 1390 macro inputs differ from the RTL: u_spec1.u_macro/addr_in[0], ...
        [open: tool: the check leaves 232 merged and ROM-side RTL registers unpaired, ...]
  SIGNOFF OPEN pimc (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels,
  faults, record

Every other check passed, ``lock`` among them (the limits equal the specification's), ``equiv`` (9,423 registers, 98
outputs and 1,390 macro inputs of the final netlist proved equal to the synthesized netlist), ``gatesim``, ``slack``,
``clocks``, ``electrical``, ``power``, ``ir``, ``drc``, ``lvs``, ``coverage``, ``mutants`` and ``goals``. ``record``
wrote the same 17 figures to ``runs/signoff.csv`` as R16 and R17: power 32.916 mW, logic power 10.0 mW, setup slack
+14.8 ps, hold slack +1.0 ps, cell area 12,551 um2.

All 21 own-check steps passed (``own checks: 21 passed, 0 failed``), among them the new ``rtl_delta`` (116 s: the
twin netlist's sha256 equal to release 1.0's, ten SRAM gates with ENA on their SRAM's ``ce_in`` and SE on
``scan_en``, 85,582 nets equal) and ``rtl_delta_bad`` (both bad netlists caught). The other own checks gave R16's
figures: utilization 58.5%; clock insertion and skew at SS 338.4 and 66.5 ps; clock-pin slew at most 43.9 ps; SLVT
share 4.7%; the two-instance comparison within 7.4 ps; scan shift, the LEF abstract, the four-state run and the
back-end bad cases as in R17.

Release 1.1 is therefore SIGNOFF OPEN: all but ``rtl`` passed, and ``rtl`` is a limit of the command with
``make rtl-delta`` standing in. A CI run of ``make test`` on a clean clone of 2e50d68 with an empty ``HOME`` passed
21 of 21 steps in 15 minutes, ``rtl-delta`` and ``rtl-delta-bad`` among them.
