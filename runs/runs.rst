Runs
====

Each run below is one pass of the flow. Runs without a commit were made on the working tree while the RTL changed and are kept for what they decided. WNS and TNS are setup slack at SS in ``func`` with ideal clocks and placement parasitics. Hold, global-route overflow and DRC count have no figure until the clock tree and routing exist.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cells
     - cell area (um2)
     - record
   * - place-1
     - working tree, 4 engines
     - placement
     - -307.3
     - -458.4
     - not measured
     - not measured
     - not measured
     - 90,764
     - 12,877
     - place_first.rst
   * - place-2
     - working tree, 4 engines
     - placement
     - -415.5
     - -109.8
     - not measured
     - not measured
     - not measured
     - 99,266
     - 13,634
     - place_first.rst
   * - place-3
     - working tree, 2 engines
     - placement
     - -50.9
     - -92.1
     - not measured
     - not measured
     - not measured
     - 96,795
     - 13,415
     - place_first.rst
   * - place-final
     - c2b013d
     - placement
     - -41.3
     - -57.4
     - not measured
     - not measured
     - not measured
     - 96,673
     - 13,435
     - place_final.rst
