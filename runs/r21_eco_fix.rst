R21: the ECO stage's pin-access repair on R19's stages (development, not a release)
===================================================================================

Run R19, a rebuild of release 1.1 from an empty build folder, stopped in the ECO stage (run record R19 and R20). Three
probes on R19's routed database, each the ECO stage or its detailed route in a scratch tree, settled the cause:

- The ECO stage with its database written just before the detailed route stopped on the same pin,
  ``u_solver.half\[4\].value\[13\]_reg/SE`` (DRT-1231), 13 minutes in: the failure repeats from R19's database.
- A fresh OpenROAD session on that database stopped on the same pin, so the cause lies in the database, not in the
  session: the kept wires of other nets cover every access point of that pin, whose net the round routes again.
- A fresh session that first freed the wires of the 78 nets on the cells within 1.5 um across and 0.6 um along the
  rows of that flip-flop routed clean: 417, 15, 14 and then 0 violations.
- The same freeing inside the ECO session, after the router had stopped once, left the same 74 violations as the
  stage's old fallback, so a retry in the session that failed does not serve.

Commit cc4e640 therefore frees those wires ahead of the first detailed route of each ECO round: besides the nets of
new, resized or moved cells, the nets on the cells beside each pin of those nets are routed again. On R19's routed
database the ECO stage then routed 161 nets and 7,570 more beside their pins, and the router went from 7,835
violations to 0 in six iterations, with setup +15.1 ps at SS, hold +1.3 ps at FF and +18.7 ps at SS, clock skew
61.1 ps and no early port register.

R21 was ``make signoff`` from a clean clone of cc4e640 with an empty ``HOME`` and ``SIGNOFF_ARGS=--record``, with
``build/`` linked to a copy of R19's stages (synthesis to detailed route, from an empty build folder) and of that
ECO stage, which had run from a tree whose ``flow/``, ``constraints/``, ``rtl/``, ``scripts/`` and ``design.json``
equal the commit's (compared file by file). Every stage digest up to the ECO stage was equal, so the run built the
final database, the GDS and the views, then ran the sign-off command and the own checks. It started at 19:53:47 and
its last step ended at 20:28:10 UTC (34 minutes). Its verdict::

  FAIL  electrical   11 of 13 items passed, 215 s
        fail slew/func/SS: 4 pins over; worst u_fft_engine.u_product_gate.u_icg/SE 0.3371 ns (at most 0.32),
             u_fft_engine.u_back_gate.u_icg/SE 0.335 ns (at most 0.32)
        fail slew/shift/SS: the same 4 pins
  SIGNOFF FAIL pimc (not signed off): 26 passed; failed: electrical; open: rtl; not applicable: frozen, antenna,
  rebuilt, levels, faults, record

All 21 own-check steps passed. The four pins over the limit are test-enable pins of the FFT engine's clock gates, on
the ``scan_en`` buffer tree, which has no timed path in either mode and whose cells the leakage recovery moves to
RVT (a known weakness). In R16 and R20 the worst of them was 0.3131 ns, 6.9 ps under the limit; the ECO stage's own
slew count, taken on its extraction, showed no miss in R21. So cc4e640 lets a rebuild from nothing pass the ECO
stage, but that rebuild misses the slew limit on the ``scan_en`` tree: the ECO stage needs to keep that tree out of
the leakage recovery or repair its slew against the sign-off's limit, and a new release run must follow. R21's
figures are not the release's; ``runs/signoff.csv`` keeps R20's.

Other figures of R21, for the next release: power 32.91 mW, logic power 9.99 mW, setup slack +15.1 ps, hold slack
+1.3 ps (sign-off figures); clock insertion and skew at SS 334.4 and 60.7 ps (TT 272.3 and 51.7, FF 245.0 and 54.2),
worst clock-pin slew 43.4 ps at SS, 38.3 at TT; SLVT 4.7%, RVT 49.1% of 93,583 cells; the two-instance comparison
within 7.5 ps; ``rtl_delta`` passed.
