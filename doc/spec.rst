Erinome-PIMC specification
==========================

Erinome-PIMC cancels passive intermodulation (PIM) in the uplink of an 8T8R FDD radio unit. It is hardened as one flat ASAP7 macro, ``pimc``, clocked at 1,105.92 MHz (72 cycles per sample at 15.36 Msps). The radio unit carries one 10 MHz NR carrier with 15 kHz spacing, 52 resource blocks (RBs), 624 subcarriers and a 1,024-point FFT. Eight copies stand side by side on the die, one per antenna path, and the uplink bin bus runs through them from west to east.

Each copy captures three basis signals from the downlink path, transforms them to the frequency domain, and estimates per RB how the basis leaks into its own antenna's uplink. It then subtracts the estimate from every bin of its own antenna. Bins of other antennas pass through with the same latency.

The ports, registers, request ordering rules and the timing contract under which the output is bit-exact are given in the *Erinome-PIMC interface* document. This document gives the function, the number formats and the physical plan.

Overview
--------

.. list-table:: Units
   :header-rows: 1

   * - unit
     - function
   * - ``bin_path``
     - nine-rank bus pipeline (E0 to E8), own-bin decode, spectrum address, weight fetch, output select
   * - ``subtract``
     - own bin minus the weighted sum of the basis bins, round and saturate to 16 bits
   * - ``capture`` (one per branch)
     - cyclic-prefix removal, four samples to a word, alternate buffers by symbol
   * - ``fft_engine``
     - one radix-4 DIF engine shared by the branches, twiddle table, per-pass scaling, spectrum buffer ports
   * - ``cross_accum``
     - per-bin Gram and correlation products, per-RB partial sums, forgetting, block shift and write-back
   * - ``solver``
     - 3x3 Hermitian solve with diagonal loading in 24-bit floating point
   * - ``record_port``
     - arbitration of the record SRAM between weight fetch, write-back, solver and clear
   * - ``ahb_regs``, ``config_cdc``, ``status_cdc``
     - AHB-Lite register file on ``hclk`` and its handshakes to ``clk``
   * - wrappers
     - ``sram_256x128``, ``clock_gate``, ``sync_2ff``, ``reset_sync``, and the Booth multipliers ``booth_mul`` and ``booth_dot2``

``NUM_BRANCHES`` (2 or 3) sets the number of basis branches. The default and the built value is 3. With 2, branch 2's three SRAMs, its capture and its spectrum reads are left out and the solve shrinks to 2x2. The first synthesis gave about 73,000 cells and 10,200 um2 of cells with three branches. The plan had put the design at 52,000 cells and 12,000 um2. The cell count is higher because the Booth multipliers and their compressor trees map to many small ASAP7 cells, while the area is lower. Since the floorplan and utilization follow area, three branches come nearest the plan and the value is fixed at 3 (run record R01).

The planned cell count is therefore corrected to the measured one, with every unit at its planned function: 86,856 cells after placement and repair (run R39), of which 9,472 are flops. The clock tree, hold repair and the ECO rounds add about 9,000 more. Nothing was added or removed to move the count toward the first plan.

Number formats
--------------

All integers are two's complement unless marked unsigned. "Round half up" adds half an LSB and shifts right arithmetically (floor). "RNE" is round to nearest, ties to even. "Saturate to n bits" clamps to the n-bit signed range.

.. list-table:: Formats and rounding
   :header-rows: 1

   * - quantity
     - format
     - rounding
   * - bin I/Q, basis samples, spectrum values
     - 16-bit
     - 
   * - FFT butterfly sums t
     - 18-bit, exact
     - 
   * - twiddle factors
     - 16-bit, 1.0 = 32768 (clipped to 32767)
     - floor(32768 cos + 0.5), see FFT
   * - FFT pass outputs
     - 16-bit
     - round half up after the pass shift, saturate
   * - accumulator products p(x, y)
     - 18-bit, (x y + 2^13) >> 14
     - round half up
   * - per-bin Gram and correlation entries
     - 19-bit, sum or difference of two products
     - exact
   * - per-RB partial sums S
     - 24-bit registers (at most 22 bits used)
     - exact
   * - record accumulators A
     - 26-bit
     - forgetting rounds toward zero, block shift floors
   * - forgetting factor FORGET
     - unsigned 16-bit, alpha = FORGET / 65536
     - 
   * - solver values
     - float24 (sign, 23-bit mantissa, 12-bit exponent)
     - RNE after every operation
   * - weights
     - 16-bit I/Q, 1.0 = 32768 (Q1.15)
     - RNE, saturate
   * - subtract products
     - 18-bit (19-bit datapath), half-LSB units: (wr br - wi bi + 2^13) >> 14
     - round half up
   * - output I/Q
     - 16-bit
     - round half up, saturate

