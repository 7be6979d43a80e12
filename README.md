# Erinome-PIMC

Erinome-PIMC is a frequency-domain passive-intermodulation canceller for the uplink of an 8T8R FDD radio unit (one 10 MHz NR carrier, 52 RBs, 1,024-point FFT). It is hardened as one flat ASAP7 macro, `pimc`, at 1,105.92 MHz, with ten 256x128 SRAMs. Eight copies stand side by side on the die. The uplink bin bus enters each copy on its west edge and leaves on its east edge nine cycles later. Each copy transforms three basis signals from the downlink path, estimates per RB how they leak into its own antenna's uplink, and subtracts that estimate from its own bins.

![routed pimc](doc/images/final.png)

The picture shows the routed design of run R16 (the layout of release 1.1) without its filler cells: SRAM rows north and south, logic in the band between them, SLVT cells (mostly the clock tree) in orange, LVT and RVT cells alike in grey, and the M7 supply straps in light blue.

**Status: release 1.1 is commit 2e50d68. Its release run R20 gave SIGNOFF OPEN:** every check of the sign-off command passed but `rtl` (the final netlist against the RTL), which stands in `signoff/pending` as a limit of the command (`tool:`): it cannot pair registers once an SRAM clock passes a clock gate, even a gate held open on a design it passes without one (run record R18). The own check `make rtl-delta` stands in for it and passes. Only SIGNOFF PASS signs a design off, so release 1.1 is signed off in every check but `rtl`; release 1.0 (aa6a23b, run R14) is the last release with SIGNOFF PASS, and still rebuilds from its own checkout. Release 1.1's layout is the one built in run R16 and kept as stored stages; a rebuild of 2e50d68 from an empty build folder (run R19) stopped in the ECO stage, which is open. The head of the repository (cc4e640 and later) holds an ECO-stage change that is not yet released: with it the rebuild passes the ECO stage, but misses the slew limit on four `scan_en` pins (run R21).

## Targets and measured results

Timing is with extracted parasitics, 5% OCV, 27 ps setup and 8 ps hold uncertainty and propagated clocks. The figures are those of run R16 (`make signoff` from a clean checkout of 11e14f9, which built the layout of release 1.1; run record R16 and R17); the release run R20 judged that layout again from a clean checkout of 2e50d68 and gave the same figures (run record R19 and R20). Release 1.0's (run R14, aa6a23b) are given where they differ.

| target | specification | measured | run, commit |
|---|---|---|---|
| power, workload at SS | at most 40.0 mW | 32.9 mW (release 1.0: 63.2 mW) | R16, 11e14f9 |
| power outside the SRAMs | at most 11.0 mW | 10.0 mW (release 1.0: 12.0 mW) | R16, 11e14f9 |
| SRAM power as the sign-off counts it | Liberty power plus 2.0 mW each | 22.9 mW: 0.29 mW of Liberty power (clock-pin energy of accessed cycles, leakage) plus 2.0 mW, for each of ten SRAMs (release 1.0: 3.12 plus 2.0 mW each) | R16, 11e14f9 |
| compute clock, setup at SS, TT and FF | 0.904224 ns, WNS >= 0 | WNS +14.8 ps at SS (worst of all corners and both modes), TNS 0 (release 1.0: +10.1) | R16, 11e14f9 |
| hold at SS, TT and FF, both modes | >= 0 | +1.0 ps at FF, +9.1 ps at TT, +18.5 ps at SS (release 1.0: +2.9, +8.6, +12.3) | R16, 11e14f9 |
| clock insertion, skew at SS (`make clock-report`) | at most 350 ps, 80 ps | 338.4 ps, 66.5 ps (own script, no derates; TT 269.7 and 50.2, FF 243.8 and 54.1; release 1.0: 340.2 and 72.3) | R16, 11e14f9 |
| clock-pin slew | at most 60 ps at TT | 38.9 ps at TT (43.9 at SS, 37.2 at FF), no pin over 60 ps at any corner or mode | R16, 11e14f9 |
| data slew and capacitance | Liberty and SDC limits | met at every corner | R16, 11e14f9 |
| static IR drop per rail at SS | at most 3% | 0.82% (5.2 mV), fed at the chip's M8 straps every 20 um (integration document) | R16, 11e14f9 |
| two-instance model comparison (`make compare-instances`) | within 10 ps at every corner | bus within 7.4 ps at setup and 6.9 ps at hold, `ahb_hrdata` 2.5 ps, `scan_out` 2.4 ps, at SS, TT and FF | R16, 11e14f9 |
| bus latency, west pin to east pin | at most 9 cycles, equal for every bin | 9 for all 6,236 bins | bench `test=workload`, R16 |
| cycles per own bin, sustained | at most 2.0 | 2.00 | bench `test=workload`, R16 |
| FFT, last basis sample to spectra valid (through STATUS) | at most 20,000 cycles | 4,120 | bench `test=workload`, R16 |
| coverage | 90% of lines and branches | 99.6% of lines, 99.4% of branches | R16, 11e14f9 |
| mutants | 85% of all, 70% of control | 28 of 30 (two more proved equivalent by the sign-off), 19 of 20 | R16, 11e14f9 |
| final netlist against the RTL (`rtl`) | every register and output proved or settled | open (`tool:`): the command leaves 232 RTL registers unpaired and fails 826 registers and 18 SRAM address inputs whenever an SRAM clock passes a clock gate (run record R18; release 1.0: passed). Standing in: `make rtl-delta` passes, the synthesized netlist being release 1.0's with one gate on each SRAM clock pin, and `equiv` proves the final netlist equal to it | R20, 2e50d68 |
| cells | about 52,000 first planned, corrected to the measured count | 85,291 after placement, 93,588 routed (without fill) | R16, 11e14f9 |
| utilization (cells, taps, SRAMs over the core) | 56% | 56.3% placed, 58.5% routed | R16, 11e14f9 |
| die | 170.1 x 272.16 um (46,290 to 46,300 um2) | 170.1 x 272.16 um (46,294 um2) | specification, Floorplan |
| SLVT share (`make slvt-share`) | at most 32% | 4.7% (RVT 48.9%) | R16, 11e14f9 |
| DRC, LVS, routing | no violation | 0 router violations, DRC and LVS pass | R16, 11e14f9 |

