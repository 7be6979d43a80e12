Erinome-PIMC interface
======================

This document gives what is seen at the ports and registers of ``pimc``, fully enough to verify the block. The function and number formats are in the *Erinome-PIMC specification*.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - edge
     - clock
     - function
   * - ``clk``
     - 1
     - in
     - south
     - 
     - compute clock, 1,105.92 MHz (0.904224 ns)
   * - ``rst_n``
     - 1
     - in
     - south
     - async
     - compute-domain reset, active low
   * - ``hclk``
     - 1
     - in
     - south
     - 
     - fabric clock, asynchronous to ``clk`` at any phase, with a period from 4.069 ns (245.76 MHz) to 9 ns. It may stop while ``clk`` runs, and STATUS then shows the current word within 40 ``hclk`` cycles after it restarts. ``hclk`` must run while ``rst_n`` is low.
   * - ``hresetn``
     - 1
     - in
     - south
     - async
     - fabric-domain reset, active low
   * - ``ul_in``
     - 64
     - in
     - west
     - clk
     - uplink bin bus from the west neighbour
   * - ``ul_out``
     - 64
     - out
     - east
     - clk
     - uplink bin bus to the east neighbour, nine cycles after ``ul_in``
   * - ``bas_valid``
     - 1
     - in
     - north
     - clk
     - basis sample strobe
   * - ``bas_sos``
     - 1
     - in
     - north
     - clk
     - first cyclic-prefix sample of a symbol (with ``bas_valid``)
   * - ``bas_sym``
     - 4
     - in
     - north
     - clk
     - symbol number, sampled with ``bas_sos``
   * - ``bas_iq``
     - 96
     - in
     - north
     - clk
     - basis samples, branch b in bits 32b+31:32b, I in the low half
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - 
     - in
     - south
     - hclk
     - AHB-Lite slave inputs
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - 
     - out
     - south
     - hclk
     - AHB-Lite slave outputs
   * - ``scan_en``
     - 1
     - in
     - south
     - 
     - scan shift enable; low in functional operation
   * - ``scan_in``, ``scan_out``
     - 9 each
     - in, out
     - south
     - clk (0 to 7), hclk (8)
     - scan chains; ``scan_out`` is low in the RTL and driven by the chains in the netlist

The bus word is described in the specification (own-bin path). Bit 63 is valid. A word with bit 63 low carries no bin. Its other bits have no meaning but are passed on unchanged, with the same nine-cycle latency.

Registers
---------

Every transfer completes with no wait state (``ahb_hreadyout`` is always high) and an OKAY response (``ahb_hresp`` is always low). An address phase is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high. Every access is a 32-bit access to the word at ``ahb_haddr[11:2]``, and ``ahb_hsize`` is ignored. Write data is taken in the data phase, and read data is driven in the data phase. Addresses not listed read as zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - reset
     - function
   * - 0x000
     - CTRL
     - 0 BYPASS, 1 CLEAR
     - BYPASS rw, CLEAR w
     - 0x1
     - BYPASS passes every bin unchanged, with no accumulation and no counting. Writing CLEAR = 1 issues a clear command; CLEAR reads 0.
   * - 0x004
     - ANTENNA
     - 2:0
     - rw
     - 0
     - the antenna number of this copy
   * - 0x008
     - FORGET
     - 15:0
     - rw
     - 0xFD71
     - forgetting factor alpha = FORGET / 65536 (0.99 at reset)
   * - 0x00C
     - LOADING
     - 15:0
     - rw
     - 0x0040
     - diagonal loading, added to the normalized Gram diagonal
   * - 0x010
     - FFT_SCALE
     - 9:0
     - rw
     - 0x2AA
     - right shift of FFT pass p in bits 2p+1:2p
   * - 0x014
     - STATUS
     - see below
     - r, w1c
     - 0
     - status from the compute domain
   * - 0x018
     - ID
     - 31:0
     - r
     - 0x50494D43
     - block identifier ("PIMC")

.. list-table:: STATUS
   :header-rows: 1

   * - bits
     - field
     - function
   * - 3:0
     - FFT_SYMBOL
     - symbol tag of the last completed transform (0 after ``rst_n``), kept while SPECTRA_VALID is 0
   * - 4
     - SPECTRA_VALID
     - the spectra of FFT_SYMBOL are valid
   * - 11:8
     - OVERRUN
     - basis symbols abandoned or dropped
   * - 15:12
     - STALE
     - own bins passed unchanged because the spectra were not valid for their symbol
   * - 19:16
     - SHORT_RB
     - RBs dropped from accumulation with fewer than 12 bins
   * - 23:20
     - CLOSE
     - own bins passed unchanged because they followed an own bin in the previous cycle
   * - 27:24
     - PIVOT
     - solves that kept the previous weights because a pivot was zero or negative
   * - 28
     - CLEAR_BUSY
     - the clear sequence is running
   * - 7:5, 31:29
     - 
     - zero