Own-bin path
------------

The bus word carries one bin: I in bits 15:0, Q in 31:16, subcarrier within the RB in 35:32 (0 to 11), RB in 41:36 (0 to 51), symbol in 45:42, antenna in 48:46, reserved bits 62:49 (passed unchanged) and valid in bit 63.

A valid bin is an *own bin* when its antenna field equals the active ANTENNA and the copy is not in bypass. An own bin whose RB field is above 51 or whose subcarrier field is above 11 is passed unchanged and is neither accumulated nor counted, not even in CLOSE. It is still an own bin for the close-bin rule of the bin after it.

Every bin, own or not, passes nine register ranks. A bin sampled from ``ul_in`` at rising edge t is driven on ``ul_out`` after edge t+8, so the next copy samples it at edge t+9.

.. list-table:: Own-bin timing (rising edges after the bin is sampled at E0)
   :header-rows: 1

   * - edge
     - registered at this edge
     - placement
   * - E0
     - pin register of ``ul_in``
     - west edge
   * - E1
     - configuration applied if the bin opens a new symbol tag, own-bin decode, close-bin check, FFT bin k, spectrum word address and lane, weight-fetch decision and first weight-word address
     - beside the SRAM address pins
   * - E2
     - spectrum SRAMs and the record SRAM sample their addresses; second weight-word address
     - SRAM address pins
   * - E3
     - spectrum lane select of the read data (three complex basis bins); first weight word; record SRAM samples the second address
     - SRAM read pins
   * - E4
     - operands at the multipliers; the second weight word is taken straight from the record SRAM read data; held weights updated
     - datapath
   * - E5
     - three complex products in carry-save form
     - datapath
   * - E6
     - three complex products, rounded to 18 bits
     - datapath
   * - E7
     - 2Y minus the three products in one carry-save sum and one prefix add, then round and saturate
     - datapath
   * - E8
     - pin register of ``ul_out``
     - east edge

The spectrum address of an own bin is derived from its subcarrier number n = 12 RB + sc. The FFT bin is k = (n - 312) mod 1024, so subcarrier 312 sits at DC. The spectrum buffers hold bin k at position pos = digitrev(k), where digitrev reverses the five base-4 digits of k. The word address is pos >> 2 and the lane is pos & 3 (lane l holds I in bits 32l+15:32l and Q in bits 32l+31:32l+16).

An own bin is processed in this order:

1. If the previous cycle carried an own bin, the bin is a *close bin*. It passes unchanged, is not accumulated, does not fetch and is counted in STATUS.CLOSE.
2. If the spectra are not valid, or their symbol differs from the bin's symbol, the bin passes unchanged and is counted in STATUS.STALE.
3. If the clear sequence is running, the bin passes unchanged.
4. If the held weight tag differs from the bin's (symbol, RB), or no weights are held, the bin fetches its RB's weights and the held tag becomes the bin's. The bin is then cleaned, and it is accumulated if accumulation is enabled.

The weight fetch has priority over every other client of the record SRAM. RB r's three weights are weight indices 3r to 3r+2 at word 208 + (i >> 2), lane i & 3 (I in the low half). One RB's weights lie in one or two words. The first word is sampled at E2 and the second at E3.

For a cleaned bin with basis bins B0 to B2, weights W0 to W2 and uplink value Y, each branch gives

  p_b.re = (Wb.re Bb.re - Wb.im Bb.im + 2^13) >> 14

  p_b.im = (Wb.re Bb.im + Wb.im Bb.re + 2^13) >> 14

which are products in half-LSB units rounded to 18 bits of precision. They fit 18 bits except in one case, W = B = (-32768, -32768), whose imaginary part is +2^17, so the datapath keeps 19 bits. Then s = 2 Y - (p0 + p1 + p2) and out = saturate16((s + 1) >> 1), separately for I and Q. The tags and reserved bits are unchanged.

The tags and reserved bits of every bin travel in a 64-bit shift register whose ranks are spread across the band.

Basis capture
-------------

