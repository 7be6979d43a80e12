# Erinome-PIMC

Erinome-PIMC is a frequency-domain passive-intermodulation canceller for the uplink of an 8T8R FDD radio unit (one 10 MHz NR carrier, 52 RBs, 1,024-point FFT). It is hardened as one flat ASAP7 macro, `pimc`, at 1,105.92 MHz, with ten 256x128 SRAMs. Eight copies stand side by side on the die. The uplink bin bus enters each copy on its west edge and leaves on its east edge nine cycles later. Each copy transforms three basis signals from the downlink path, estimates per RB how they leak into its own antenna's uplink, and subtracts that estimate from its own bins.

![routed pimc](doc/images/final.png)

The picture shows the routed design of the release run R14 without its filler cells: SRAM rows north and south, logic in the band between them, SLVT cells (mostly the clock tree) in orange and the M7 supply straps in light blue.

**Status: release 1.0, signed off.** `make signoff` from a clean checkout of the release commit aa6a23b (release run R14, 145 minutes) built every level from the committed files to GDS and the hand-off views, and gave SIGNOFF PASS (28 checks passed) with `signoff/pending` empty; all 18 steps of the project's own checks passed. The RTL is frozen.

## Targets and measured results

Timing is with extracted parasitics, 5% OCV, 27 ps setup and 8 ps hold uncertainty and propagated clocks. The figures are those of the release run R14 (`make signoff` from a clean checkout of commit aa6a23b, sign-off run in `build/signoff/pimc`), which repeated runs R13 and R11 exactly at every stage (run records R13 and R14).

| target | specification | measured | run, commit |
|---|---|---|---|
| compute clock, setup at SS, TT and FF | 0.904224 ns, WNS >= 0 | WNS +10.1 ps at SS (worst of all corners and both modes), TNS 0 | R14, aa6a23b |
| hold at SS, TT and FF, both modes | >= 0 | +2.9 ps at FF, +8.6 ps at TT, +12.3 ps at SS; port registers +10.2 ps at FF in the flow's own session a corner, as in the sign-off (R11 record) | R14, aa6a23b |
| clock insertion, skew at SS (`make clock-report`) | at most 350 ps, 80 ps | 340.2 ps, 72.3 ps (own script, no derates; TT 284.6 and 61.2, FF 263.7 and 61.6) | R14, aa6a23b |
| clock-pin slew | at most 60 ps at TT | 35.6 ps at TT (37.8 at SS, 36.1 at FF), no pin over 60 ps at any corner or mode | R14, aa6a23b |
| data slew and capacitance | Liberty and SDC limits | met at every corner | R14, aa6a23b |
| static IR drop per rail at SS, 2.0 mW per SRAM | at most 3% | 0.94% (5.9 mV), fed at the chip's M8 straps every 20 um (integration document) | R14, aa6a23b |
| power, workload at SS | | 63.2 mW, of which 51.2 mW in the SRAMs (an estimate, from their typical-only view and the stated 2.0 mW each) | R14, aa6a23b |
| two-instance model comparison (`make compare-instances`) | within 10 ps at every corner | setup within 4.4 ps, hold within 5.2 ps at SS, TT and FF, with early models read by `-min` | R14, aa6a23b |
| bus latency, west pin to east pin | at most 9 cycles, equal for every bin | 9 for all 6,236 bins | bench `test=workload`, R14 |
| cycles per own bin, sustained | at most 2.0 | 2.00 | bench `test=workload`, R14 |
| FFT, last basis sample to spectra valid (through STATUS) | at most 20,000 cycles | 4,120 | bench `test=workload`, R14 |
| coverage | 90% of lines and branches | 99.6% of lines, 99.5% of branches | R14, aa6a23b |
| mutants | 85% of all, 70% of control | 28 of 30 (two more proved equivalent by the sign-off), 19 of 20 | R14, aa6a23b |
| cells | about 52,000 first planned, corrected to the measured count | 85,358 after placement, 94,449 routed (without fill) | R14, aa6a23b (R06, R11 and R13 equal) |
| utilization (cells, taps, SRAMs over the core) | 56% | 56.3% placed, 58.9% routed | R14, aa6a23b |
| die | 170.1 x 272.16 um (46,290 to 46,300 um2) | 170.1 x 272.16 um (46,294 um2) | specification, Floorplan |
| SLVT share (`make slvt-share`) | at most 32% | 2.6% | R14, aa6a23b |
| DRC, LVS, routing | no violation | 0 router violations, DRC and LVS pass | R14, aa6a23b |

## Release 1.0

Release 1.0 is commit aa6a23b. Its release run R14 was `make signoff` from a clean clone of that commit, with `build/` linked to an empty folder and an empty `HOME` (run record R14):

