# Erinome-PIMC

Erinome-PIMC is a frequency-domain passive-intermodulation canceller for the uplink of an 8T8R FDD radio unit (one 10 MHz NR carrier, 52 RBs, 1,024-point FFT). It is hardened as one flat ASAP7 macro, `pimc`, at 1,105.92 MHz, with ten 256x128 SRAMs. Eight copies stand side by side on the die. The uplink bin bus enters each copy on its west edge and leaves on its east edge nine cycles later. Each copy transforms three basis signals from the downlink path, estimates per RB how they leak into its own antenna's uplink, and subtracts that estimate from its own bins.

![routed pimc](doc/images/final.png)

The picture shows the routed design of run R26 (the layout of release 1.1.2, built from an empty build folder) without its filler cells: SRAM rows north and south, logic in the band between them, SLVT cells (mostly the clock tree) in orange, LVT and RVT cells alike in grey, and the M7 supply straps in light blue.

**Status: release 1.1.2 is commit ed43017, signed off by its release run R26: SIGNOFF PASS**, and it stays the current release. Work on release 1.2 (the final netlist proved against the RTL register by register, with no `[[retimed]]` list) has landed up to its release run, which has not passed: synthesis now keeps every RTL register, the sign-off's `rtl` check on the placed netlist proves every output, register and SRAM input with no point left to random runs (99 s, run record R28 to R37), and the last release run of it, R36 (9140b11), stopped in the ECO stage with setup at -8.6 ps on one path at SS (`u_cross_accum.update[0].u_update.product[10]_reg` to `last_overflow_reg`) that the ECO's repair could not move. See Release 1.2 (not signed off) below. Release 1.1.2 was signed off with 28 checks passed and the rest not applicable, both power goals met (32.9 mW against 40.0, 10.0 mW outside the SRAMs against 11.0) and all 21 own-check steps passing; `signoff/pending` and `tb/pending` are empty. R26 was `make signoff` from a clean clone with `build/` linked to an empty folder and an empty `HOME`: every stage, from synthesis to the views, was built in the run, which took 154 minutes with the sign-off. R27, a second build of the same commit from another empty folder beside it, repeated every stage through the ECO stage: to the byte through the clock tree, and in its logs, DEF, guides and parasitics after it (run record R25 to R27). Release 1.1.2 closes the rebuild job: release 1.1.1 (ff6ca5d, run R24) had the same function and power but had been signed off on stored stages, since the same flow built from nothing stopped in the ECO stage on DRT-1231 (R19, R23). Release 1.0 (aa6a23b, run R14) still rebuilds from its own checkout.

## Targets and measured results

Timing is with extracted parasitics, 5% OCV, 27 ps setup and 8 ps hold uncertainty and propagated clocks. The figures are those of run R26, the release run of release 1.1.2 (`make signoff` from a clean checkout of ed43017 with an empty build folder; run record R25 to R27). Release 1.0's (run R14, aa6a23b) are given where they differ.