A basis sample is accepted when ``bas_valid`` is high, one per cycle at most. ``bas_sos`` marks the first cyclic-prefix sample of a symbol and ``bas_sym`` gives the symbol number, sampled with it. The cyclic prefix is 80 samples for symbols 0 and 7 and 72 otherwise. After the prefix, the next 1,024 samples are stored as samples 0 to 1023. Sample n is written to word n >> 2, lane n & 3, in the same packing as the spectrum. Samples after the 1,024th and before the next ``bas_sos`` are ignored. All branches share valid, start and symbol.

Each branch has two capture buffers, A and B, which hold the same symbol in every branch. A buffer is *free*, *filling*, *full* (waiting for the FFT) or *in use* by the FFT. At ``bas_sos``:

* a symbol still filling is abandoned, its buffer becomes free, and STATUS.OVERRUN counts one;
* the new symbol takes buffer A if it is free, else buffer B if it is free;
* if neither is free, the symbol is dropped until the next ``bas_sos`` and STATUS.OVERRUN counts one.

When the last word of a symbol is written, the buffer is full and carries the symbol's tag. The FFT takes full buffers in the order in which they were filled and frees a buffer when its transform ends, since it uses the buffer as scratch. At one sample a cycle, symbols end about 1,100 cycles apart while the FFT holds a buffer for about 4,300 cycles, so the third of three such symbols is dropped. The interface document states the minimum symbol spacing.

FFT
---

One radix-4 decimation-in-frequency engine transforms the three branches in turn, branch 0 first. Its scaling schedule is FFT_SCALE, latched from the newest configuration received when a transform starts, so all three branches use one schedule. From the start of a transform the spectra are invalid. When branch 2 ends, the spectra are valid and carry the symbol's tag, which STATUS.FFT_SYMBOL and STATUS.SPECTRA_VALID show. While a transform runs the bin path does not access the spectrum buffers.

Each branch takes five passes, p = 0 to 4, over a 1,024-sample array X held at positions 0 to 1023. Pass 0 reads the capture buffer and writes the spectrum buffer, pass 1 reads the spectrum buffer and writes the capture buffer, and so on, so pass 4 leaves the result in the spectrum buffer. Positions are the same in both buffers.

In pass p the group length is L = 1024 / 4^p and the quarter is Q = L / 4. For each group start g (a multiple of L) and each j in 0 to Q-1, the inputs are x_m = X[g + j + m Q] for m = 0 to 3. The butterfly forms the exact 18-bit sums

  t0 = x0 + x1 + x2 + x3

  t1 = x0 - i x1 - x2 + i x3

  t2 = x0 - x1 + x2 - x3

  t3 = x0 + i x1 - x2 - i x3

where i x = (-x.im, x.re). With the twiddle index k_m = m j 4^p, the products are P_0 = t0 2^15 and P_m = t_m W(k_m) for m = 1 to 3 (exact complex products). With s the 2-bit field FFT_SCALE[2p+1:2p], each output component is

  y = saturate16((P + 2^(14+s)) >> (15+s))

and y_m is written back to X[g + j + m Q]. After pass 4, position digitrev(k) holds bin k of the forward transform X[k] = sum x[n] exp(-2 pi i n k / 1024), divided by 2^(sum of the five shifts), apart from rounding. The default schedule (a shift of 2 in every pass) gives the DFT divided by 1,024.

The twiddle W(k) = (C(k), S(k)) approximates exp(-2 pi i k / 1024) and is built from a quarter table c[r] = min(32767, floor(32768 cos(2 pi r / 1024) + 0.5)) for r = 0 to 256. With q = k >> 8 and r = k & 255:

.. list-table:: Twiddle by quadrant
   :header-rows: 1

   * - q
     - C(k)
     - S(k)
   * - 0
     - c[r]
     - -c[256 - r]
   * - 1
     - -c[256 - r]
     - -c[r]
   * - 2
     - -c[r]
     - c[256 - r]
   * - 3
     - c[256 - r]
     - c[r]

Only k up to 765 is used. The table is generated by ``scripts/gen_twiddle.py`` and the model computes it the same way.

Each pass reads and writes one word a cycle. In passes 0 to 3 the engine reads four words (four consecutive positions at each of the four quarters), turns them through a 4x4 transpose buffer into four butterflies, and turns the results back into four words. In pass 4 each word is one butterfly. A pass takes 256 read cycles plus the pipeline drain, and the next pass starts when the last write of the previous one is done. A branch takes at most 1,450 cycles and a transform of three branches at most 4,400 cycles (2,950 with two branches) from the buffer becoming full, against 20,000 allowed.

