Runs
====

Each row is one run of the flow on the full design (NUM_BRANCHES = 3, ten SRAMs, die 170.1 x 272.16 um). Timing is at SS for setup and FF for hold, with 5% OCV, 27 ps setup and 8 ps hold uncertainty and ideal clocks (no tree yet). Overflow is the global router's, which no run has reached. Records of the runs that decided something are in this folder.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - cell area (um2)
     - utilization
     - record
   * - R01
     - synthesis, stock abc mapping
     - 
     - 
     - 
     - 
     - 
     - 72,875
     - 10,165
     - 
     - ``r01_r03_stock_mapping.rst``
   * - R02
     - global placement, stock mapping
     - -401.1
     - -51,512
     - -10.0
     - n/a
     - n/a
     - 78,627
     - 11,343
     - 55.8%
     - ``r01_r03_stock_mapping.rst``
   * - R03
     - placement with repair, stock mapping
     - -130.2
     - -1,415
     - +9.1
     - n/a
     - n/a
     - 80,579
     - 11,510
     - 56.2%
     - ``r01_r03_stock_mapping.rst``
   * - R04
     - global placement, delay-oriented mapping
     - -105.1
     - -19,218
     - -10.0
     - n/a
     - n/a
     - 84,437
     - 11,456
     - 56.1%
     - ``r04_r05_delay_mapping.rst``
   * - R05
     - placement with repair, delay-oriented mapping
     - +0.7
     - 0
     - +9.1
     - n/a
     - n/a
     - 85,722
     - 11,600
     - 56.4%
     - ``r04_r05_delay_mapping.rst``
   * - R06
     - placement with repair, clean rebuild from committed files
     - +2.3
     - 0
     - +9.3
     - n/a
     - n/a
     - 85,358
     - 11,573
     - 56.3%
     - ``r04_r05_delay_mapping.rst``
   * - R07
     - clock tree, global and detailed route, on the R03 placement (development)
     - -162.9
     - -7,191
     - -6.2
     - 0
     - 38 (router)
     - 89,320
     - 12,599
     - 58.6%
     - ``r07_backend_development.rst``