- SIGNOFF PASS, 28 checks passed, among them `lock` (the clone stood beside the locked limits); not applicable: `frozen`, `antenna` (the kit has no antenna rules), `rebuilt`, `levels`, `faults` and `record` (which wrote `runs/signoff.csv`, equal to R13's).
- Every own check passed on the same database (18 steps): utilization, clock insertion, skew and slew at every corner and mode, SLVT share, the scan shift with a processed symbol, the four-state run, the two-instance comparison at every corner on the bus, `ahb_hrdata` and `scan_out`, the LEF abstract, the datapath report, and the bad input of each check.
- Each stage repeated runs R13 (commit 72522e3) and R11 exactly, so the documents' R11 and R13 figures are the release's. On the R13 database the sign-off command also ran with the release bars (`--release`): SIGNOFF PASS, 29 passed, with `lock` and `record` compared.

Signed off: everything in the targets table above, at the specification's limits, with `signoff/pending` empty.

Still open, with the reason:

- Aims of the closure work that the release only just meets or misses, though no limit is missed: setup after the ECO stage is +10.1 ps against the +10 ps aim (Vt swap and sizing resized only four cells), and clock insertion before routing was 327 to 340 ps against the 330 ps aim (the trunk and the balancing cells take 188 ps of the 340 ps to the latest sink). Both would need a rebuilt tree stage and a new run.
- The own-bin subtract multipliers sit 20 to 61 um below the bus pins' span instead of near them (`make datapath-report`). Their worst setup slack is 21.5 ps and the worst paths are elsewhere, so this limits nothing; holding them nearer needs a placement region and a new placement.
- Figures that rest on the platform's typical-only SRAM view (paths that touch an SRAM, power, IR drop) are estimates.

Commits after aa6a23b change only the README, the documents and the run records, to give the release run's results.

## Closed and open

Closed: the specification, interface and design review; the reference model and its cases; the frozen RTL; the self-checking bench (twelve runs, coverage and mutants pass); constraints for `func` and `shift`; synthesis, floorplan, power grid, scan insertion and stitching; placement, the designed clock tree with slew-bounded leaves, routing on M2 to M7, the ECO stage, fill, GDS and the hand-off views with early and late timing models; the release run R14 from a clean checkout (SIGNOFF PASS); the own checks (utilization, clock insertion, skew and slew, SLVT share, scan shift with a processed symbol, the four-state run, the two-instance comparison at every corner, the LEF abstract, and the back-end bad cases).

Open: the items of the release section above.

## Known weaknesses

- The margins are thin: setup +10.1 ps at SS, hold +2.9 ps at FF, and clock insertion 9.8 ps under its 350 ps budget at SS. A rebuild whose placement differs can miss.
- The ECO stage repairs setup by Vt swap and sizing only, and skips a `repair_design` that stops on a net whose global route misses pins (RSZ-0074), because the resizer reads the incremental global routes. In R11, R13 and R14 the round had no slew or capacitance miss to repair, which the extraction after it showed.
- The early timing models are the late ones with each clock-to-output table moved by a constant, so they are exact at the port's own load only. The comparison covers the `ul` bus at the next copy's pin load and `ahb_hrdata` and `scan_out` at loads of 2 to 40 fF (within 2.8 ps on R13 and R14); a chip load outside that range is not compared.
- Three mutants survive the bench (the bars pass): the solver's busy flag falling at the last grant (only the unit bench sees it, since the flag drives nothing but its own clock gate), and two that `make formal` proves by sequential equivalence from reset to change no output, the FFT front clock gate's enable held at 1 (at the FFT engine's ports, with the buffer pins compared as the SRAM macros use them) and a bit of the trailing-zero count of the solver's aligner (at the solver's ports). `make formal-bad` shows each proof failing on a mutant of the same logic that does change an output.
- The reset runs and the scan return play cases outside the timing contract to stay short (bins about 4,500 cycles after the last sample, an RB revisited within one symbol); the model predicts this behaviour and the RTL agrees with it. A FORGET error of a few LSB would not be seen there.
- No own check reads the GDS as a chip would place the copies, or the hand-off `pimc.sdc`; the sign-off's layout checks read the block's GDS alone (integration document, Hand-off views).
- The kit's technology LEF has no antenna rules, so the antenna check passes by construction, and the platform's fake SRAMs have only a typical timing view, so paths that touch them are estimates, as are the power and IR drop figures, which rest on 2.0 mW per SRAM.

## Tools

The project needs the installed sign-off command `signoff` (only its SIGNOFF PASS signs the design off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`). The reference model uses the Python standard library only.

## Use

`build/` holds every result. Make it a link to a folder outside the repository (for example under `/var/cache`) before the first run.

| command | what it does |
|---|---|
| `make test` | the test command that CI runs: model self-tests, unit benches, the four-state run, the bench, the mutant proofs, the LEF check on its own small abstract, `signoff` on the function checks, the flow through global placement, the floorplan checks and `signoff --early` |
| `make vectors` | regenerates `tests/cases` from the reference model |
| `make bench` | builds and runs the twelve bench runs |
| `make place` | synthesis, floorplan, power grid, scan, global placement, stitching and repaired placement |
| `make gds views` | clock tree, routing, the ECO stages, final database, GDS and the hand-off views |
| `make signoff` | every level from the committed files to GDS and the views, the full sign-off run and the project's own checks, each also on its bad input (about four hours) |
| `make formal` | the sequential equivalence proofs of the two surviving mutants that change no output |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make check-lef` | holds the LEF abstract to the ports, pin edges and layers, bus alignment, straps and obstructions (`make check-lef-bad` for its bad inputs) |
| `make compare-instances` | times two abutted copies on the Liberty views and flat, at SS, TT and FF |
| `make clock-report` | clock insertion, skew and clock-pin slew at every corner and mode |
| `make datapath-report` | where the own-bin datapath sits against the bus pins, and where the worst setup paths run (a report) |

Documents: `doc/spec.rst` (specification, floorplan and clocking), `doc/interface.rst` (ports, registers, timing contract), `doc/integration.rst` (chip supply straps, placement of the copies, hand-off views), `doc/design_review.rst` (review findings and their cover), `runs/` (run table and records).

The design is one flat level with no hardened block inside it, so there is no hierarchy to time flat; the two-instance comparison times two abutted copies instead.