Accumulator and record store
----------------------------

For an own bin that is cleaned and accumulated, with basis bins B0 to B2 (from E3) and uplink value Y, the accumulator forms 30 products p(x, y) = (x y + 2^13) >> 14 with 15 multipliers used twice per bin and the 15 entries:

.. list-table:: Accumulator order
   :header-rows: 1

   * - index
     - entry
     - value
   * - 0, 1, 2
     - G00, G11, G22
     - p(Bb.re, Bb.re) + p(Bb.im, Bb.im)
   * - 3, 4
     - G01 re, im
     - re: p(B0.re, B1.re) + p(B0.im, B1.im); im: p(B0.re, B1.im) - p(B0.im, B1.re)
   * - 5, 6
     - G02 re, im
     - as G01 with B2 for B1
   * - 7, 8
     - G12 re, im
     - as G01 with B1, B2 for B0, B1
   * - 9, 10
     - c0 re, im
     - re: p(B0.re, Y.re) + p(B0.im, Y.im); im: p(B0.re, Y.im) - p(B0.im, Y.re)
   * - 11, 12
     - c1 re, im
     - as c0 with B1
   * - 13, 14
     - c2 re, im
     - as c0 with B2

So G_ij = sum conj(B_i) B_j and c_i = sum conj(B_i) Y, and the weights solve G w = c.

Partial sums of one RB stay in registers with their (symbol, RB) tag, a bin count and a valid bit. For an accumulated bin:

* if the partial sums are valid and their tag equals the bin's, the bin's entries are added and the count increments;
* otherwise, valid partial sums with fewer than 12 bins are dropped and counted in STATUS.SHORT_RB, and new partial sums start from this bin with a count of one;
* when the count reaches 12, the sums are handed to the write-back and the partial sums become invalid.

A thirteenth bin with the same tag therefore starts new partial sums, which are later dropped as short.

The write-back reads the RB's record, forms for each of the 15 accumulators

  A' = trunc(FORGET A / 2^16) + S

with trunc rounding toward zero, and writes the record back. If any A' lies outside the 26-bit range, all 15 are shifted right by one bit (floor). This keeps the Gram matrix positive semidefinite and leaves the solution unchanged. The write-back then adds the RB to the solve list. It completes within the 24 cycles before the next RB can finish, including weight fetches that pre-empt it. The FORGET value is taken from the active configuration when the write-back starts.

The record SRAM holds the accumulator records in words 0 to 207 and the weight store in words 208 to 246.

.. list-table:: Record SRAM words
   :header-rows: 1

   * - words
     - content
   * - 4r + w, w = 0 to 3
     - RB r's accumulators 4w to 4w+3 (word 3 holds 12 to 14), accumulator 4w+l in bits 32l+25:32l, bits 32l+31:32l+26 zero
   * - 208 + (i >> 2)
     - weight i = 3r + b in lane i & 3: I in bits 32l+15:32l, Q in bits 32l+31:32l+16
   * - 247 to 255
     - unused

Outside the clear sequence each word has one writer. The write-back owns the records and the solver owns the weight store, which it writes by read-modify-write.

The clear sequence writes words 0 to 246 with zeros, one a cycle, with the record port to itself (247 cycles). It runs after ``rst_n``, and when a CLEAR command or a change of ANTENNA takes effect at the first bin of a new symbol tag. A clear that takes effect while the sequence runs starts it again from word 0. It aborts any solve or write-back in flight, empties the solve list, invalidates the held weights and the partial sums, and disables accumulation. Accumulation is enabled again at the first bin of a new symbol tag after the sequence ends, so no partial RB straddles a clear and no error is counted for the bins skipped.

Record port arbitration, highest first: the clear sequence, the weight fetch, the write-back, the solver.

Solver
------

The solver keeps a 52-bit solve list and takes the lowest RB in it when idle. It reads the RB's record and solves (G + lambda I) w = c, where lambda = LOADING from the active configuration when the solve starts.

If the write-back adds the RB to the list again while the solver is reading its record, the solve is abandoned with no weights written and nothing counted, and the RB is later solved again from its new record.

