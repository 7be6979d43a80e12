Erinome-PIMC chip integration
=============================

This document states what the chip around the eight ``pimc`` copies must provide, and what the block's hand-off views assume about it. The ports and the timing contract are in the *Erinome-PIMC interface* document; the floorplan is in the *Erinome-PIMC specification*, section Floorplan.

Placement of the copies
-----------------------

The eight copies stand side by side in one row, all in the same orientation (R0), each abutted to its west neighbour. ``ul_out`` of a copy leaves its east edge at the same heights at which ``ul_in`` enters the west edge of the next copy, so the bus crosses each boundary as straight M4 wires with no logic between the copies. The first copy's ``ul_in`` and the last copy's ``ul_out`` are the chip's.

``clk``, ``rst_n``, ``hclk``, ``hresetn``, ``scan_en`` and the AHB port enter on the south edge, the basis ports on the north edge. Each copy has its own AHB select, basis inputs and scan chains.

Each crossing is a register-to-register path from a copy's ``ul_out`` register to the next copy's first ``ul_in`` register, within one ``clk`` period (904.224 ps). The interface document splits it evenly: a copy's ``ul_out`` is valid at most 452 ps after its mean clock arrival, and its ``ul_in`` registers need the data at most 452 ps after theirs, with a hold budget of 0 ps on both sides. The budgets count from the mean arrival at the copy's registers, so they hold as long as the chip delivers ``clk`` to the pins of neighbouring copies with equal latency. The comparison of run R43 (``make compare-instances``) times two abutted copies flat with extracted parasitics and on their Liberty views, at SS, TT and FF.

Supply
------

The block's supply pins are its M7 straps: VDD and VSS alternate, each net every 10.8 um, 0.544 um wide, running the full height of the block. Below them the block has M6 and M5 straps and the M1 and M2 rails; the block uses no layer above M7.

The chip provides horizontal M8 straps over the row of copies:

.. list-table:: Chip M8 straps over each copy
   :header-rows: 1

   * - item
     - value
   * - pitch of one net
     - 20 um
   * - first VDD strap
     - 5 um above the block's south edge
   * - VSS straps
     - 10 um above each VDD strap
   * - connection
     - V7 vias at every crossing of an M8 strap with a block M7 strap of the same net

The crossings are the block's feed points in the sign-off IR drop analysis. ``scripts/power_sources.py`` (``make power-sources``) finds them on the block's database at this pitch and writes ``signoff/pimc.power.toml``, which the sign-off configuration includes. The M8 straps themselves, M9 and the bumps are the chip's and are left out of the block's drop: a chip analysis adds their drop on top.

Under the bench's sustained workload at SS, one copy draws 32.8 mW, of which 22.8 mW is in the SRAMs, and its static drop from these feed points is 0.64% (4.0 mV) at worst (run R43, release 1.2). The SRAM figures are each SRAM's Liberty power, from the platform's typical-only view, plus the specification's 2.0 mW added to each SRAM, where an SRAM's clock reaches it only in the cycles that access it. Both figures are therefore estimates.

Clocks and resets
-----------------

``clk`` reaches each copy's pin from the chip's clock tree. The block's own tree from the pin to the registers is in its views (the Liberty models carry the clock-to-output and setup and hold times with the insertion delay inside them). The latency from the pin to the register and SRAM clock pins of run R43 (release 1.2) is given with the constraints' 5% derates: the earliest is an early arrival, the latest a late one, the mean is each sink's midpoint between the two, and the skew is taken between sinks that share a data path, with common path pessimism removed.

.. list-table:: ``clk`` latency from the pin, derated, run R43 (``make clock-report``)
   :header-rows: 1

   * - corner
     - mean (ps)
     - earliest, latest (ps)
     - skew (ps)
   * - SS
     - 279.0
     - 239.0, 324.0
     - 75.7
   * - TT
     - 224.4
     - 191.4, 263.7
     - 67.9
   * - FF
     - 195.4
     - 166.0, 235.3
     - 65.0

The eight copies have the same tree, so the chip balances them by giving their ``clk`` pins equal latency, within the skew that the crossing budgets leave. A chip tree that cannot reach the pins equally must add the difference to the budgets of the crossings concerned. ``hclk`` reaches the fabric-side registers with a mean of 71.7 ps at SS (derated, R43) and is not balanced against ``clk``, since every crossing between them is synchronized.

