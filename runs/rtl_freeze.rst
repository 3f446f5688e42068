RTL freeze
==========

The RTL is frozen at commit 7f375c4. From here an RTL change needs a reason from
a report, a review or a failing test, and an ECO follows the rules of the
specification: the frozen RTL and scripts stay, and the change is a script on
the routed database with any RTL change as a patch under ``eco/``.

The freeze follows one whole pass of both levels: scan, clock trees, routing,
GDS and the whole sign-off run in both modes at SS, TT and FF. The last RTL
changes before it were a fix in the entropy engine (a second abort quad after a
decode error) and one in the demux (a cut header cleared its stream's sync
flag), both found by the testbenches.

.. list-table::
   :header-rows: 1

   * - Level
     - Die
     - Core
     - Starting utilization
   * - ``tdec_chan``
     - 162.324 x 162.270 um (26,340 um2)
     - 160.164 x 160.110 um (25,644 um2)
     - 54.0%
   * - ``tdec_top``
     - L in a bounding box of 581.040 x 336.420 um (195,474 um2), notch
       from (348.624, 185.220) to the upper right corner, 160,332 um2
     - the die
     - \-

The partition outline was derived from its synthesized area at 54% (see
`trial.rst <trial.rst>`_) and is now fixed. The top's outline follows from it
by the plan's rule W = (2a + 24) / 0.6 and H = 2b + 12.