**Block normalization.** Let M be the largest of the raw diagonal accumulators A0, A1, A2 (never negative). The Gram exponent is eG = 22 - floor(log2 M), or 0 when M is 0. Each Gram entry becomes v 2^eG, and each diagonal entry v 2^eG + LOADING, computed exactly and then rounded to float24. Let Mc be the largest magnitude of the six correlation accumulators. The correlation exponent is eC = 22 - floor(log2 Mc), or 0 when Mc is 0, and each correlation entry becomes v 2^eC rounded to float24. The loaded diagonal is therefore relative to a largest diagonal between 2^22 and 2^23.

**float24.** A value is (s, m, e) with value (-1)^s m 2^e, where m is 0 (then s = 0 and e = 0) or 2^22 <= m < 2^23, and e is a 12-bit signed integer. Rounding an exact value x gives zero for zero, and otherwise the sign of x and the e for which |x| / 2^e lies in [2^22, 2^23), with m = RNE(|x| / 2^e). If that gives m = 2^23, then m = 2^22 and e increments. Each operation is exact before its one rounding:

* mul(a, b) = round(a b), add(a, b) = round(a + b), sub(a, b) = round(a - b);
* rcp(a) = round(1 / a), used only on positive pivots;
* neg(a) flips the sign exactly (zero stays zero).

For complex values X = (X.r, X.i):

* cmul(X, Y) = (sub(mul(X.r, Y.r), mul(X.i, Y.i)), add(mul(X.r, Y.i), mul(X.i, Y.r)))
* cjmul(X, Y) = conj(X) Y = (add(mul(X.r, Y.r), mul(X.i, Y.i)), sub(mul(X.r, Y.i), mul(X.i, Y.r)))
* rmul(X, a) = (mul(X.r, a), mul(X.i, a)), csub(X, Y) = (sub(X.r, Y.r), sub(X.i, Y.i))
* norm(X) = add(mul(X.r, X.r), mul(X.i, X.i))

**LDL^H solve.** With the normalized inputs A00, A11, A22 (loaded diagonal), A01, A02, A12 (G01, G02, G12) and B0, B1, B2 (c0, c1, c2), the solver evaluates exactly these operations (the order of independent operations is free, since each is rounded on its own):

1. pivot 0 is A00
2. R0 = rcp(A00)
3. L10 = (mul(A01.r, R0), neg(mul(A01.i, R0)))
4. L20 = (mul(A02.r, R0), neg(mul(A02.i, R0)))
5. D1 = sub(A11, mul(norm(A01), R0)), pivot 1
6. R1 = rcp(D1)
7. U = csub(A12, cmul(A02, L10))
8. L21 = (mul(U.r, R1), neg(mul(U.i, R1)))
9. D2 = sub(sub(A22, mul(norm(A02), R0)), mul(norm(U), R1)), pivot 2
10. R2 = rcp(D2)
11. Z1 = csub(B1, cmul(L10, B0))
12. Z2 = csub(csub(B2, cmul(L20, B0)), cmul(L21, Z1))
13. Y0 = rmul(B0, R0), Y1 = rmul(Z1, R1), Y2 = rmul(Z2, R2)
14. W2 = Y2
15. W1 = csub(Y1, cjmul(L21, W2))
16. W0 = csub(csub(Y0, cjmul(L10, W1)), cjmul(L20, W2))

If any pivot is zero or negative, the solve stops, the RB keeps its previous weights and STATUS.PIVOT counts one. A pivot that is positive but not above LOADING is accepted: with one silent branch the loaded matrix is still well conditioned and gives a zero weight for that branch.

**Weights.** Each component of W0 to W2 is scaled by 2^(eG - eC + 15), rounded RNE to an integer and saturated to 16 bits. The three weights are written to the weight store by read-modify-write of their one or two words.

A solve takes at most 400 cycles from leaving the list to its last write, including record reads, weight reads and writes, normalization and conversion, so 52 solves end within 20,800 cycles. The reciprocal is an iterative division, one quotient bit a cycle.

For NUM_BRANCHES = 2 the solve is steps 1 to 6, Z1, Y0, Y1, W1 = Y1 and W0 = csub(Y0, cjmul(L10, W1)).

Register file, clocks and resets
--------------------------------

The register file (``ahb_regs``) runs on ``hclk`` and is listed in the interface document. Its configuration crosses to ``clk`` as one bundle by a toggle handshake (``config_cdc``), and STATUS returns by a second one (``status_cdc``). These two handshakes and the two resets are the only crossings.

