Erinome-PIMC design review
==========================

The plan was reviewed before design work by reviewers who had only the statement of work and the plan. Each finding gives a failing case worked through the plan. The fixes are in the *Erinome-PIMC specification* and the *Erinome-PIMC interface*. A second reading of the plan against the requirements raised five more cases (R2-1 to R2-5), entered below with the outcome on the design as it stands. The power changes of release 1.1 (the SRAM clock gates, the smaller tree drivers and the leakage recovery to RVT) were reviewed in the same way by a reviewer who had no part in them, before the release run; its six cases are R3-1 to R3-6. The synthesis register report of release 1.2 (``make register-report``: the registers of the RTL that the stock Yosys passes would merge with an equal register or tie to a constant) gave R4-1 to R4-5; a register that serves nothing was removed in the RTL, and one that serves the function stays and is kept by the synthesis. R4-5 is open.

The "covered by" column names the bench run (``+test=...``), the unit test (``tests/unit/...``), the check or the run record that shows the fix.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Ten register ranks from west pin to east pin gave a bus latency of ten cycles against nine.
     - serious
     - Nine ranks E0 to E8, with 2Y minus the three products in one carry-save sum and one prefix add at E7.
     - every bench run checks the latency of every word; ``FIGURE bus_latency_cycles`` in ``test=workload``
   * - DR-2
     - A reset of one domain alone reset one end of a toggle handshake, so the other end saw a false toggle and applied the register defaults (ANTENNA 0 instead of 3), or kept defaults while ANTENNA read back 5.
     - serious
     - Either reset clears both ends of both handshakes, the register file resends the full bundle after either reset, and the specification states what each domain runs during the other's reset.
     - ``test=reset_clk``, ``test=reset_hclk`` (reset in each cycle of a configuration and a STATUS transfer)
   * - DR-3
     - RB boundaries taken from subcarrier 0 and a bin count: a lost subcarrier-0 bin cleaned RB 17 with RB 16's weights and shifted every later RB.
     - serious
     - Weights and partial sums carry a (symbol, RB) tag with a valid bit; the first own bin with a new tag fetches and starts new sums; short RBs are dropped and counted.
     - ``test=rb_edges``
   * - DR-4
     - CLEAR acting mid-symbol let in-flight write-backs and solves write into cleared words, and let the old antenna's RBs accumulate into fresh records.
     - serious
     - CLEAR and ANTENNA changes take effect at the first bin of a new symbol tag, abort work in flight, empty the solve list, invalidate held weights and partial sums, and run the clear with the record port to itself.
     - ``test=clear_antenna``
   * - DR-5
     - Saturating accumulators one by one made the Gram matrix indefinite (first pivot -0.025M against +0.029M), and a zero block with no loading had no rule.
     - serious
     - A common right shift of all 15 accumulators when any would pass 26 bits; a pivot that is zero or negative keeps the previous weights and is counted.
     - ``test=block_shift``, ``tests/unit/accum``, ``tests/unit/solver``
   * - DR-6
     - At one sample a cycle the third symbol overwrote a capture buffer that the FFT was using, and spectra built from mixed data were used unflagged.
     - serious
     - A symbol is captured only into a released buffer, otherwise it is dropped and counted as an overrun; the interface states the minimum symbol spacing.
     - ``test=overrun``, ``tests/unit/fft``
   * - DR-7
     - Two rows of five SRAM slots could not hold one facing pair per branch in the north row.
     - serious
     - Six slots north (three pairs, 142.3 um), four south from the west edge to about 95 um, spare width at one end, no gap under 14 um.
     - floorplan check (``make check-floorplan``) in CI
   * - DR-8
     - The text and the table disagreed on when the record SRAM samples the weight words.
     - minor
     - First word sampled at E2, second at E3, whose data go straight into the E4 operands.
     - own-bin timing table in the specification; ``test=workload`` and ``test=rb_edges`` (first bin of each RB)
   * - DR-9
     - A centred south row left 37.6 x 84 um for about 12,000 cells in the south-east (88 to 96% local density).
     - minor
     - The south row starts at the west edge.
     - placement density in the first placement run record
   * - DR-10
     - The clock pin sat over an SRAM at the south centre, and the farthest sink gave 310 to 370 ps of insertion against 350.
     - minor
     - The clock pin lands over logic rows east of the south row with the root buffer at the pin; the specification budgets insertion by stage.
     - floorplan check (clock pin position); ``make clock-report`` on the release run R14: 340.2 ps insertion and 72.3 ps skew at SS, within 350 and 80
   * - DR-11
     - Hold buffers on the SRAM inputs (about 6,900) were not in the area budget.
     - minor
     - The outline is fixed at RTL freeze from the measured placed and repaired area.
     - cell counts by stage in the run records
   * - DR-12
     - Synchronously reset registers behind a gate whose enable is low kept X after reset.
     - minor
     - The synchronized reset is ORed into the enable of every clock gate in front of registers it resets.
     - ``make xcheck``, the four-state Icarus run after reset, and its bad run ``make xcheck-bad`` (both in CI and in the release run R14)
   * - DR-13
     - FORGET and LOADING applied at each write-back or solve made the first affected RB depend on crossing latency; FFT_SCALE could split a symbol's branches.
     - minor
     - A bundle applies at the first bin of a new symbol tag; FFT_SCALE is latched once when a transform starts.
     - ``test=contract``
   * - DR-14
     - Round-to-nearest in alpha A never decays values up to 0.5 / (1 - alpha).
     - minor
     - The forgetting product rounds toward zero.
     - ``tests/unit/accum``; model self-test of decay over empty symbols
   * - DR-15
     - A clear of the ``hclk`` copy of STATUS was undone by the next transfer.
     - minor
     - The clear travels to ``clk`` as an amount and clears only what was read.
     - ``test=status_clear``
   * - DR-16
     - Shift left SRAM enables and handshake toggles random before functional use.
     - minor
     - Functional use after shift starts with both resets.
     - ``make scan-shift``: the shift through all nine chains, both resets, bypass words, a register read and one processed symbol checked against the model (case ``after_reset``)
   * - DR-17
     - The synchronized reset held the register file two more ``hclk`` edges after ``hresetn`` rose, so a write there was lost with OKAY.
     - minor
     - The interface gives the first accepted transfer after each reset (edge k+2).
     - ``test=reset_hclk``, ``test=reset_clk`` (access at edge k+1 and k+2)
   * - DR-18
     - Own bins closer than two cycles collided in the shared accumulator multipliers.
     - minor
     - The later bin passes unchanged, is not accumulated and is counted in CLOSE.
     - ``test=rb_edges``, ``test=status_clear``
   * - DR-19
     - A rule against fetching between a solve's two writes was not needed and blocked writes while the bus idled.
     - minor
     - Dropped; the timing contract keeps an RB's fetch away from its own solve.
     - timing contract item 5; no test needed
   * - DR-20
     - FFT cycle counts were understated (each pass is 256 cycles plus its drain).
     - minor
     - About 1,400 cycles a branch and 4,400 for three.
     - ``FIGURE fft_cycles`` in ``test=workload``; ``tests/unit/fft``
   * - R2-1
     - With one silent branch the third loaded pivot equals LOADING; a rule rejecting pivots "not above the loading term" rejected every solve, so nothing was ever cancelled.
     - serious
     - Fixed in the specification before the RTL: only a pivot that is zero or negative keeps the previous weights.
     - ``test=block_shift`` (one and two silent branches), ``tests/unit/solver``
   * - R2-2
     - A second register write in the same symbol replaced a pending bundle and cancelled its CLEAR or STATUS clear.
     - serious
     - Fixed in the specification before the RTL: commands are ORed into the next bundle and into a pending-clear flag kept until executed; STATUS clears apply on arrival.
     - ``test=clear_antenna`` (CLEAR followed by a second write), ``tests/unit/binpath``
   * - R2-3
     - A reset of one domain, asserted asynchronously into the other domain's handshake, could load a half-updated bundle (ANTENNA 3 to 4 giving 7 or 0).
     - serious
     - Fixed in the specification before the RTL: a domain's reset reaches the other domain through a synchronizer, and the sender's toggle and hold register are reset only once the receiver is seen in reset.
     - ``test=reset_hclk``, ``test=reset_clk``; crossings check at sign-off
   * - R2-4
     - Partial sums were handed to the write-back only at the next new tag, so RB 51 was written back in the next symbol with the next symbol's FORGET.
     - minor
     - Fixed in the specification before the RTL: the hand-off happens when the twelfth bin has been accumulated; a new tag only discards an incomplete RB.
     - ``test=contract`` (FORGET change at a symbol boundary), ``tests/unit/accum``
   * - R2-5
     - Whether own bins were accumulated during the clear sequence was undefined, and their write-backs could not run.
     - minor
     - Fixed in the specification before the RTL: no own bin is accumulated from the start of a clear until the first new symbol tag after it ends, with no error counted; the same after ``rst_n``.
     - ``test=clear_antenna``, ``test=rb_edges``
   * - R3-1
     - The RTL change gating the SRAM clocks was committed before the back-end scripts that build its tree. A clean checkout then reconnected each SRAM clock pin past its new gate to a free-running buffer, so the SRAMs were clocked every cycle and the gates drove nothing.
     - serious
     - The tree scripts were committed with the next change, ahead of any release run, and the tree stage stops with a flow error when an SRAM is not clocked by a clock gate.
     - release run R16 (``make signoff`` from a clean checkout); the power check's SRAM figures
   * - R3-2
     - The multiplier unit test synthesized the SRAM wrapper without ``clock_gate.v``, so CI's unit step stopped on an unknown module.
     - minor
     - The step reads ``clock_gate.v`` with the wrapper.
     - ``tests/unit/mul``
   * - R3-3
     - The unit benches left the wrapper's test enable open, so in Icarus every cycle with ``ce`` low still clocked the macro and no bench saw the gated behaviour.
     - minor
     - Every unit bench ties the test enable low. The wrapper bench checks that read data hold for two cycles with ``ce`` low and that the test enable opens the gate; the hold check fails on the ungated wrapper of release 1.0.
     - ``tests/unit/mul`` (wrapper bench)
   * - R3-4
     - The specification said that a cycle with ``ce_in`` low leaves the read data undefined, and that every simulation uses the project's SRAM model. With the gate, that holds only while ``scan_en`` is high, and the testbench and three unit benches use a corrected copy of the kit's model.
     - minor
     - The specification states both as they are. Every reader of an SRAM takes the read data in the cycle after its own access, so holding the last word changes no output.
     - specification, Verification; the bench's twelve runs
   * - R3-5
     - The specification's list of gated registers left out the SRAM clocks.
     - minor
     - Added, with the gate's enable and placement.
     - specification, Register file, clocks and resets; Clock
   * - R3-6
     - The README and the specification said the RTL is frozen while the change edits it.
     - minor
     - The specification names the report that called for the RTL change, and the release run rebuilds and signs off every level from the changed RTL.
     - release run R16
   * - R4-1
     - Every Booth multiplier and two-product unit (32 instances) registered the compressor tree's two lowest carry bits, which are 0 in every instance: the register report found each of the 64 bits constant or equal to a constant, and the stock synthesis removed them, so the sign-off's ``rtl`` check could not pair them by name and release 1.1.2 listed them (with the sum bits behind them) as ``[[retimed]]``.
     - minor
     - RTL: ``booth_mul`` and ``booth_dot2`` register the carry bits above those two only; the final adder is two bits narrower and the two lowest sum bits pass straight to the product. No output changes.
     - the bench's twelve runs, ``tests/unit/mul``, the ``rtl`` check of the release run
   * - R4-2
     - The FFT engine registered the twiddle indices of products 1 and 2 separately, though the second is the first shifted by one bit, each with constant pad bits: the register report found eight bits equal to another and four constant.
     - minor
     - RTL: one register holds the twiddle step for products 1 and 2, each index is wired from it, and product 3's index keeps its own register.
     - the bench's twelve runs, ``tests/unit/fft``, the ``rtl`` check of the release run
   * - R4-3
     - Three registers equal another in every cycle: ``u_bin_path.clean1`` and ``spec_rd_en``, ``u_bin_path.weight_lane1[1]`` and ``two_words1``, ``u_cross_accum.result_first`` and ``update_second``.
     - none
     - Kept as copies that serve the function: ``spec_rd_en`` leaves the bin path for the FFT engine, which reads the spectrum SRAMs with it, while ``clean1`` starts the bin path's own pipeline; ``two_words1`` is kept apart so that the bus tag rank and the weight lane select do not share a flop (the RTL's own comment); ``update_second`` selects the 54-bit pair sum and opens two clock gates, ``result_first`` opens the even queue's gate and the overflow flag. The synthesis keeps both of each pair (``-keepdc``).
     - the register report; the ``rtl`` check pairs each by name
   * - R4-4
     - Seven registers are constant in one instance only, by that instance's operands or by the program: the quadrant flags of the twiddle units of products 1 and 2 (``fold_neg_cos`` and ``neg_cos`` 0 in product 1, ``fold_neg_sin`` and ``neg_sin`` 1 in product 2, and product 1's two sine flags equal to product 2's), ``u_solver.ir_a[4]`` (no instruction of the solver's program names a register above 15 as its first operand) and ``u_solver.u_mul.u_mantissa.csa_sum[47]`` (1 for this instance's operands, whose top bit is 0; the cause within the tree was not traced).
     - none
     - Kept: the twiddle unit, the multiplier and the instruction format are each one design for all their uses, and removing the bits would need a variant per instance for seven flops. The synthesis keeps them (``-keepdc``).
     - the register report; the ``rtl`` check pairs each by name
   * - R4-5
     - The synthesized netlist holds 102 flip-flops whose D pin a tie cell drives, which the stock passes do not find but ABC's SAT sweeping does (``make register-report``, ``abc`` lines): carry-save carry bits 2 to 5 and 30 of the lanes' multipliers (which of them depends on the lane's operand widths) and 2, 3 and 5 of the update units', bit 3 of the two-product units', bits 2 to 5 and 7 of the solver's mantissa multiplier, sum bit 31 of the lanes' multipliers (constant 1), ``status[7:5]`` and ``status[31:29]`` of the status counters, one twiddle fold index bit, three twiddle quadrant flags and ``u_solver.ir_a[4]`` (these four also in R4-4), and the first stage of each reset synchronizer (D tied high by design).
     - minor
     - Open: the two reset synchronizer stages serve the function; the other 100 serve nothing, and removing them is an RTL change per multiplier shape and for the status word that release 1.2 does not make. The synthesis keeps them, so the ``rtl`` check pairs each, and ties each D pin with a tie cell of its own.
     - the register report