## Release 1.1

Release 1.1 lowers the power of one copy at the same function, clock, ports, outline and limits. Each change names the report that called for it (run record R15):

- RTL: the SRAM wrapper gates its macro's clock with the chip enable, open under `scan_en`. The sign-off power table of release 1.0 charged each SRAM 2.98 mW at its clock pin, on every edge, while the chip enables were high in at most 8.1% of the workload's cycles. The bench, coverage and mutants pass unchanged, and the wrapper bench checks the held read data.
- Clock tree: each SRAM's gate stands beside its SRAM and is balanced like the register gates. The branch drivers, feeds and leaves are BUFx12 SLVT (BUFx24 and BUFx16f before), measured first on the R14 database: 11.6 ps less insertion delay and 1.3 mW less tree power. LVT tree cells were measured too and cost 18 to 25 ps of insertion delay against a 9.8 ps margin, so the tree stays SLVT.
- Leakage: after routing, 45,750 logic cells with more than 80 ps of setup slack take their RVT twins (`flow/leakage.tcl`), with the setup WNS unchanged.
- Flow: the route stage opens its incremental global route ahead of its repairs, and the ECO stage fills beside RVT cells and repairs hold to a 10 ps margin.
- `make power-report` gives power by group, threshold voltage and unit, and the register clocking of each unit, from the sign-off's tables (run records R15 and R16).
- `make rtl-delta` stands in for the sign-off's `rtl` check (run record R18): it synthesizes the ungated twin of the RTL (each SRAM wrapper's gate replaced by a wire, release 1.0's function), requires that netlist to be release 1.0's byte for byte (its sha256, proved against its RTL by release 1.0's sign-off), and requires the design's synthesized netlist to equal it net for net once its ten SRAM gates are taken out, each gate having ENA on its SRAM's `ce_in` and SE on `scan_en`. It fails on a gate that takes another SRAM's enable and on a flip-flop moved to another D net (`make rtl-delta-bad`).

Release runs (run record R19 and R20), each `make signoff` from a clean checkout of 2e50d68, the release commit, with an empty `HOME` and `SIGNOFF_ARGS=--record`:

- R20, with `build/` linked to a copy of R16's stages, whose content digests were all equal, so no stage ran again (25 minutes): SIGNOFF OPEN, 27 checks passed and `rtl` open as a limit of the command, with R16's figures; all 21 own-check steps passed, `rtl_delta` and its bad inputs among them. This is the release run.
- R19, with `build/` linked to an empty folder: it repeated R16 through the clock tree byte for byte, but its global route came out differently (the router's via counts differ before any repair, same inputs, eight threads), and after 95 minutes it stopped in the ECO stage: the detailed router found no access point on a flip-flop's SE pin beside a cell that had taken its RVT twin (DRT-1231), and the stage's fallback, routing every signal wire again in the same session, left 74 violations. No GDS was written. So the layout of release 1.1 rebuilds from its stored stages, but a rebuild from nothing can stop in the ECO stage.

Earlier runs of the candidate: R16 was `make signoff` from a clean checkout of 11e14f9 (164 minutes): every level to GDS and the views, SIGNOFF FAIL with 27 checks passed and `rtl` failed, and 15 of 19 own-check steps passing. The four failed steps (the scan shift and its two bad runs, and the clock-skew bad case) came from own-check scripts that did not know RVT cells or the SRAM gates, fixed in 76924aa. R17 was `make signoff` from a clean checkout of 76924aa with `build/` linked to a copy of R16's stages, whose content digests were all equal, so it ran the sign-off command and every own check again (38 minutes): SIGNOFF FAIL with the same 27 checks passed and `rtl` failed, and all 19 own-check steps passing (run record R16 and R17).

Still open, with the reason:

- `rtl` (`tool:` in `signoff/pending`): the sign-off leaves 232 of the RTL's registers unpaired (those that synthesis merges, recodes or moves behind the ROMs) and fails 826 registers and 18 SRAM address inputs. Probes (run record R18) show the cause in the command: with the SRAM gates held open (ENA tied high), on one side of the comparison or both, the design has release 1.0's function, and the check that passes release 1.0 still fails the same registers. `make rtl-delta` stands in; it proves no register against the RTL itself, but rests on release 1.0's sign-off and on the netlist digest, so any other change to the RTL or to synthesis fails it until the sign-off's check can judge the design again.
- A rebuild from an empty build folder (R19) stopped in the ECO stage on DRT-1231 and 74 router violations, after a global route that did not repeat R16's; until a rebuild passes, release 1.1's layout comes from R16's stored stages. Probes found the cause: kept wires of other nets covered every access point of a pin on a net the round routes again (run record R21). Commit cc4e640, after the release, routes the nets beside those pins again too, and the rebuild then passed the ECO stage (R21, from R19's stages); but R21 failed the sign-off's `electrical` check on four test-enable pins of the FFT engine's clock gates, on the `scan_en` tree, at 0.337 ns against 0.32 ns at SS (0.313 ns in R16). Next: keep the `scan_en` tree out of the leakage recovery or repair its slew against that limit, make the global route repeat, and run a release from an empty build folder.
- Hold at FF is +1.0 ps (+2.9 ps in release 1.0), on a scan path between two gated branches that the ECO round's hold repair does not reach, and the port registers sit 30.0 ps from the mean arrival against the sign-off's 30 ps (24.3 ps in release 1.0). Both need the ECO stage to repair named paths, and a new run.
- The ECO stage's `repair_design` stops on RSZ-0074 at net `_013020_`, whose global route reaches the gcells of all its pins; the round's extraction shows no slew or capacitance miss. The route stage's part of the cause is fixed (run record R15).
- Register clock gating was measured and not extended: 90.6 to 97.2% of the datapath units' registers are behind gates; the free ones are pin registers, the handshake bundles, counters and control state, about 0.7 mW at most. Operand isolation was not done, since the multiplier operands already sit behind their stages' gates.
- Figures that rest on the platform's typical-only SRAM view (paths that touch an SRAM, power, IR drop) are estimates.

## Release 1.0

Release 1.0 is commit aa6a23b, signed off by its release run R14 (`make signoff` from a clean checkout, SIGNOFF PASS with 28 checks and all 18 own-check steps; run record R14). It still rebuilds from its own checkout.

## Closed and open

Closed: the specification, interface and design review, including the review of the release 1.1 changes; the reference model and its cases; the RTL with its one release 1.1 change; the self-checking bench (twelve runs, coverage and mutants pass); constraints for `func` and `shift`; synthesis, floorplan, power grid, scan insertion and stitching; placement, the designed clock tree with gated SRAM clocks and slew-bounded leaves, routing on M2 to M7, the ECO stage with leakage recovery, fill, GDS and the hand-off views with early and late timing models; the own checks (utilization, clock insertion, skew and slew, SLVT share, scan shift with a processed symbol, the four-state run, the two-instance comparison at every corner, the LEF abstract, the back-end bad cases, the power report, and the netlist delta against release 1.0 that stands in for the sign-off's `rtl` check).

Open: the items of the release 1.1 section above, first among them the sign-off's `rtl` check, which the command cannot yet judge on this design.

## Known weaknesses

- The sign-off's `rtl` check does not judge release 1.1 (a limit of the command, run record R18). What stands in, `make rtl-delta`, compares two synthesized netlists and takes the proof against the RTL from release 1.0's sign-off through a digest; it reads the SRAM gates' function from their cell and pins. The sign-off's `equiv` (final against synthesized netlist), `gatesim` (the bench on both netlists) and the bench itself run on release 1.1 in full.

- The global route does not repeat exactly with eight threads (R16 against R19), so a rebuild from nothing can fail where a stored build passes. The `scan_en` tree's worst slew is 6.9 ps under its limit in release 1.1 and was 17 ps over it after the rerouting of R21.
- The margins are thin: hold +1.0 ps at FF, port-register skew 30.0 ps against 30 ps, and clock insertion 11.6 ps under its 350 ps budget at SS. A rebuild whose placement differs can miss.
- The ECO stage repairs setup by Vt swap, sizing and buffering, and skips a `repair_design` that stops on RSZ-0074.
- The early timing models are the late ones with each clock-to-output table moved by a constant, so they are exact at the port's own load only. The comparison covers the `ul` bus at the next copy's pin load and `ahb_hrdata` and `scan_out` at loads of 2 to 40 fF; a chip load outside that range is not compared.
- Three mutants survive the bench (the bars pass): the solver's busy flag falling at the last grant (only the unit bench sees it, since the flag drives nothing but its own clock gate), and two that `make formal` proves by sequential equivalence from reset to change no output, the FFT front clock gate's enable held at 1 (at the FFT engine's ports, with the buffer pins compared as the SRAM macros use them) and a bit of the trailing-zero count of the solver's aligner (at the solver's ports). `make formal-bad` shows each proof failing on a mutant of the same logic that does change an output.
- The reset runs and the scan return play cases outside the timing contract to stay short (bins about 4,500 cycles after the last sample, an RB revisited within one symbol); the model predicts this behaviour and the RTL agrees with it. A FORGET error of a few LSB would not be seen there.
- The `scan_en` buffer tree has no timed path in either mode (it is held by case analysis), so the leakage recovery moves its cells to RVT as it would any cell with slack.
- No own check reads the GDS as a chip would place the copies, or the hand-off `pimc.sdc`; the sign-off's layout checks read the block's GDS alone (integration document, Hand-off views).
- The kit's technology LEF has no antenna rules, so the antenna check passes by construction, and the platform's fake SRAMs have only a typical timing view, so paths that touch them are estimates, as are the power and IR drop figures, which rest on each SRAM's Liberty power plus 2.0 mW.

## Tools

The project needs the installed sign-off command `signoff` (only its SIGNOFF PASS signs the design off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`). The reference model uses the Python standard library only.

## Use

`build/` holds every result. Make it a link to a folder outside the repository (for example under `/var/cache`) before the first run.

| command | what it does |
|---|---|
| `make test` | the test command that CI runs: model self-tests, unit benches, the four-state run, the bench, the mutant proofs, the LEF check on its own small abstract, `signoff` on the function checks, the flow through global placement, the floorplan checks, `signoff --early` and `make rtl-delta` with its bad inputs |
| `make vectors` | regenerates `tests/cases` from the reference model |
| `make bench` | builds and runs the twelve bench runs |
| `make place` | synthesis, floorplan, power grid, scan, global placement, stitching and repaired placement |
| `make gds views` | clock tree, routing, the ECO stages, final database, GDS and the hand-off views |
| `make signoff` | every level from the committed files to GDS and the views, the full sign-off run and the project's own checks, each also on its bad input (about four hours) |
| `make formal` | the sequential equivalence proofs of the two surviving mutants that change no output |
| `make rtl-delta` | holds the synthesized netlist to release 1.0's, with one clock gate on each SRAM clock pin as the only difference; stands in for the sign-off's `rtl` check (`make rtl-delta-bad` for its bad inputs) |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make check-lef` | holds the LEF abstract to the ports, pin edges and layers, bus alignment, straps and obstructions (`make check-lef-bad` for its bad inputs) |
| `make compare-instances` | times two abutted copies on the Liberty views and flat, at SS, TT and FF |
| `make clock-report` | clock insertion, skew and clock-pin slew at every corner and mode |
| `make datapath-report` | where the own-bin datapath sits against the bus pins, and where the worst setup paths run (a report) |
| `make power-report` | power by group, threshold voltage and unit, and each unit's register clocking, from the last sign-off run (a report) |

Documents: `doc/spec.rst` (specification, floorplan and clocking), `doc/interface.rst` (ports, registers, timing contract), `doc/integration.rst` (chip supply straps, placement of the copies, hand-off views), `doc/design_review.rst` (review findings and their cover), `runs/` (run table and records).

The design is one flat level with no hardened block inside it, so there is no hierarchy to time flat; the two-instance comparison times two abutted copies instead.