**Configuration bundle.** The bundle holds BYPASS, ANTENNA, FORGET, LOADING, FFT_SCALE, a CLEAR command and five STATUS clear amounts. A register write, or the end of either reset, marks the bundle dirty. When the handshake is idle and the bundle is dirty, the sender copies it to a hold register, which stays unchanged until the next transfer, and toggles its request. Commands written while a transfer is in flight are ORed into the next bundle, so none is lost. A STATUS write replaces the pending clear amounts of the fields that it touches and leaves the others pending. A CLEAR command that arrives in the cycle in which the pending one is executed stays pending for the next new symbol tag. The receiver in the ``clk`` domain copies the hold register to the *pending* configuration when it sees the toggle, ORs the CLEAR command into a pending-clear flag, applies the STATUS clear amounts at once and returns the toggle. A register write reaches the pending configuration within 40 ``hclk`` cycles.

The pending configuration becomes *active* at the first valid bin of a new symbol tag, that is, a bin whose symbol differs from the last valid bin's, or the first valid bin after ``rst_n``. That bin is decoded with the new configuration. If the pending-clear flag is set or ANTENNA changes, the clear sequence starts there, and that bin passes unchanged. FFT_SCALE is instead latched from the pending configuration when a transform starts.

**STATUS bundle.** The ``clk`` domain sends its STATUS word continuously: a new transfer starts as soon as the previous one has been acknowledged. A read of STATUS returns the last word received, so a change appears within 40 ``hclk`` cycles.

**Resets.** Each reset is synchronized in its own domain by ``reset_sync``, whose two flops are the only ones with an asynchronous reset and are kept off the scan chains. All other control registers reset synchronously, and datapath registers have no reset. The synchronized reset is ORed into the enable of every clock gate in front of registers that it resets.

Each handshake has a sender and a receiver. The receiver's handshake logic is reset by its own domain's reset or by the sender's synchronized reset, brought over through a ``sync_2ff`` so that it asserts and releases synchronously. The sender's request toggle and hold register are reset only when it sees, through a ``sync_2ff``, that the receiver is in handshake reset. A reset of either domain therefore reaches the other end before any request changes, and no bundle is taken half-updated or twice. After either reset ends, the register file sends the full bundle once.

From the second ``clk`` edge after ``rst_n`` falls until the reset ends, ``ul_out`` carries invalid words, and incoming bins and basis samples are dropped. The compute domain then runs with the reset configuration (bypass) until the first bundle arrives and a new symbol tag applies it. A CLEAR written while ``rst_n`` is low travels in that bundle and is executed at the same symbol tag. While ``hresetn`` is low, the register port accepts no transfer and the compute domain keeps its active and pending configuration. It receives the register file's reset bundle when the reset ends. A CLEAR or STATUS clear that has left the register file but not yet taken effect may be lost when ``rst_n`` asserts, and one that has not reached the compute domain may be lost when ``hresetn`` asserts. Functional operation after scan shift starts with both resets.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - reset
     - minimum low time
     - covers
   * - ``rst_n``
     - 40 ``clk`` cycles
     - two ``clk`` edges for ``reset_sync``, the round trip through both handshakes (about 3 ``hclk`` plus 6 ``clk`` cycles) and the E0 to E8 valid bits
   * - ``hresetn``
     - 10 ``hclk`` cycles
     - two ``hclk`` edges for ``reset_sync`` and the same round trip

The interface document gives the first cycle in which each port accepts a transfer after each reset.

**Scan and clock gating.** Every register except the ``reset_sync`` flops is on a scan chain: eight chains on ``clk`` and one on ``hclk``, none mixing domains and none ending on a synchronizer's first stage, stitched by location after placement with ``SDFHx1`` flops. Clock gates are ``ICGx1`` cells behind the ``clock_gate`` wrapper with their test enable on ``scan_en``. They gate the capture, FFT, accumulator and solver registers and the bus data stages. Each SRAM wrapper also gates its macro's clock with the SRAM's chip enable, so the macro sees a clock edge only in a cycle that reads or writes it, and every edge while ``scan_en`` is high.

Floorplan
---------

The die is 170.1 um wide and 272.16 um tall, with a 0.54 um margin around the core. It holds the ten SRAMs (16.72 x 84 um each, 14,044.8 um2 in all) and the cells at 56% utilization. The outline was fixed at RTL freeze from the placed and repaired area of the frozen netlist (run R06), which is 11,573.1 um2 of cells, 177 um2 of tap cells and the SRAMs, 25,795 um2 in all:

