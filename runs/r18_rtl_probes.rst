R18: why the sign-off's rtl check fails on the release 1.1 candidate
======================================================================

Runs R16 and R17 gave SIGNOFF FAIL on ``rtl`` alone: the check left 232 RTL registers and 217 registers of the final
netlist without a partner, and then failed 826 registers' next states and 18 SRAM address inputs
(``addr_in[0]`` and ``addr_in[1]`` of every capture and spectrum SRAM). The unpaired RTL registers are the ones that
synthesis merges, recodes or moves behind a ROM: the twiddle ROM's magnitude and fold registers, the FFT's twiddle
indices, the two low bits of the FFT write address (merged with an equal register), a few ``csa_sum`` bits, the
solver's instruction and state registers. Release 1.0's check (run R14) paired every one of them, although its
synthesized netlist names the same registers in the same way.

R18 is a set of probes, each ``signoff run signoff/pimc.toml --only rtl`` with its own ``--out``, from a scratch copy
of the tree with the netlist, database and GDS given by ``-D odb=... -D synth=... -D gds=...``. Each took 7 to 9
minutes. The sign-off command was version 1.6d, the same as in runs R14 to R17.

.. list-table:: Probes of the rtl check
   :header-rows: 1

   * - probe
     - RTL
     - final netlist
     - result
   * - C (control)
     - release 1.0 (aa6a23b)
     - release 1.0 (R14 database)
     - PASS, 7 of 7 items; 1 of 29,753 compare points rests on the random runs
   * - A
     - release 1.1 candidate (SRAM clocks gated)
     - release 1.0 (R14 database, SRAM clocks free)
     - 826 of 9,366 registers and 28 macro inputs (the 18 address bits and the ten clock pins) differ; 242 RTL
       registers unpaired (the 232 and the ten new gates), 217 final registers unpaired
   * - B
     - release 1.0 (SRAM clocks free)
     - release 1.1 candidate (R16 database, SRAM clocks gated)
     - 826 of 9,366 registers and 28 macro inputs differ; 232 RTL registers unpaired, 227 final registers unpaired
       (the 217 and the ten gates)
   * - D
     - release 1.1 candidate with each SRAM gate's ENA tied to ``1'b1`` (a gate held open: the SRAM sees every edge,
       as in release 1.0)
     - release 1.0 (R14 database)
     - the ten SRAM clock pins are proved equal to release 1.0's; still 696 of 9,376 registers and the 18 address
       bits differ, with the same 232 RTL and 217 final registers unpaired
   * - F
     - as D
     - R16 database with the ENA pin of each of the ten SRAM gates moved to a tie-high net (an OpenROAD script:
       ``$iterm disconnect``, ``$iterm connect`` on the net of an existing ``TIEHIx1`` cell, ``write_db``)
     - 826 of 9,376 registers and the 18 address bits differ, the same 232 and 217 registers unpaired

Probes D and F hold the function of release 1.0, which the check passes in probe C: the only difference is an
integrated clock gate, held open, between the clock and each SRAM's clock pin. In D the check itself proves the SRAM
clock pins equal to release 1.0's, and still leaves the same registers unpaired, registers that lie far from the
SRAMs and do not depend on their data (ROM indices and counters). A clock gate on an SRAM clock pin, on either side
of the comparison and whatever its enable, is enough for the check to stop pairing the registers that synthesis has
merged or moved. That is a limit of the sign-off command, not a difference between the design and its RTL, so
``pimc:rtl`` stands in ``signoff/pending`` with a reason that starts with ``tool:``.

A probe without the ``[[macro]]`` entry of the SRAM model stopped at once ("the layout holds macros with no
[[macro]] entry") and showed nothing. The command's source was not read.

What stands in
--------------

``make rtl-delta`` (``scripts/rtl_delta``) closes the gap between the synthesized netlist and the RTL that the check
leaves open; the sign-off's ``equiv`` check proves the final netlist equal to the synthesized one, and passed in
R16 and R17.

- ``twin.py`` writes the ungated twin of the RTL: the SRAM wrapper with its clock gate replaced by
  ``assign macro_clk = clk``, which is release 1.0's function (the wrapper's ``test_enable`` port then drives
  nothing).
- The twin is synthesized by ``flow/synth.tcl`` into ``build/rtl_delta/twin``. Its netlist must hash to the sha256
  in ``scripts/rtl_delta/release_1_0_synth.sha256``, the netlist of release 1.0, which that release's run R14 proved
  against its RTL (``equiv`` and ``rtl``) and probe C proved again. ``scripts/rtl_delta/reference.sh`` writes that
  digest by synthesizing commit aa6a23b's RTL with the present flow. Both syntheses gave the digest
  ``1fd20014...5a75`` in this session, the same as R14's own ``synth.v``.
- ``compare.py`` reads the design's synthesized netlist and the twin's, and knows each net bit by the set of cell
  pins and ports it joins, since synthesis numbers unnamed nets afresh. It requires exactly one integrated clock
  gate on each SRAM clock pin, driving that pin alone, with ENA on the net of the same SRAM's ``ce_in`` and SE on
  ``scan_en``; takes the gates out, puts each SRAM clock pin back on its gate's CLK net, and then requires the same
  cells under the same names and the same nets in both netlists.

On the R16 netlist the check passed: 84,090 cells against the twin's 84,080, ten gates, 85,582 nets equal. Its bad
inputs (``make rtl-delta-bad``, written by ``tests/cases/rtl_delta/make_bad.py``) failed as they must: u_spec0's
gate on u_spec1's enable ("ENA is not the net on u_spec0.u_macro/ce_in"), and the first flip-flop on the second
one's D net ("nets differ: 2 only in the design, 2 only in the twin"). Against release 1.0's own netlist, which has
no gates, it failed with "0 clock gates on its clock pin" for each SRAM.

What it does not do: it proves no register against the RTL itself; that rests on release 1.0's sign-off and on the
digest, so any change to synthesis or to the RTL outside the wrapper's gate makes it fail until the sign-off's
``rtl`` check can judge the design again. It reads the gate's function from its cell and its pins, not from a
model.
