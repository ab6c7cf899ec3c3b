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

The records of the runs that decided something are in this folder:
``trial_placement.rst``.