* At 56% the core needs 25,795 / 0.56 = 46,063 um2.
* With the height 1.6 times the width W, (W - 1.08) (1.6 W - 1.08) = 46,063 gives W = 170.6 um and a height of 272.9 um.
* The width is rounded to the placement site (0.054 um) and the core height to whole rows (0.27 um), which gives 3,150 sites and 1,004 rows, a die of 170.1 x 272.16 um (46,294 um2, a ratio of 1.600) and 56.3% utilization.

The clock tree, hold repair and the ECO rounds add about 8,800 cells and bring the routed design (run R08) to 58.8%.

The SRAMs stand in two rows along the north and south edges. The fakeram pins are all on one side edge on M4, with address and clock at one end and read data at the other, so SRAMs are placed in facing pairs around 14 um channels and each row is turned so that its address ends face the band between the rows.

* The north row holds the six capture buffers, one facing pair per branch (R180 facing MX), under that branch's ``bas_iq`` pins. Three pairs take 3 (2 x 16.72 + 14) = 142.3 um, and the spare 27.7 um lies at one end so that no gap is under 14 um.
* The south row holds the record SRAM and the three spectrum buffers (MY facing R0). It starts at the west edge, with the record SRAM nearest the bus input for the weight fetch, and ends near x = 95 um. The solver, record port, register file and crossings have about 75 um of full-height rows at the east end, beside the south pins.
* The band between the rows is 272 - 2 x 84 = 104 um tall and runs the full width at the height of the bus pins. It holds the bus pipeline, the own-bin datapath, the FFT engine and the accumulator.

A gap under 14 um beside an SRAM gets a placement blockage, since no tap fits there. Signals use M2 to M7. The grid has M1 rails, M5 and M6 straps over cells and SRAMs, and M7 straps that are the block's supply pins, on which the chip's M8 straps land.

**Clock.** ``clk`` enters on the south edge east of the south SRAM row, over logic rows, so the root buffer sits at the pin. A trunk runs north to a balanced tree. The farthest sink is about 360 um of wire away. Each SRAM's clock gate stands beside the SRAM's clock pin and drives it through one buffer, since the pin carries 25 fF, and the gate is balanced like the register gates. Its enable is the SRAM's ``ce`` with no reset term, because the macro has no reset and the record SRAM's ``ce`` is high throughout the clear sequence. The insertion budget at the slow corner is below.

.. list-table:: Clock insertion budget at SS with the path to the latest sink, late arrivals with the constraints' 5% derate (``make clock-report``, run R43)
   :header-rows: 1

   * - stage
     - budget (ps)
     - R43 (ps)
   * - root buffer at the pin
     - 30
     - 23.8
   * - trunk to the band centre, about 150 um on M5, with a bank of repeaters and a branch driver
     - 80
     - 101.5
   * - clock gate
     - 
     - 32.9
   * - balanced branch levels below the gate (three)
     - 190
     - 93.6
   * - delay cells that balance the leaves, and the leaf
     - 
     - 72.3
   * - margin
     - 50
     - 26.0
   * - total
     - 350
     - 324.0

The first plan counted the gates and the balancing inside the branch levels. The branch drivers, feeds and leaves are BUFx12. Every register and SRAM clock pin is held to 45 ps of slew on the placement's parasitics when the tree is built, so that the routed tree stays under the 60 ps limit (40.7 ps worst at SS in R43). In R43 the latest sink is a lane register behind the multiplier gate, whose leaf follows one delay cell of the leaf balancing.

Insertion and skew are held at SS with the constraints' 5% derates: insertion is the latest late arrival at a register or SRAM clock pin, and skew the largest difference between the late arrival at one sink and the early arrival at another that shares a data path with it, less the common path pessimism. The derates add about 40 ps to the spread of the sinks' own latencies, so the tree is balanced at two levels. Delay cells ahead of the early entries (clock gates, region roots and SRAM gates) bring each entry's mean latency to the latest one's, and after that every leaf whose sinks are more than 9 ps early against the 95th percentile of the sink latencies, and every sink tapped off a net that also feeds buffers, gets a chain of delay cells of its own. In R43 the derated skew at SS is 75.7 ps, from a register of the solver's register file to the solver's aligner.