The five counts saturate at 15. Writing STATUS with any bit of a count field set clears that field by the value that a read of STATUS returns at the time of the write: the amount travels with the configuration bundle and is subtracted from the compute domain's count, which does not go below zero. Errors counted after the read are therefore kept. A read shows the result within 40 ``hclk`` cycles.

Timing contract
---------------

The output is bit-exact against the reference model when the following hold. Outside them every bin still leaves on time and unchanged or cleaned, and the error counts say what was skipped.

1. Basis samples come at most one a cycle. A symbol is ``bas_sos`` plus 1,096 or 1,104 samples.
2. A symbol starts after the transform of the symbol two before it has ended, which is at most 4,400 cycles after that symbol's last sample. Otherwise it is dropped as an overrun, so at one sample a cycle the third symbol in a row is dropped.
3. The own bins of symbol s arrive between 20,000 and 75,000 cycles after its last basis sample.
4. The last own bin of symbol s arrives before the last basis sample of symbol s+1, since the next transform invalidates the spectra.
5. The first own bin of symbol s+1 arrives at least 21,000 cycles after the last own bin of symbol s, so that all 52 solves have ended.
6. Own bins are at least two cycles apart, and the bins of one RB are consecutive among the own bins of a symbol. Every valid bin between the first and the last own bin of symbol s carries symbol s.
7. Configuration writes that must apply to symbol s+1 are made at least 200 ``hclk`` cycles before its first bin.

In service, symbols end 78,912 cycles apart and bins arrive between 20,000 and 75,000 cycles after their symbol's last sample, which meets every item.

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - record SRAM: clear, weight fetch, write-back, solver
     - priority in that order. The clear has the port to itself. The write-back and the solver wait for a fetch. Within the contract the write-back ends within 24 cycles and a solve within 400.
   * - weight fetch of an RB against its own solve
     - cannot meet within the contract (item 5). Outside it, the fetch reads the words as they stand, old or new.
   * - configuration bundle against a symbol boundary
     - a bundle received before the bin that opens a new symbol tag applies to that bin and the rest of the symbol; one received later waits for the next new tag. FFT_SCALE applies to the next transform that starts.
   * - two configuration writes before a symbol boundary
     - the newest register values apply. CLEAR commands are kept until executed, never cancelled by a later write.
   * - STATUS clear against new errors
     - errors counted after the read that the clear refers to are kept.
   * - two STATUS clears of one field before STATUS shows the first
     - once the first has left in a bundle, the second subtracts the amount again and can clear errors counted in between (the count does not go below zero). While both wait for one transfer, the second replaces the first.
   * - CLEAR or ANTENNA change
     - takes effect at the first bin of a new symbol tag; aborts solve and write-back in flight, empties the solve list, invalidates held weights and partial sums, runs the 247-cycle clear; own bins pass unchanged meanwhile; accumulation resumes at a new symbol tag sampled 249 or more cycles after the bin that started the clear, with no error counted for the bins skipped.
   * - late bins (after the next transform has started)
     - passed unchanged, counted in STALE.
   * - basis overrun
     - a symbol that finds both buffers busy is dropped, counted in OVERRUN; a symbol cut short by the next ``bas_sos`` is abandoned, counted in OVERRUN.
   * - short RB (fewer than 12 accumulated bins before a new tag)
     - its partial sums are dropped and counted in SHORT_RB; its bins were still cleaned.
   * - own bins in consecutive cycles
     - the later one is passed unchanged, not accumulated, does not fetch, and is counted in CLOSE.
   * - pivot zero or negative
     - the RB keeps its previous weights; counted in PIVOT.

Resets and the first accepted transfer
--------------------------------------

Let edge k be the first rising edge of a port's clock at which its reset input is sampled high. The ``reset_sync`` output releases after edge k+1, so control registers leave reset at edge k+2.

.. list-table::
   :header-rows: 1

   * - port
     - after its reset
     - first accepted
   * - ``ul_in``
     - ``rst_n``
     - a bin sampled at ``clk`` edge k+2. From the second ``clk`` edge after ``rst_n`` falls until the word sampled at k+2 leaves, ``ul_out`` carries invalid words.
   * - ``bas_*``
     - ``rst_n``
     - a sample at ``clk`` edge k+2
   * - AHB
     - ``hresetn``
     - an address phase sampled at ``hclk`` edge k+2; one sampled at k+1 or earlier is ignored (a write is lost, a read returns zero), still with OKAY and no wait state
   * - ``ul_in``, ``bas_*``
     - ``hresetn`` alone
     - not affected
   * - AHB
     - ``rst_n`` alone
     - not affected; register values are kept and the bundle is sent again

After ``rst_n`` the compute domain is in bypass until a bundle arrives and a new symbol tag applies it, and the 247-cycle clear runs. The resets must be held low at least for the lengths in the specification.
