Core clock trunk after routing
==============================

The trunk branches are padded to their targets before global routing, on the
placement estimate. Once routed and extracted, the branches came out between
202 and 266 ps against the 260 ps target, and the top registers 56 ps early,
which would have put the skew across the hierarchy over 100 ps. The long
spine to ``u_chan3`` runs on M6 and M7, where the extracted wire is much
faster than the estimate, while the short taps near the left edge sit on
lower layers.

The fix is a post-route step, ``flow/top/clock_eco.tcl``, run after the
detailed route. It extracts the wires, passes them to the timer through a
SPEF file, pads each branch that is early in front of its last buffer, sizes
the last two pads of each branch, legalizes them and routes again. The
first try measured on the timer's own wires, because the extractor keeps its
result in the database, and padded every branch by up to 100 ps too much.
The step now reads the SPEF back before it measures.

Lines from the route log of the first layout with the step, registers then aimed at 508 ps, without
derates, at SS::

    [INFO FLW-0631] u_chan3/core_clk from 214.2 to 260.3 ps
    [INFO FLW-0631] u_chan0/core_clk from 217.2 to 260.1 ps
    [INFO FLW-0631] u_chan1/core_clk from 265.9 to 260.1 ps
    [INFO FLW-0631] u_chan2/core_clk from 202.5 to 261.7 ps
    [INFO FLW-0632] top registers centred from 452.4 to 511.6 ps (aim 508.1), 492.7 to 530.4 ps

The route after the step moved the branches again, ``u_chan2`` by 10 ps, and
the skew across the hierarchy then read 106.6 ps in the flat clock check. The
step now retunes the partition branches a second time on the new routes,
taking pads out where a branch is late, and routes once more. The bank clock
pins, which a leaf net drove 40 ps after its registers because each is
25 fF, now hang one level up through a BUFx12f of their own.

.. list-table::
   :header-rows: 1

   * - Extracted, SS, no derate
     - Before the step (two layouts)
     - One pass, registers aimed at 485 ps
     - Two passes (final layout)
   * - ``core_clk`` pins of ``u_chan0`` to ``u_chan3``
     - 202.5 to 265.9 ps
     - 260.1 to 270.7 ps
     - 260.2 to 261.6 ps
   * - top registers
     - centred at 440 to 452 ps
     - 474.3 to 498.4 ps
     - 473.4 to 497.4 ps
   * - flat skew across both levels, SS with derates (limit 100 ps)
     - \-
     - 106.6 ps
     - 97.2 ps
   * - flat insertion, SS with derates (limit 595 ps)
     - \-
     - 541.4 ps
     - 532.7 ps

The registers aim at 260 ps plus the middle of the partition's own insertion,
208 to 242 ps in its slow view, so at 485 ps. The plan's budget put the
partition at 230 +- 15 ps and the top registers at 490 +- 20 ps. The flat
figures come from the project's clock check on the routed top with the
partition's netlist and SPEF. The skew keeps only 2.8 ps of margin, and its
extremes are both inside the partitions (``u_chan1`` earliest, ``u_chan3``
latest), so the partition's own spread and the 5% derates use most of it.
