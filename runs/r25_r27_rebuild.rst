R25 to R27: the layout rebuilt from nothing, and release 1.1.2
==============================================================

Release 1.1.1 (ff6ca5d) was signed off by run R24 on stages copied from R19 and R22; the same flow built from an
empty build folder stopped in the ECO stage on DRT-1231 in R19 and R23. R25 is the set of probes that found the
cause and tried the changes, on R19's and R23's stored stages; R26 is the release run of release 1.1.2, ``make
signoff`` from a clean clone with an empty build folder; R27 is a second build of the same commit from another
empty build folder, run beside R26 through the ECO stage, to test that the stages repeat.

The sign-off command was version 1.6d throughout. Each probe ran from the working tree with its own build folder
under ``/var/cache/pimc``, with OpenROAD's four threads (eight for detailed routing) as in the flow.

R25: why the ECO stage stopped (DRT-1231)
-----------------------------------------

Both failing pins are the SE pin of an SDFHx1 flip-flop on the scan-enable tree. Read from the routed databases of
R19 and R23 (``route.odb``) in a new OpenROAD session: the pin's own shapes, the access point that the route
stage's pin access preferred, and the points of the pin's net's wire that lie on the pin.

.. list-table:: The two failing pins in their routed databases (coordinates in database units, 1 nm)
   :header-rows: 1

   * - run, pin
     - cell origin
     - SE pin shapes (cell coordinates)
     - preferred access point
     - the net's wire on the pin
   * - R19, ``u_solver.half[4].value[13]_reg/SE`` (net ``net11994``)
     - (19,710, 61,560), R0
     - M2 (211, 36)-(1,229, 54); M1 stubs at both ends, x 216-311 and 1,206-1,250
     - (1,215, 45) on M1, at x 20,925
     - M2 wire ends at x 19,950 and 19,953 (y 61,605), and the access point's via at x 20,925
   * - R23, ``u_cross_accum.odd_queue[75]_reg/SE`` (net ``net11967``)
     - (31,698, 124,200), R0
     - the same cell, so the same shapes
     - (1,215, 45) on M1, at x 32,913
     - an M2 wire end at x 31,941 (y 124,245), a via down from M3, and the access point's via at x 32,913

So in both cases the route stage had left the pin's net with a wire that ends on the pin's 1 um M2 strap about
1 um away from the access point it used, in the neighbouring global-routing cell (cells are 570 nm: x 19,950 lies
in cell 35 and 20,925 in cell 36; x 31,941 in cell 56 and 32,913 in cell 57).

The router's source (``FlexDRWorker::initNet_term_helper`` and ``initNets_searchRepair`` of OpenROAD's detailed
router, read, not run under a debugger) says what makes that fatal: a region of the router adds a pin's access
points only where they lie inside the region's box and stops with DRT-1231 when none does; and in an incremental
run the router takes as a net's pins in a region those pins that a kept wire of the net ends on inside the region.
The first pass of an incremental run opens every region, so a region that holds the far wire end and not the access
point stops. A full route does not meet this, since its first pass takes the pins from their access points and its
later passes open only the regions with violations. In R19, x 19,950 is exactly the boundary of cell 35, which
is a region edge if the first pass's regions are seven cells wide from the origin; for R23 the region boundary
between the two points was not established (the region sizes and offsets of the incremental run were not read).

Probes of the ECO stage on the two routed databases:

.. list-table:: ECO probes on R19's and R23's routed databases
   :header-rows: 1

   * - probe
     - what changed against 1d19ca3's ECO stage
     - result
   * - fill and masters
     - fill and decaps removed and placed again only within 3 um and one row of each changed cell (2,546 and 4,865
       of about 145,000 replaced); no leakage recovery before the round; no nets routed again beside the pins
     - both stopped on DRT-1231 at the same pins as before, in the first pass of detailed routing: the fill and the
       masters that the round changed are not the cause
   * - wire ends away from the access point
     - as above, and every net whose kept wire touches one of its pins in more than one global-routing cell is
       routed again from its access points (2,626 nets on R19's database, 2,665 on R23's, found in 15 s)
     - both routed clean: the first pass passed, and detailed routing ended with 0 violations in round 1