Both resets are asynchronous at the pins, synchronized inside the block and distributed by the chip to every copy. They must be held low for at least 40 ``clk`` cycles (``rst_n``) and 10 ``hclk`` cycles (``hresetn``).

.. list-table:: Each reset alone, at the ports
   :header-rows: 1

   * - reset
     - ports
   * - ``rst_n``
     - from the second ``clk`` edge after it falls until it ends, ``ul_out`` carries invalid words, and incoming bins and basis samples are dropped. Afterwards the copy is in bypass until the register file's bundle arrives and a new symbol tag applies it. The AHB port and the register values are not affected.
   * - ``hresetn``
     - the AHB port accepts no transfer while it is low and returns to its reset values; the bus and basis ports keep running with the configuration in use, and the reset values are applied at the next symbol tag after the reset ends.

Scan
----

Each copy has nine scan chains, shifted with ``scan_en`` high at up to 200 MHz (5 ns in the ``shift`` mode). The chains are stitched by location, so their order differs between builds, and the chip's test program must take it from the build's chain report.

.. list-table:: Scan chains of one copy
   :header-rows: 1

   * - chain
     - ports
     - clock
     - flops
   * - 0 to 7
     - ``scan_in[0]`` to ``scan_in[7]``, ``scan_out[0]`` to ``scan_out[7]``
     - ``clk``
     - 1,161 in chains 0, 2, 4 and 6, 1,160 in chains 1, 3, 5 and 7
   * - 8
     - ``scan_in[8]``, ``scan_out[8]``
     - ``hclk``
     - 184

The two ``reset_sync`` flop pairs are not on a chain. After a shift, functional operation starts with both resets.

Hand-off views
--------------

``make views`` writes, from the final database:

* ``pimc.lef``: the abstract, with the pins on M4 and M5, the M7 supply straps as pins and obstructions on every layer used (``make check-lef`` holds it to the netlist's ports, each pin's edge and layer, every ``ul_out`` bit at its ``ul_in`` bit's height and layer, the straps and the obstructions; on the abstract of R43 it passes);
* ``pimc_SS.lib``, ``pimc_TT.lib`` and ``pimc_FF.lib``: the late timing models, each written in a session with one corner loaded, from the mission-mode SDC read without its ``set_driving_cell`` lines, so that no port driver is counted into the arcs;
* ``pimc_SS_early.lib``, ``pimc_TT_early.lib`` and ``pimc_FF_early.lib``: the early models of the same cell, written in the same sessions;
* ``pimc.v``, ``pimc_CORNER.spef`` and ``pimc.sdc``: the netlist, the extracted parasitics and the constraints as the flow read them;
* ``final.gds``: the filled layout, streamed with the platform's layer map.

A chip reads the late model of a corner with ``read_liberty -max`` for setup and the early model of the same corner with ``read_liberty -min`` for hold. The two contain the same setup and hold checks at the inputs and the same clock arcs, and differ only in the clock-to-output delays and output transitions, which in the early model are moved to the earliest arrival at each port. ``write_timing_model`` writes only the late arrival, so a chip that reads the late model alone times hold on ``ul_out`` 13 to 33 ps and on ``ahb_hrdata`` 139 to 342 ps too kindly. The early tables are the late ones moved by a constant, so they are exact at the port's own load and follow the late driver's slope elsewhere.

The two-instance comparison (``make compare-instances``) reads the pair of Liberty models and the flat netlists with the stitched SPEF, and holds every path through the east copy's ``ul_in`` pins and through the west copy's ``ahb_hrdata`` and ``scan_out`` pins to within 10 ps between the two, setup and hold, at SS, TT and FF. The ``ahb_hrdata`` and ``scan_out`` ports of the pair carry loads from 2 to 40 fF over their bits, so that the early tables are compared away from the block's own port load. On the views of run R43 (release 1.2) the bus agrees within 5.7 ps at setup and 6.7 ps at hold, ``ahb_hrdata`` within 2.5 ps and ``scan_out`` within 2.8 ps. No standing check of the project reads the GDS as a chip would place it or ``pimc.sdc``; these views are unchecked.

The views are written by the flow and are not committed.

Estimates
---------

The platform's SRAM model has only a typical timing view, so every path into or out of an SRAM is timed with that view at each corner and a derate of 10%, and its figures are estimates. The same holds for the SRAMs' power in the power and IR drop figures: the sign-off takes each SRAM's power from that typical view (its clock pin's energy on every edge that reaches it, and its leakage) and adds the specification's 2.0 mW to it.