| target | specification | measured | run, commit |
|---|---|---|---|
| power, workload at SS | at most 40.0 mW | 32.9 mW (release 1.0: 63.2 mW) | R26, ed43017 |
| power outside the SRAMs | at most 11.0 mW | 10.0 mW (release 1.0: 12.0 mW) | R26, ed43017 |
| SRAM power as the sign-off counts it | Liberty power plus 2.0 mW each | 22.9 mW: 0.29 mW of Liberty power (clock-pin energy of accessed cycles, leakage) plus 2.0 mW, for each of ten SRAMs (release 1.0: 3.12 plus 2.0 mW each) | R26, ed43017 |
| compute clock, setup at SS, TT and FF | 0.904224 ns, WNS >= 0 | WNS +16.9 ps at SS (worst of all corners and both modes), TNS 0 (release 1.0: +10.1) | R26, ed43017 |
| hold at SS, TT and FF, both modes | >= 0 | +10.2 ps at FF, +19.2 ps at TT, +20.2 ps at SS, equal in both modes (release 1.0: +2.9, +8.6, +12.3) | R26, ed43017 |
| clock insertion, skew at SS (`make clock-report`) | at most 350 ps, 80 ps | 336.4 ps, 63.3 ps (own script, no derates; TT 274.6 and 56.7, FF 240.6 and 52.6; release 1.0: 340.2 and 72.3) | R26, ed43017 |
| clock-pin slew | at most 60 ps at TT | 37.4 ps at TT (42.6 at SS, 36.3 at FF), no pin over 60 ps at any corner or mode | R26, ed43017 |
| data slew and capacitance | Liberty and SDC limits | met at every corner: worst slew 0.307 ns at SS against 0.32; no `scan_en` tree load over 288 ps in the ECO stage's own check | R26, ed43017 |
| static IR drop per rail at SS | at most 3% | 0.81% (5.1 mV), fed at the chip's M8 straps every 20 um (integration document) | R26, ed43017 |
| two-instance model comparison (`make compare-instances`) | within 10 ps at every corner | bus within 7.5 ps at setup and 7.3 ps at hold, `ahb_hrdata` 2.5 ps, `scan_out` 2.4 ps, at SS, TT and FF | R26, ed43017 |
| bus latency, west pin to east pin | at most 9 cycles, equal for every bin | 9 for all 6,236 bins | bench `test=workload`, R26 |
| cycles per own bin, sustained | at most 2.0 | 2.00 | bench `test=workload`, R26 |
| FFT, last basis sample to spectra valid (through STATUS) | at most 20,000 cycles | 4,120 | bench `test=workload`, R26 |
| coverage | 90% of lines and branches | 99.6% of lines, 99.4% of branches | R26, ed43017 |
| mutants | 85% of all, 70% of control | 28 of 30 (two more proved equivalent by the sign-off), 19 of 20 | R26, ed43017 |
| final netlist against the RTL (`rtl`) | every register and output proved or settled | passed: 98 of 98 outputs, 8,254 of 9,382 registers and 1,372 of 1,390 SRAM inputs proved, the rest (1,146 points behind the 232 `[[retimed]]` registers) settled by 64 random runs of 20,000 cycles with no difference; `make rtl-delta` passes beside it (release 1.2's synthesis, not signed off: every point proved on its placed netlist with no list, run record R28 to R37) | R26, ed43017 |
| cells | about 52,000 first planned, corrected to the measured count | 85,291 after placement, 93,846 routed (without fill) | R26, ed43017 |
| utilization (cells, taps, SRAMs over the core) | 56% | 56.3% placed, 58.5% routed | R26, ed43017 |
| die | 170.1 x 272.16 um (46,290 to 46,300 um2) | 170.1 x 272.16 um (46,294 um2) | specification, Floorplan |
| SLVT share (`make slvt-share`) | at most 32% | 4.8% (RVT 48.6%) | R26, ed43017 |
| DRC, LVS, routing | no violation | 0 router violations, DRC and LVS pass | R26, ed43017 |

## Release 1.2 (not signed off)

Release 1.2 is to prove the final netlist against the RTL register by register on its own, with no `[[retimed]]` list, at release 1.1.2's function, clock, ports, outline, limits, bench and power goals. What has landed, each with the report that called for it (run record R28 to R37):

- Synthesis keeps every RTL register (`flow/synth.tcl`): no FSM recoding, `-keepdc` on `opt`, `opt_expr` and `wreduce` (no flip-flop merged with an equal one or tied off for a constant input), and `memory -nordff` (no register folded into a ROM's read port). Called for by R26's `rtl` notes: 1,146 compare points behind 232 listed registers rested on random runs, and 1,109 of those registers never changed in them. At synthesis this cost 58 flip-flops and 0.3% of the cell area; 9,257 of the 9,471 flip-flops carry a name that the RTL gives their net, the other 214 a name that synthesis gave it.
- `make register-report` lists what the stock passes would take away and the flip-flops that the synthesis finds constant. Two RTL changes follow from it (design review R4-1 and R4-2): the Booth units no longer register the compressor tree's two lowest carry bits, 0 in all 32 instances, and one step register serves the twiddle indices of FFT products 1 and 2. Neither changes an output; the bench (12 of 12), the unit benches, `make formal` and the sign-off's bench, coverage and mutant checks pass unchanged. Copies that serve the function and constants of one instance are kept (R4-3, R4-4); 94 more constant registers, found by ABC and not by the stock passes, are kept and their removal is open (R4-5).
- `signoff/pimc.toml` has no `[[retimed]]` entry. On the placement stage's netlist of the synthesis that R34 and R36 use, `signoff run --only rtl` (a probe configuration that is not committed) passed in 99 s: 98 of 98 outputs, 9,481 of 9,481 registers' next states, 9,471 of 9,471 clocks and resets and 1,390 of 1,390 SRAM inputs proved, no compare point resting on random runs, `points.txt` empty. Release 1.1.2's check (R26) took 1,539 s, proved 28,100 of 29,246 points and left 1,146 to random runs.
- `make rtl-delta`, which chained the proof to release 1.0's netlist through a digest, is removed with its CI and sign-off steps and its bad inputs, since the `rtl` check proves the netlist on its own; the own checks are 19 steps.
- Synthesis maps the cross-accumulator's lanes and update units and the solver's floating-point units in ABC runs of their own, and gives each constant pin a tie cell of its own; the clock-tree stage splits a leaf again when the repair leaves a clock pin over its slew bound. Called for by R28 (the lanes' setup at -14.9 ps, which the ECO stage could not move, and 48 slew violations on kept constant registers tied to one cell), R30 (the solver's adder at -14.8 ps after the clock tree) and R34 (45.4 ps against the stage's 45 ps bound).

Release runs, each from a clean clone with `build/` linked to an empty folder and an empty `HOME`, no stage copied in: R28 (1273988) failed in the ECO stage on setup and slew; R30 and R31, R32 and R33 were stopped when the candidate changed; R34 (d5ed018) failed in the clock-tree stage on the slew bound; R36 (9140b11, `make signoff` with `SIGNOFF_ARGS=--record`) failed in the ECO stage with setup at -8.6 ps at SS on `u_cross_accum.update[0].u_update.product[10]_reg` to `last_overflow_reg`, which its repair (Vt swap, sizing, buffering) could not move; it was the stage's only error (hold +9.9 ps at FF in both modes, no slew or capacitance violation after the leakage recovery), and no sign-off check ran. R37 (`make eco` beside it) repeated it through the first ECO round and was stopped. That path's logic is still a ripple chain: the update unit's own ABC run has a worst path of 780 ps in ABC's model, over the 650 ps target, so the target again does not bind and the adder on this path is mapped for area (which path sets that run was not read; the solver's adder unit's run is at 1,120 ps). Mapping every prefix adder in a run of its own was tried at synthesis and made paths far worse (-333 ps on the netlist with no wires), since each run takes its adder's inputs as arriving at time 0. So release 1.2 has no release run that passed, and no release 1.2 commit is named.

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

- Release 1.2 has no release run that passed (R36: setup -8.6 ps at SS on `u_cross_accum.update[0].u_update.product[10]_reg` to `last_overflow_reg` after the ECO stage). The cause found so far: in an ABC run whose own worst path is over the 650 ps target (the update unit's 780 ps, the solver's adder unit's 1,120 ps, the cross-accumulator's 3,288 ps before the units were split off), the target does not bind and the other paths are mapped for area, so prefix adders become ripple chains. Taking the lanes, update units and floating-point units into runs of their own moved the worst paths but did not end them; mapping each prefix adder alone made them far worse. Holding every path of a run to the target is the next step.
- The synthesis keeps 94 registers whose input ABC finds constant and that serve nothing (design review R4-5); removing them is an RTL change per multiplier shape and for six status bits, not made.
- 214 flip-flops carry a name that synthesis gave their net rather than one the RTL gives it (162 of them a lane's `addend` for its multiplier's `product`); the `rtl` check pairs them without help.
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

Closed: the specification, interface and design review, including the review of the release 1.1 changes; the reference model and its cases; the RTL with its one release 1.1 change; the self-checking bench (twelve runs, coverage and mutants pass); constraints for `func` and `shift`; synthesis, floorplan, power grid, scan insertion and stitching; placement, the designed clock tree with gated SRAM clocks and slew-bounded leaves, routing on M2 to M7, the ECO stage with leakage recovery, fill, GDS and the hand-off views with early and late timing models; the own checks (utilization, clock insertion, skew and slew, SLVT share, scan shift with a processed symbol, the four-state run, the two-instance comparison at every corner, the LEF abstract, the back-end bad cases, the power report; release 1.1.2's commit also has the netlist delta against release 1.0 beside the sign-off's `rtl` check, which later commits replace by the `rtl` check's own proof).

Open: the open items above.

## Known weaknesses

- The sign-off's `rtl` check proves 28,100 of 29,246 compare points; the 1,146 behind the 232 registers listed as `[[retimed]]` rest on 64 random runs of 20,000 cycles, and 1,109 registers behind the list never changed in those cycles, so for them the check shows nothing (run R26's notes; R24's were 1,147 and 1,109). The same registers were paired by release 1.0's check without a list; the check stops pairing them once an SRAM clock passes a clock gate (run record R18). `make rtl-delta`, beside it, compares two synthesized netlists and takes the proof against the RTL from release 1.0's sign-off through a digest; it reads the SRAM gates' function from their cell and pins. Keeping the registers' names through synthesis, the command's other remedy, is done after release 1.1.2 (Release 1.2, not signed off): on the placed netlist of that synthesis the check proves every point with no list, but no release run of it has passed yet. The sign-off's `equiv` (final against synthesized netlist), `gatesim` (the bench on both netlists) and the bench itself run in full.

- The `scan_en` tree is built at placement and repaired after global routing and, where its routed slew is over 288 ps, in the ECO rounds; nothing times it, since both modes hold it by case analysis.
- Margins at release 1.1.2 (R26): setup +16.9 ps at SS, hold +10.2 ps at FF, clock insertion 13.6 ps under its 350 ps budget at SS. A rebuild whose placement differs can still miss the insertion budget.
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
| `make clock-report` | clock insertion, skew and clock-pin slew at every corner and mode |
| `make datapath-report` | where the own-bin datapath sits against the bus pins, and where the worst setup paths run (a report) |
| `make power-report` | power by group, threshold voltage and unit, and each unit's register clocking, from the last sign-off run (a report) |

Documents: `doc/spec.rst` (specification, floorplan and clocking), `doc/interface.rst` (ports, registers, timing contract), `doc/integration.rst` (chip supply straps, placement of the copies, hand-off views), `doc/design_review.rst` (review findings and their cover), `runs/` (run table and records).

The design is one flat level with no hardened block inside it, so there is no hierarchy to time flat; the two-instance comparison times two abutted copies instead.
