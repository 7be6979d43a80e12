# Erinome-PIMC

Erinome-PIMC is a frequency-domain passive-intermodulation canceller for the uplink of an 8T8R FDD radio unit (one 10 MHz NR carrier, 52 RBs, 1,024-point FFT). It is hardened as one flat ASAP7 macro, `pimc`, at 1,105.92 MHz, with ten 256x128 SRAMs. Eight copies stand side by side on the die. The uplink bin bus enters each copy on its west edge and leaves on its east edge nine cycles later. Each copy transforms three basis signals from the downlink path, estimates per RB how they leak into its own antenna's uplink, and subtracts that estimate from its own bins.

![routed pimc](doc/images/final.png)

The picture shows the routed design of run R43 (the layout of release 1.2) without its filler cells: SRAM rows north and south, logic in the band between them, SLVT cells (mostly the clock tree) in orange, LVT and RVT cells alike in grey, and the M7 supply straps in light blue.

**Status: release 1.2 is commit b40c406, signed off by its release run R43: SIGNOFF PASS** with 27 checks passed and the rest not applicable, both power goals met (32.8 mW against 40.0, 9.98 mW outside the SRAMs against 11.0) and all 19 own-check steps passing; `signoff/pending` and `tb/pending` are empty. Release 1.2 proves the final netlist against the RTL register by register with no `[[retimed]]` list, mends a solver defect (a solve could read a record that a write-back of the same RB was rewriting), and holds clock insertion and skew with the constraints' derates (324.0 ps and 75.7 ps at SS). R43 was `make signoff` from a clean clone of b40c406 with an empty `HOME`, with `build/` linked to a copy of the stages of R39 (b6f6c58, built from an empty build folder) through detailed routing: the commits between them change only the ECO stage, so those stages' digests are equal, and the run built the ECO stage, the final database, GDS and views and ran the sign-off and the own checks. No build of b40c406 from an empty folder was run; R39 stopped in its ECO stage, and the two ECO fixes in b40c406 came from it and from R41 (run record R38 to R43). Release 1.1.2 (ed43017, R26) and release 1.0 (aa6a23b, R14) rebuild from their own checkouts. The sign-off's `lock` check was not applicable in R43, since its clone lay outside the working folder that holds the lock; `signoff run --only lock` in the working tree passes on the same files.

## Targets and measured results

Timing is with extracted parasitics, 5% OCV, 27 ps setup and 8 ps hold uncertainty and propagated clocks. The figures are those of run R43, the release run of release 1.2 (`make signoff` from a clean checkout of b40c406 on the stages of R39 through detailed routing; run record R38 to R43). Release 1.1.2's (run R26, ed43017) are given where they differ.

