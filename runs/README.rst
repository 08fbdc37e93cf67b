Run records
===========

Each row is one run of the flow from a clean ``build/``, with its record in
this folder. Timing is at SS with ideal clocks, the derates and the
uncertainty of the functional SDC. Hold is at FF before any hold repair.
Area is standard-cell area after placement repair, taps and macros aside.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - setup WNS (ps)
     - setup TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - `001 <001-trial-placement.rst>`_
     - 09823d0
     - detailed placement
     - -660.7
     - -284.4
     - -9.7
     - 0.099
     - not routed
     - 15,717
   * - `002 <002-trial-placement.rst>`_
     - 557fffa
     - detailed placement
     - -34.7
     - -0.127
     - -12.5
     - 0.100
     - not routed
     - 14,443
