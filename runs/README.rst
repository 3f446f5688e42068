Runs
====

Each row is a run that decided something. WNS and TNS are setup figures at SS
in ns, hold is the worst hold slack in ns, overflow is the global router's, DRC
the router's violation count, and area the cell area in um2 without macros. A
dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - chan-trial-place
     - e3559e6
     - tdec_chan
     - placement, ideal clocks
     - +0.075
     - 0
     - no violation
     - \-
     - \-
     - 5,051
   * - top-trial-place
     - 0dfd231
     - tdec_top
     - placement, stand-in partition views
     - +0.096
     - 0
     - +0.014
     - \-
     - \-
     - \-

The trial is recorded in `trial.rst <trial.rst>`_.