| target | specification | measured | run, commit |
|---|---|---|---|
| power, workload at SS | at most 40.0 mW | 32.8 mW (release 1.1.2: 32.9 mW) | R43, b40c406 |
| power outside the SRAMs | at most 11.0 mW | 9.98 mW (release 1.1.2: 10.0 mW) | R43, b40c406 |
| SRAM power as the sign-off counts it | Liberty power plus 2.0 mW each | 22.8 mW: about 0.28 mW of Liberty power (clock-pin energy of accessed cycles, leakage) plus 2.0 mW, for each of ten SRAMs | R43, b40c406 |
| compute clock, setup at SS, TT and FF | 0.904224 ns, WNS >= 0 | WNS +15.1 ps at SS (worst of all corners and both modes; release 1.1.2: +16.9), TNS 0 | R43, b40c406 |
| hold at SS, TT and FF, both modes | >= 0 | +10.3 ps at FF, +15.1 ps at TT, +15.5 ps at SS, equal in both modes (release 1.1.2: +10.2, +19.2, +20.2) | R43, b40c406 |
| clock insertion, skew at SS (`make clock-report`) | at most 350 ps, 80 ps (with OCV) | 324.0 ps, 75.7 ps with the constraints' 5% derates, skew between sinks that share a data path with CRPR (TT 263.7 and 67.9, FF 235.3 and 65.0); without derates, as earlier releases quoted it, the flow's figures are 301.1 and 40.4 ps | R43, b40c406 |
| clock-pin slew | at most 60 ps at TT | 36.2 ps at TT (40.7 at SS, 36.0 at FF), no pin over 60 ps at any corner or mode | R43, b40c406 |
| data slew and capacitance | Liberty and SDC limits | met at every corner and mode: worst slew 0.288 ns at SS against 0.32, worst load 11.7 fF against 23.04; no `scan_en` tree load over 288 ps in the ECO stage's own check | R43, b40c406 |
| static IR drop per rail at SS | at most 3% | 0.64% (4.0 mV), fed at the chip's M8 straps every 20 um (integration document) | R43, b40c406 |
| two-instance model comparison (`make compare-instances`) | within 10 ps at every corner | bus within 5.7 ps at setup and 6.7 ps at hold, `ahb_hrdata` 2.5 ps, `scan_out` 2.8 ps, at SS, TT and FF | R43, b40c406 |
| bus latency, west pin to east pin | at most 9 cycles, equal for every bin | 9 for all 6,236 bins | bench `test=workload`, R43 |
| cycles per own bin, sustained | at most 2.0 | 2.00 | bench `test=workload`, R43 |
| FFT, last basis sample to spectra valid (through STATUS) | at most 20,000 cycles | 4,120 | bench `test=workload`, R43 |
| coverage | 90% of lines and branches | 99.6% of lines, 99.4% of branches | R43, b40c406 |
| mutants | 85% of all, 70% of control | 28 of 30 (two more proved equivalent by the sign-off), 19 of 20 | R43, b40c406 |
| final netlist against the RTL (`rtl`) | every register and output proved or settled | passed with no `[[retimed]]` list: 98 of 98 outputs, 9,482 of 9,482 registers' next states, 9,472 of 9,472 clocks and resets, 1,390 of 1,390 SRAM inputs proved, no compare point left to random runs (release 1.1.2: 28,100 of 29,246 points proved, 1,146 settled by random runs behind 232 listed registers) | R43, b40c406 |
| cells | about 52,000 first planned, corrected to the measured count | 86,856 after placement, 95,055 routed (without fill) | R43, b40c406 |
| utilization (cells, taps, SRAMs over the core) | 56% | 56.7% placed, 58.8% routed | R43, b40c406 |
| die | 170.1 x 272.16 um (46,290 to 46,300 um2) | 170.1 x 272.16 um (46,294 um2) | specification, Floorplan |
| SLVT share (`make slvt-share`) | at most 32% | 1.9% (RVT 48.9%) | R43, b40c406 |
| DRC, LVS, routing | no violation | 0 router violations, DRC (0 violations, 59,336 markers in 14 rules that stock blocks break too, not judged) and LVS pass | R43, b40c406 |

## Release 1.2

Release 1.2 (b40c406) proves the final netlist against the RTL register by register with no `[[retimed]]` list, mends the solver's torn record, and holds the clock tree to its insertion and skew limits with the constraints' derates, at release 1.1.2's ports, outline, limits and power goals. Each change names the report or failing test that called for it (run records R28 to R37 and R38 to R43):