**Power.** Power and IR drop are judged at SS under the bench's workload. Each SRAM counts with its Liberty power, which charges its clock pin's energy on every edge that reaches it, plus the 2.0 mW that the requirements add to each SRAM. The SRAM clocks are gated by their chip enables, clock gates sit in front of every register bank that idles, and the clock tree is SLVT for its insertion delay, with drivers no larger than BUFx16f. After routing, logic cells with more than 80 ps of setup slack take the RVT twin of their LVT cell. The sign-off's figures of run R43 (release 1.2) are below (``make power-report``).

.. list-table:: Power at SS under the workload, mW, run R43
   :header-rows: 1

   * - group
     - R43
   * - SRAMs, Liberty power
     - 2.83
   * - SRAMs, 2.0 mW each added
     - 20.00
   * - clock tree and clock gates
     - 4.02
   * - registers
     - 2.69
   * - combinational cells
     - 3.27
   * - logic (all but the SRAMs)
     - 9.98
   * - total
     - 32.81

The goals are at most 40.0 mW in all and 11.0 mW outside the SRAMs. After the leakage recovery 46,451 cells are RVT. Cells with no timed path at their outputs, such as the buffers of the ``scan_en`` tree, keep their LVT cells, because the recovery's path check cannot see what a slower cell does to their loads' slew.


Verification
------------

The Python reference model in ``model/`` is bit-exact at the bin level. It writes the testbench's vectors into ``tests/cases`` (``make vectors``). The top-level testbench in ``tb/`` was written from this document and the interface document, and checks the RTL against those vectors. One of its runs is a sustained workload with 624 own bins at one every two cycles among other antennas' bins, and it prints ``FIGURE cycles_per_bin``, ``FIGURE bus_latency_cycles`` and ``FIGURE fft_cycles`` (last basis sample to STATUS.SPECTRA_VALID, read over AHB).

The kit's simulation model of the SRAM ORs each write into the old word. The testbench and the unit benches therefore use a copy of it in which a write replaces the word, and the sign-off's simulations use the project's own model, ``tb/models/fakeram_256x128.v``, which does the same. In both, a write cycle reads the old word, and a clock edge with ``ce_in`` low leaves the read data undefined. Because the wrapper gates the macro's clock with ``ce``, such an edge reaches the macro only while ``scan_en`` is high. In functional operation the read data hold the last word read until the next access, and no reader uses them after the cycle that follows its own access.

**RTL freeze.** The RTL in ``rtl/`` is frozen as of the first full back-end run (R08). No report, review finding or failing test of that run called for an RTL change: the paths that were short after the clock tree closed by repair, and the bench, coverage (99.6% of lines, 99.5% of branches) and mutant checks pass on it. Later changes to the design are made as ECOs on the routed database, with the RTL left as it is, unless a report, review finding or failing test calls for an RTL change. Release 1.1 made one: the SRAM wrapper gates its macro's clock, because the sign-off power table of release 1.0 (run R14) charged each SRAM 2.98 mW at its clock pin while its chip enable was high in at most 8.1% of the workload's cycles. Release 1.2 made three. The solver's unit bench drove a second write-back of the RB whose record a solve was reading, and the solve then used parts of two records, so a solve that the write-back lists again during its record reads is now dropped (Solver). The synthesis register report (``make register-report``, design review R4-1 and R4-2) found that every Booth multiplier and two-product unit registered two carry bits that are 0 in every instance, and that the FFT engine registered the twiddle index of product 2 apart from product 1's, of which it is a one-bit shift; the carry bits are no longer registered and one step register serves both products. Neither changes an output; the bench runs unchanged. From the freeze on, CI runs the coverage check on every landing.

**Synthesis keeps the RTL's registers.** ``flow/synth.tcl`` runs no FSM recoding, keeps registers with a constant input or equal to another (``-keepdc`` on ``opt``, ``opt_expr`` and ``wreduce``) and folds no register into a ROM's read port (``memory -nordff``), so every register of the RTL has a flip-flop of its own in the netlist (9,472), most under one of the names that the RTL gives its net and the rest under a name that synthesis gave the same net, such as a lane's ``addend`` for its multiplier's ``product``, and the sign-off's ``rtl`` check proves the final netlist against the RTL register by register. ``make register-report`` lists what the stock passes would have taken away, and the design review (R4-1 to R4-4) gives what was done with each.
