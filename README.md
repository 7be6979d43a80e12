# Erinome-PIMC

Erinome-PIMC is a frequency-domain passive-intermodulation canceller for the uplink of an 8T8R FDD radio unit (one 10 MHz NR carrier, 52 RBs, 1,024-point FFT). It is hardened as one flat ASAP7 macro, `pimc`, at 1,105.92 MHz, with ten 256x128 SRAMs. Eight copies stand side by side on the die. The uplink bin bus enters each copy on its west edge and leaves on its east edge nine cycles later. Each copy transforms three basis signals from the downlink path, estimates per RB how they leak into its own antenna's uplink, and subtracts that estimate from its own bins.

![placed pimc](doc/images/placed.png)

The picture shows the placed design of run R06 (SRAM rows north and south, logic in the band between them).

**Status: not signed off.** The design is built at full size and placed with its scan chains stitched. Clock tree, routing, GDS and the full sign-off run are not done yet, so most sign-off checks have not been run.

## Targets and measured results

| target | specification | measured | run, commit |
|---|---|---|---|
| compute clock, setup at SS after placement (ideal clock, OCV 5%, 27 ps uncertainty) | 0.904224 ns, WNS >= 0 | WNS +2.3 ps, TNS 0 | R06, this commit |
| hold at FF after placement | >= 0 | +9.3 ps | R06 |
| bus latency, west pin to east pin | at most 9 cycles, equal for every bin | 9 for all 6,236 bins | bench `test=workload`, signoff run `build/signoff/ci` |
| cycles per own bin, sustained | at most 2.0 | 2.00 | bench `test=workload` |
| FFT, last basis sample to spectra valid (through STATUS) | at most 20,000 cycles | 4,120 | bench `test=workload` |
| cells after placement | about 52,000 planned | 85,358 (11,573 um2 of cells) | R06 |
| utilization (cells, taps, SRAMs over the core) | 56% | 56.3% | R06 |
| SLVT share | at most 32% | 0.2% (`make slvt-share`) | R06 |
| clock insertion, skew at SS | at most 350 ps, 80 ps | not measured (no tree yet) | |
| static IR drop per rail | at most 3% | not measured | |
| two-instance model comparison | within 10 ps at every corner | not run | |

## Closed and open

Closed: the specification, interface and design review; the bit-exact reference model and its cases; the full RTL; the self-checking bench (all twelve runs pass, coverage and mutants pass in sign-off); constraints for `func` and `shift`; synthesis, floorplan, power grid, scan insertion and stitching, and timing-driven placement with repair at SS and FF.

Open: clock tree, routing, fill and GDS; the hand-off views; the full sign-off run in both modes; IR drop; the scan shift simulation and the two-instance comparison on the final netlist; RTL freeze and the final outline. The items are listed in `signoff/pending`.

## Known weaknesses

- Setup slack after placement is only +2.3 ps with ideal clocks, on the solver's adder and reciprocal, the accumulator's update lanes and the FFT twiddle products, so the clock tree will reopen these paths.
- An early IR estimate on the placed grid, at a pessimistic 0.2 input activity, gave 6.8% drop (3.7% with M5 straps at half pitch), against 3%. The workload's power has not been used yet.
- Five mutants survive the bench (the bars pass): the solver's grant test in its busy logic, a bit of the solver's trailing-zero count, the compute reset of a capture unit taken through the configuration handshake, and two clock-gate enables that only save power. The first three need better tests.
- The reset runs observe the applied configuration only through BYPASS and ANTENNA (STALE counts); FORGET, LOADING and FFT_SCALE after a reset are checked by read-back only.
- The two-instance comparison on development views found the Liberty hold arcs optimistic by up to 26 ps, because the written clock-to-output tables carry the late arrival; the hand-off views must be written differently before that check can pass.
- The back-end stages (clock tree, routing, GDS, views) track their inputs by date, not by content, unlike the stages through placement.

## Tools

The project needs the installed sign-off command `signoff` (only its SIGNOFF PASS signs the design off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`). The reference model uses the Python standard library only.

## Use

`build/` holds every result. Make it a link to a folder outside the repository (for example under `/var/cache`) before the first run.

| command | what it does |
|---|---|
| `make test` | the test command that CI runs: model self-tests, unit benches, the four-state run, the bench, `signoff` on the function checks, the flow through global placement, the floorplan checks and `signoff --early` |
| `make vectors` | regenerates `tests/cases` from the reference model |
| `make bench` | builds and runs the twelve bench runs |
| `make place` | synthesis, floorplan, power grid, scan, global placement, stitching and repaired placement |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |

Documents: `doc/spec.rst` (specification, floorplan and clocking), `doc/interface.rst` (ports, registers, timing contract), `doc/design_review.rst` (review findings and their cover), `runs/` (run table and records).
