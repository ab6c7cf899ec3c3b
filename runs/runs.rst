Runs
====

Each row is one run of the flow at the slow corner (SS, 0.63 V, 100 C, 5%
OCV, 30 ps setup uncertainty). Hold is judged at the fast corner once a clock
tree exists. Cell counts leave out taps and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Sources
     - Level
     - Stage
     - Cells
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - trial-16
     - before 05757f0, ``LOG_DEPTH`` 16
     - ``rtmr_slice``
     - placement
     - 18,295
     - +39.8
     - 0
     - not run
     - not run
     - not run
     - 5,736 core
   * - trial-32
     - e678834
     - ``rtmr_slice``
     - placement
     - 19,888
     - +43.5
     - 0
     - not run
     - not run
     - not run
     - 6,318 core
   * - trial-32
     - e678834
     - ``rtmr_top``
     - placement
     - 6,293
     - +99.4
     - 0
     - not run
     - not run
     - not run
     - 63,039 die

   * - route-1
     - 6290794
     - ``rtmr_slice``
     - clock tree
     - 21,577
     - +16.5
     - 0
     - +13.5 (FF)
     - not run
     - not run
     - 3,064 cells
   * - route-1
     - 6290794
     - ``rtmr_slice``
     - global route
     - 21,870
     - +10.5
     - 0
     - +15.0 (FF)
     - 0
     - not run
     - 3,085 cells
   * - route-1
     - 6290794
     - ``rtmr_slice``
     - detailed route, stopped
     - 21,870
     - not run
     - not run
     - not run
     - 0
     - 25 router markers after 9 passes
     - 3,085 cells

The records of the runs that decided something are in this folder:
``trial_placement.rst``, ``bench_and_mutants.rst`` and ``first_route.rst``.