So the ECO stage now routes again, in every round, each net whose kept wire touches one of its pins in more than
one global-routing cell (``nets_off_access`` in ``flow/eco.tcl``), and the same-session fallback is gone: a round
whose detailed routing stops or leaves violations fails the stage. The round also replaces fill only beside its
changed cells and leaves every master as routed; the leakage recovery runs after the last round, where no routing
follows it (R19's first failure had come in a round after about 46,000 master swaps). These two changes did not
remove the failure on their own (first probe) and are kept because they make a round change only what it repairs.
The rule routes again about 2,000 nets per round (1,912 in R23's second round), since the router keeps leaving
wires along the SE strap; that costs some minutes of routing and changes those nets' parasitics a little.

Not tried: reading the router's own pin-access output under its debug options, replaying the incremental run's
region boundaries to name the region that stopped in R23, and the fresh-session retry that frees the nets around a
failing pin (no failure was left to retry on).

R25: hold in the rounds
-----------------------

The rounds of 1d19ca3's ECO stage ran in one session: the route stage's database and parasitics were read once,
and each round's extraction was read on top. On R23's route, with the changes above, the round-1 extraction read
in that session and the fast corner's worst hold was +2.0 ps; a round of hold repair in the same session left it
at +2.1. The path (from a new session on the round's database and parasitics)::

    u_fft_engine.product[1].product_re[31]_reg/QN -> u_bin_path.g_stage[7].tag[8]_reg/SI, FF, func
    clock network delay   launch 179.23 ps (product gate)   capture 211.88 ps (five balancing buffers, stage 7 gate)
    QN to SI              44.10 ps cell, 0.31 ps wire, no cell between
    library hold 3.66 ps, uncertainty 8.00 ps, CRPR -2.02 ps    slack +2.12 ps

It is the path that R24 signed off at +1.3 ps. In a new session on the same database and parasitics,
``repair_timing -hold -hold_margin 10`` inserted one buffer and the pin's slack went to +13.1 ps. So the rounds now
run one OpenROAD session each (``ECO_STEP=round``), which reads the last database and its extraction and decides on
that timing, as the sign-off does; the final step (``ECO_STEP=final``) reads the last round's database, recovers
leakage and takes its figures from a session of its own.

With one session per round, on R23's route: round 1 (14 hold buffers) gave setup +15.9 ps at SS, hold +2.0 ps at
FF and one scan-enable load at 288.8 ps against its 288 ps target in the next session; round 2 repaired hold in its new session and its table
reported a worst slack of +10.2 ps with two buffers, neither on the path above, and round 3's session found the path
at +2.1 ps again. Within a round the resizer runs after the incremental global route has opened; the probe that
fixed the path had not opened it. Why the resizer then counts the path as repaired was not found. The rounds now
give each scan-in pin whose hold slack at FF is under the 10 ps margin a hold buffer (HB1xp67) on the pin alone,
before the resizer's repairs (``buffer_scan_in_holds``); on R23's round-2 database this took the path to +16.4 ps
and two more scan-in pins (+5.2 and +6.1 ps) over the margin, on the round's own timing.

A round follows while hold at FF is under 6 ps (``eco_hold_floor``); the final step's own session also reads the
scan-shift SDC and reports hold at FF in that mode, and fails the stage if either mode's hold, or setup at SS, is
negative.

R25: the clock-tree stage repeated
----------------------------------

Two runs of the clock-tree stage from R23's placed database, side by side, with address randomisation off
(``setarch -R``) for the whole session: the logs are equal line for line up to ``optimize_mirroring``, which
mirrored 33,817 cells in one and 33,816 in the other. Address randomisation is not what varies, or not alone: the
session has run the tree builder and the resizer on four threads by then. The mirroring sorts nets by length, and
ties fall in the order the objects lie in memory.

The stage now writes its database before the mirroring, runs ``optimize_mirroring`` in a single-threaded OpenROAD
session of its own with address randomisation off (``flow/mirror.tcl``), and sets the orientation and origin of
each cell that session mirrored. Two runs of the new stage from the same placed database, side by side: 33,817
cells mirrored in each, the two lists equal, and the two ``cts.odb`` files equal to the byte
(``4b68cc72e5d30cc0b1d2890504af9cdd``). The databases written before the mirroring in the two runs still differed
in 24 bytes while their DEF files were equal; the saved stage did not.

R25: RSZ-0074
-------------

``repair_design`` in the ECO rounds still stops on net ``_013020_`` in every run (R15 to R25). The net, read from
R23's routed database: the driver ``_077872_/Y`` (AOI21x1, SLVT) at (138,078, 93,034) and two loads, ``clone12995/A``
at (136,821, 94,905) and ``place6355/A`` at (137,739, 93,285); its guides cover the global-routing columns from
136,800 to 137,940, and the driver's pin centre lies at x 138,078, in the next column. The resizer reports the
route reaching one of two pins at the grid point (137,655, 93,195). So the global route reaches the driver's pin
shape in a column other than the one the resizer maps the pin to. Left as it is: the round's extraction and the
final step's own session show what remains, and no slew or capacitance miss remained in any run.

The final step's checks on a bad input: the final step alone on R23's routed database, with no round run (hold
-9.0 ps at FF): after leakage recovery its own session found hold at -1.5 ps at FF in both modes, and the stage
failed with ``the ECO stage ends with hold_wns_fast_ps at -1.5`` and the same for ``hold_wns_fast_shift_ps``.
A test of the round and final steps on R23's route with one round allowed (``ECO_ROUNDS=1``) gave hold +9.8 ps at FF
after the round (70 scan-in hold buffers among its changes), +10.0 ps in both modes after leakage recovery, and
failed the stage on three scan-enable loads over their target that a second round would have buffered.

R26 and R27: two builds of ed43017 from empty build folders
------------------------------------------------------------

Release 1.1.2 is commit ed43017. Both builds ran side by side from clean clones, each with ``build/`` linked to an
empty folder under ``/var/cache/pimc`` and an empty ``HOME``, started at 03:48:49 (R26, ``make signoff`` with
``SIGNOFF_ARGS=--record``) and 03:48:51 UTC (R27, ``make eco``). No stage, report or database was copied in.

.. list-table:: Stage end times of R26, minutes from the start (R27 within half a minute of each)
   :header-rows: 1

   * - synthesis
     - floorplan
     - global placement
     - placement
     - clock tree
     - global route
     - detailed route
     - ECO round 1
     - ECO round 2
     - ECO round 3 (no change)
     - ECO final step
   * - 2
     - 3
     - 15
     - 18
     - 29
     - 48
     - 73
     - 90
     - 108
     - 110
     - 116

The ECO stage of R26 (``reports/eco.rpt``; every figure in a session that had just read the database and its
extraction):

.. list-table:: ECO rounds of R26 (R27 equal in every figure), ps
   :header-rows: 1

   * - state after
     - setup SS
     - hold FF
     - hold FF, shift
     - hold SS
     - clk skew SS
     - clk insertion SS
     - clk pin slew
     - slew / cap violations
     - scan-enable loads over 288 ps
   * - route stage
     - +10.0
     - -12.0
     - 
     - +8.4
     - 64.3
     - 328.5
     - 42.6
     - 0 / 0
     - 0
   * - round 1: 69 scan-in hold buffers, 239 cells new, resized or moved, 474 nets routed again and 2,648 whose
       wires touched a pin away from its access point
     - +9.1
     - +9.8
     - 
     - +20.2
     - 64.2
     - 328.5
     - 42.7
     - 0 / 0
     - 0
   * - round 2 (setup under its 10 ps margin): 3 cells, 7 nets and 1,950 more routed again
     - +16.9
     - +9.9
     - 
     - +20.0
     - 64.1
     - 328.5
     - 42.6
     - 0 / 0
     - 0
   * - leakage recovery (45,634 cells RVT), own session
     - +16.9
     - +10.2
     - +10.2
     - +20.0
     - 64.1
     - 328.5
     - 42.6
     - 0 / 0
     - 0

Detailed routing ended with 0 violations in the route stage and in both rounds; no DRT-1231. Round 3's session
found every target met and ended the rounds. ``repair_design`` stopped on RSZ-0074 at net ``_013020_`` in both
rounds, as before.

Repeatability, R26 against R27:

- ``synth.v``, ``floorplan.odb``, ``place_global.odb``, ``place.odb`` and ``cts.odb`` are equal to the byte (the
  clock tree ``92fe5918...``; 33,817 cells mirrored in each).
- ``route_global.odb`` differs: 8 bytes longer in R26 and different from there on, while the two logs are equal
  line for line and the DEF files and the global-routing guides written from the two databases are equal. The first
  byte that differs (offset 18,293,635) is an object index, 17,059 in R26 and 17,060 in R27, inside a run of equal
  records that hold coordinates. The global-route stage is the first to run the detailed router's pin access
  (``pin_access``, on four threads), which writes access points into the database; access points created in a
  different order would give such indices. That is the likely cause; it was not confirmed.
- ``route.odb``, ``eco_round1.odb``, ``eco_round2.odb`` and ``eco.odb`` differ by 20 bytes in length in the same
  way; the logs of the route stage and of every ECO step are equal line for line but for times and paths, the
  extracted parasitics (``route.spef``, ``eco_round1.spef``, ``eco_round2.spef``, ``eco.spef``) are equal but for
  their date line, ``reports/eco.rpt`` is equal, and the DEF files written from the two ``eco.odb`` are equal.
- The stage stamps (digests of each stage's scripts and of the stamp before it) are equal for every stage through
  the ECO stage.

So the two builds give the same design through the ECO stage: every placement, route and parasitic equal, with the
route-stage and later databases different in a few bytes that neither their DEF, their guides nor their parasitics
show. R27 reached the ECO stage's end 113 minutes after its start.

R26: the release run
--------------------

After the ECO stage, R26 built the final database, GDS and views, ran ``signoff run signoff/pimc.toml -j 8
--record`` and the project's own checks, and ended at 06:22:42 UTC, 154 minutes after its start: **SIGNOFF PASS**,
28 checks passed (not applicable: frozen, antenna, rebuilt, levels, faults, record), own checks 21 passed and 0
failed. ``signoff/pending`` and ``tb/pending`` are empty. The sign-off's figures:

- setup +16.9 ps at SS (func; shift +605.9 ps), hold +10.2 ps at FF in both modes, +19.2 ps at TT, +20.2 ps at SS;
- power 32.93 mW at SS under the workload, 10.01 mW outside the SRAMs (clock tree 3.86, registers 2.70,
  combinational 3.44 mW; ``make power-report``); IR drop 0.81% (5.1 mV);
- clock insertion 336.4 ps and skew 63.3 ps at SS, clock-pin slew 42.6 ps at SS and 37.4 ps at TT
  (``make clock-report``); SLVT 4.8% and RVT 48.6% of 93,846 cells;
- the two-instance comparison within 7.5 ps on the bus, 2.5 ps on ``ahb_hrdata`` and 2.4 ps on ``scan_out``;
- worst data slew 0.307 ns at SS against 0.32; 0 router violations, DRC and LVS pass; 662,354 um of wire;
- the ``rtl`` check: 1,146 of 29,246 compare points rest on its random cycles, and 1,109 registers behind the
  ``[[retimed]]`` list never changed in them (R24: 1,147 and 1,109).

The worst path of each timing report and the ECO table are in ``r26_excerpts.txt``; the layout picture in the
README is R26's final database without fill. ``runs/signoff.csv`` holds the 17 figures that ``--record`` wrote.