- Synthesis keeps every RTL register under its RTL name (`flow/synth.tcl`): no FSM recoding, `-keepdc` on `opt`, `opt_expr` and `wreduce`, and `memory -nordff`. Called for by R26's `rtl` notes (1,146 compare points behind 232 listed registers rested on random runs). `make register-report` lists what the stock passes would take away and the flip-flops that ABC finds constant; two RTL changes follow from it (design review R4-1 and R4-2), and the rest is kept (R4-3 to R4-5). `signoff/pimc.toml` has no `[[retimed]]` entry, and `make rtl-delta`, which chained the proof to release 1.0's netlist, is removed with its steps and bad inputs, since the `rtl` check proves the netlist on its own.
- Solver: a solve whose RB the write-back lists again during the solve's record reads is dropped, with no weights written and nothing counted, and the RB is solved again from its new record (specification, Solver). Called for by the solver's unit bench, whose new cases (a second write-back of the same RB at 29 offsets around the solve's first read) failed on the earlier RTL with 40 and 32 errors for three and two branches: weight sets of neither record and pivot failures on well-conditioned records.
- ECO stage: a round whose legalization fails clears fill in wider windows and places again (R39, DPL-0036), and hold cells serve only the hold repair (R41, a hold cell made a long wire's repeater).
- Synthesis maps without ABC's `dc2`, which had turned the prefix adders into ripple chains so that the 650 ps target no longer bound (R36 failed in the ECO stage at -8.6 ps on the update unit's overflow path; the update unit's adder went from 23 to 79 logic levels). On the netlist with no wires, WNS at SS went from -35.7 to +58.9 ps for 0.2% more cell area. The solver's floating-point units keep ABC runs of their own; the cross-accumulator's lanes and update units no longer need them. Each constant pin has a tie cell of its own (R28).
- Clock tree: after the entries' balancing, every leaf whose sinks are more than 9 ps early against the 95th percentile of the sink latencies at SS, and every sink tapped off a net that also feeds buffers, gets a chain of delay cells (R38: derated skew 86.6 ps after the clock-tree stage with the tree as before, 65.8 ps with the leaves balanced). A leaf over the slew bound after the repair is split again (R34).
- `make clock-report` measures insertion and skew with the constraints' 5% derates, skew between sinks that share a data path with CRPR, and fails above 350 ps or 80 ps at SS. On R43's final database the flow's own figures without derates read 301.1 ps and 40.4 ps, against 324.0 ps and 75.7 ps derated.
- The layout was built again, not changed by an ECO on release 1.1.2's database; the tree holds no ECO script or metal patch of an earlier layout, since every ECO of this project is the flow's own ECO stage.
- Documents: thirteen cases that the specification and the interface left open or stated wrongly are closed (reset edges, `hclk` range and stop, clear timing, STATUS clears, FFT time for two branches).

Release runs (run record R38 to R43), each `make signoff` from a clean clone with an empty `HOME` and `SIGNOFF_ARGS=--record`:

- R39 (b6f6c58, empty build folder): setup +11.0 ps after global routing and -30.1 ps after detailed routing, on a path from a capture unit's read select to the FFT engine's read word; the ECO stage's first round then stopped on DPL-0036, two new buffers with no free site among the locked cells and fill (84 minutes). Fix: a failed legalization clears fill in wider windows and places again (21b8678).
- R40 (e400dc4, leaves balanced to the 99th percentile, empty build folder, beside R39): derated skew 87.8 ps on its routed database, since the SRAM clock pins stayed behind the raised registers; stopped.
- R41 (21b8678 on R39's stages): the first ECO round repaired a slew violation with a hold cell as a long wire's repeater (HB1xp67, 174 ps), and setup fell to -44.3 ps; stopped. Fix: hold cells are barred from a round's setup and design repairs (b40c406).
- R42 (the two ECO fixes on R40's stages) was stopped once R40's skew was read, and a first start of R43 was killed when three ECO sessions ran out of memory.
- R43 (b40c406 on R39's stages), the release run, started 01:18:25 UTC: one ECO round (setup +15.1 ps at SS, hold +10.1 ps at FF, no slew or capacitance violation; its legalization cleared the wider windows), leakage recovery to 46,451 RVT cells, then SIGNOFF PASS with 27 checks and every own-check step.

## Release 1.1.2

Release 1.1.2 (ed43017) is release 1.1.1's design (same RTL, function, clock, ports, outline, limits and bench) with a flow whose layout comes out of `make signoff` from an empty build folder. The changes, each named after the run that called for it (run record R25 to R27):

- ECO stage, DRT-1231 (R19, R23): the route stage had left the net of a flip-flop's SE pin with a wire that ends on the pin's 1 um M2 strap one global-routing cell away from the access point it used. In an incremental run the detailed router takes such a pin into every region that holds the wire end and stops where the region holds none of its access points. Each round now routes again every net whose kept wire touches one of its pins in more than one global-routing cell (about 2,000 to 2,700 nets a round). With this, R19's and R23's routes, which had stopped, route clean. The same-session fallback is gone: a round that cannot route fails the stage.
- ECO stage, one session per round: each round opens the last database and its extraction in a new OpenROAD session and decides on that timing, as the sign-off does; the final step recovers leakage after the last round (the RVT twins keep every pin and shape, so no routing follows a swap) and takes its figures from a session of its own. A round replaces fill and decaps only beside the cells it changed.
- ECO stage, hold: the FF hold path that R24 signed off at +1.3 ps (`u_fft_engine.product[1].product_re[31]_reg` to `u_bin_path.g_stage[7].tag[8]_reg/SI`, no cell between) was reported repaired by the resizer within a round without a buffer on it. Each round now gives every scan-in pin under the 10 ps hold margin at FF a hold buffer of its own (69 in R26), a round follows while hold at FF is under 6 ps, and the final step reports hold at FF in the scan-shift mode too and fails the stage if hold in either mode, or setup at SS, is negative (seen to fail on R23's unrepaired route: -1.5 ps in both modes).
- Clock-tree stage: `optimize_mirroring` orders nets of equal length by where they lie in memory and mirrored 33,816 or 33,818 cells from one placed database (R19, R22, R23). It now runs in a single-threaded session of its own with address randomisation off, and the stage takes that session's orientations; the stage repeats to the byte.
- Route stage: `scan_en` is freed from case analysis for the repair after global routing (as 1d19ca3 had it), so the tree's loads moved by the clock tree are repaired before detailed routing (R21's `electrical` report; 5 slew violations buffered in R26).

Release runs (run record R25 to R27):

- R26, the release run: `make signoff` from a clean clone of ed43017 with `build/` linked to an empty folder, an empty `HOME` and `SIGNOFF_ARGS=--record`, started 03:48:49 UTC. It ended at 06:22:42 after 154 minutes: SIGNOFF PASS, 28 checks passed, 21 of 21 own-check steps. The ECO stage ran two rounds (69 scan-in hold buffers in the first) and a third session that found every target met: setup +16.9 ps at SS, hold +10.2 ps at FF in both modes, 0 router violations in every round, 45,634 cells RVT.
- R27, beside it: `make eco` from another clean clone of ed43017 and another empty build folder, 113 minutes to the end of the ECO stage. Synthesis, floorplan, global placement, placement and the clock tree are equal to R26's to the byte; from the global route on, the databases differ from R26's in 8 to 20 bytes, while the logs, the DEF files, the global-routing guides, the extracted parasitics (but for their date line) and the ECO report are equal. The first difference is an object index one apart, likely from the order in which the multithreaded pin access writes access points (not confirmed).

Which releases rebuild from nothing: release 1.0 (aa6a23b) does (R14). Release 1.1 (2e50d68) stopped in the ECO stage from an empty folder (R19). Release 1.1.1 (ff6ca5d) was not rebuilt from nothing: its stages up to detailed routing are R19's, and its ECO stage stopped on DRT-1231 on the route of 1d19ca3, which differs from it only in the route stage's `scan_en` repair (R23). Whether a rebuild of it stops depends on where the route leaves those wires; it has not been tried. Release 1.1.2 does (R26, R27).

## Release 1.1.1

Release 1.1.1 (ff6ca5d) is release 1.1's design with three flow changes and one change of the sign-off configuration, each named after the report that called for it (run record R22 to R24):

- Leakage recovery: a cell with no timed path at its outputs keeps its LVT cell. Run R21's `electrical` report put four SE pins of the FFT engine's clock gates at 0.337 ns against the kit's 0.32 ns at SS; the `scan_en` tree, held by case analysis in both modes, had RVT buffers, which the recovery's path check cannot see.
- ECO stage: each load of the `scan_en` tree whose routed slew is over 288 ps (the kit's 0.32 ns less 10%) gets a buffer at the centroid of the loads over it, since the resizer leaves nets under case analysis alone (`flow/scan_enable.tcl`). After each round, slew and capacitance are counted in an OpenROAD session of its own (`flow/electrical_check.tcl`), because in R21 the ECO's own session counted 0 where a new session on the same database counted 4; the stage fails if any remain. `make check-backend-bad` holds this check to a weak buffer put into the tree (caught: 70 pins over).
- ECO stage (cc4e640, after release 1.1): the nets beside each pin of a net that a round routes again are routed again too, since kept wires had covered a flip-flop's SE pin in run R19 (DRT-1231).
- `signoff/pimc.toml`: the 232 RTL registers that synthesis merges with an equal or constant register, recodes (the solver's instruction and state registers) or moves ahead of the twiddle ROMs are listed bit by bit as `[[retimed]]`. The `rtl` check had stopped pairing exactly these once an SRAM clock passed a clock gate (run record R18); its note points to this list, and with it the check passes (probe on R16's layout, then R24). `make rtl-delta` stays beside it.

Release runs and rebuilds (run record R22 to R24), each `make signoff` from a clean checkout with an empty `HOME` and `SIGNOFF_ARGS=--record`:

- R24, the release run of ff6ca5d, with `build/` linked to a copy of the stages of R19 (synthesis to detailed routing, built from an empty build folder; the stage files are the same) and of the ECO stage that 1d19ca3's flow ran on them in R22 (the same files as ff6ca5d's): every digest was equal, so the run built the final database, GDS and views and then ran the sign-off and the own checks. A first attempt stopped its scan-shift steps because the copy lacked the placement stage's scan chain report; with R19's reports copied in, `make signoff` from the same clone reused the final stages and took 29 minutes: SIGNOFF PASS, 28 passed, 21 of 21 own-check steps.
- R23, of 1d19ca3 with an empty build folder: it stopped after 100 minutes in the ECO stage on DRT-1231 at an SE pin of the `scan_en` tree, and the stage's same-session fallback left 3,854 violations. 1d19ca3 also freed `scan_en` for the repair after global routing, which R23 shows working (no tree load over the target at the ECO stage's start); release 1.1.1 leaves that part out, since no run that used it reached sign-off.

## Release 1.1

Release 1.1 (2e50d68) lowered the power of one copy from 63.2 to 32.9 mW at the same function, clock, ports, outline and limits (run record R15): each SRAM wrapper gates its macro's clock with the chip enable, open under `scan_en`; each SRAM's gate stands beside its SRAM and is balanced like the register gates, with BUFx12 SLVT branch drivers, feeds and leaves; after routing, logic cells with more than 80 ps of setup slack take their RVT twins (`flow/leakage.tcl`); `make power-report` gives power by group, threshold voltage and unit from the sign-off's tables; and `make rtl-delta` holds the synthesized netlist to release 1.0's with one gate on each SRAM clock pin as the only difference. Its release run R20 (reusing run R16's stages) gave SIGNOFF OPEN, with `rtl` open as a `tool:` row (run records R16 to R20).

## Open items

Still open, with the reason:

- The synthesis keeps 102 registers whose input ABC finds constant (design review R4-5); 100 of them serve nothing, and removing them is an RTL change per multiplier shape and for six status bits, not made.
- Some flip-flops carry a name that synthesis gave their net rather than one the RTL gives it (a lane's `addend` for its multiplier's `product`, for example); the `rtl` check pairs them without help.
- A solve is dropped and started again each time the write-back lists its RB during the solve's record reads. This can happen to an RB with 24 or more bins in a symbol, whose records reach the write-back at least 24 cycles apart while its bins last. Its last listing is solved, within the timing contract before the next symbol's bins (item 5), so no output changes.
- The clock tree meets its derated skew limit with a small margin (75.7 ps against 80 at SS in R43). The leaf balancing moves registers only; the SRAM clock pins follow the entries' balancing, and raising the registers further (to the 99th percentile of the sink latencies, R40) left the SRAMs behind and gave 87.8 ps after routing. Each ECO round's legalization clears wider windows of fill when its first attempt fails, which it did in every ECO run of this layout (R39, R41, R43).
- The FFT engine's read multiplexer crosses the die from the three capture SRAM pairs to the read word, and its wires came out longer in detailed routing than in global routing (R39: setup +11.0 ps after global routing, -30.1 ps after detailed routing); the ECO stage repaired it (R43: +15.1 ps after one round).
- From the global route on, the databases of two builds from empty folders differ in 8 to 20 bytes, while their logs, DEF files, guides and extracted parasitics are equal (R26 against R27). The first difference is an object index one apart, which fits the access points that the four-thread pin access of the global-route stage writes in its own order; that is not confirmed. Every figure and the layout repeat.
- Within an ECO round the resizer reported the FF hold path into `u_bin_path.g_stage[7].tag[8]_reg/SI` repaired without a buffer on it (R25); a new session on the same files repaired it. Why was not found; the scan-in hold buffers stand in for it, and other hold paths still rest on the resizer's own count, checked by the next round's session.
- For R23's failing pin the region boundary that the router stopped at was not established (R19's wire end lies on a global-routing cell boundary that is a region edge if the first pass's regions are seven cells wide from the origin, which was not read from the run). The rule that routes again every net whose wire touches a pin in more than one global-routing cell covers both, and costs about 2,000 nets of routing a round.
- The ECO stage's `repair_design` stops on RSZ-0074 at net `_013020_`: its guides end at the column boundary x = 137.94 um and its driver's pin lies at x = 138.08 um, in the next column (R25). The rounds' extraction and the final step's own session show no slew or capacitance miss.
- The flow's port-register budget of 30 ps is met with little room: the sign-off's port skew is 37.2 ps against 45.2 (R26).
- Register clock gating was measured and not extended: 90.6 to 97.2% of the datapath units' registers are behind gates; the free ones are pin registers, the handshake bundles, counters and control state, about 0.7 mW at most. Operand isolation was not done, since the multiplier operands already sit behind their stages' gates.
- Figures that rest on the platform's typical-only SRAM view (paths that touch an SRAM, power, IR drop) are estimates.

## Release 1.0

Release 1.0 is commit aa6a23b, signed off by its release run R14 (`make signoff` from a clean checkout, SIGNOFF PASS with 28 checks and all 18 own-check steps; run record R14). It still rebuilds from its own checkout.

## Closed and open

Closed: the specification, interface and design review, including the review of the release 1.1 changes; the reference model and its cases; the RTL with its release 1.1 and 1.2 changes; the self-checking bench (twelve runs, coverage and mutants pass); constraints for `func` and `shift`; synthesis, floorplan, power grid, scan insertion and stitching; placement, the designed clock tree with gated SRAM clocks and slew-bounded leaves, routing on M2 to M7, the ECO stage with leakage recovery, fill, GDS and the hand-off views with early and late timing models; the own checks (utilization, clock insertion, skew and slew, SLVT share, scan shift with a processed symbol, the four-state run, the two-instance comparison at every corner, the LEF abstract, the back-end bad cases, the power report; the `rtl` check proves the final netlist against the RTL with no list); the solver's record mend with its unit test; the derated clock tree and its check.

Open: the open items above.

## Known weaknesses

- The sign-off's `rtl` check proves every output, register and SRAM input of the final netlist with no compare point left to random runs (R43), since synthesis keeps every register of the RTL under a name the check pairs. The sign-off's `equiv` (final against synthesized netlist), `gatesim` (the bench on both netlists) and the bench itself run in full.

- The `scan_en` tree is built at placement and repaired after global routing and, where its routed slew is over 288 ps, in the ECO rounds; nothing times it, since both modes hold it by case analysis.
- Margins at release 1.2 (R43): setup +15.1 ps at SS, hold +10.3 ps at FF, derated clock insertion 26.0 ps under its 350 ps limit and derated skew 4.3 ps under its 80 ps limit at SS. A rebuild whose placement differs can miss either clock limit.
- The ECO stage repairs setup by Vt swap, sizing and buffering, and skips a `repair_design` that stops on RSZ-0074.
- The early timing models are the late ones with each clock-to-output table moved by a constant, so they are exact at the port's own load only. The comparison covers the `ul` bus at the next copy's pin load and `ahb_hrdata` and `scan_out` at loads of 2 to 40 fF; a chip load outside that range is not compared.
- Three mutants survive the bench (the bars pass): the solver's busy flag falling at the last grant (only the unit bench sees it, since the flag drives nothing but its own clock gate), and two that `make formal` proves by sequential equivalence from reset to change no output, the FFT front clock gate's enable held at 1 (at the FFT engine's ports, with the buffer pins compared as the SRAM macros use them) and a bit of the trailing-zero count of the solver's aligner (at the solver's ports). `make formal-bad` shows each proof failing on a mutant of the same logic that does change an output.
- The reset runs and the scan return play cases outside the timing contract to stay short (bins about 4,500 cycles after the last sample, an RB revisited within one symbol); the model predicts this behaviour and the RTL agrees with it. A FORGET error of a few LSB would not be seen there.
- The `scan_en` buffer tree has no timed path in either mode (it is held by case analysis), so no timing report covers it; only its slew and capacitance are checked.
- No own check reads the GDS as a chip would place the copies, or the hand-off `pimc.sdc`; the sign-off's layout checks read the block's GDS alone (integration document, Hand-off views).
- The kit's technology LEF has no antenna rules, so the antenna check passes by construction, and the platform's fake SRAMs have only a typical timing view, so paths that touch them are estimates, as are the power and IR drop figures, which rest on each SRAM's Liberty power plus 2.0 mW.

## Tools

The project needs the installed sign-off command `signoff` (only its SIGNOFF PASS signs the design off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`). The reference model uses the Python standard library only.

## Use

`build/` holds every result. Make it a link to a folder outside the repository (for example under `/var/cache`) before the first run.

| command | what it does |
|---|---|
| `make test` | the test command that CI runs: model self-tests, unit benches, the four-state run, the bench, the mutant proofs, the LEF check on its own small abstract, `signoff` on the function checks, the flow through global placement, the floorplan checks, and `signoff --early` |
| `make vectors` | regenerates `tests/cases` from the reference model |
| `make bench` | builds and runs the twelve bench runs |
| `make place` | synthesis, floorplan, power grid, scan, global placement, stitching and repaired placement |
| `make gds views` | clock tree, routing, the ECO stages, final database, GDS and the hand-off views |
| `make signoff` | every level from the committed files to GDS and the views, the full sign-off run and the project's own checks, each also on its bad input (about four hours) |
| `make formal` | the sequential equivalence proofs of the two surviving mutants that change no output |
| `make register-report` | the RTL registers that the stock Yosys passes would merge, tie off, recode or fold into a ROM, and the flip-flops whose input the synthesis finds constant (the synthesis keeps all of them) |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make check-lef` | holds the LEF abstract to the ports, pin edges and layers, bus alignment, straps and obstructions (`make check-lef-bad` for its bad inputs) |
| `make compare-instances` | times two abutted copies on the Liberty views and flat, at SS, TT and FF |
| `make clock-report` | clock insertion and skew with the constraints' derates (skew between sinks that share a data path, with CRPR) and clock-pin slew, at every corner and mode |
| `make datapath-report` | where the own-bin datapath sits against the bus pins, and where the worst setup paths run (a report) |
| `make power-report` | power by group, threshold voltage and unit, and each unit's register clocking, from the last sign-off run (a report) |

Documents: `doc/spec.rst` (specification, floorplan and clocking), `doc/interface.rst` (ports, registers, timing contract), `doc/integration.rst` (chip supply straps, placement of the copies, hand-off views), `doc/design_review.rst` (review findings and their cover), `runs/` (run table and records).

The design is one flat level with no hardened block inside it, so there is no hierarchy to time flat; the two-instance comparison times two abutted copies instead.
