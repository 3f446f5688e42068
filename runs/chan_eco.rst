Channel clock leaf ECO
======================

The routed partition failed only the clock slew check. One register clock pin
read 61.4 ps at TT against the 60 ps limit::

    fail slew/func/TT: 61.372 ps (at most 60), g_engine[1].u_engine.u_post.quant_luma[1]$_DFF_P_/CLK; 1 of 7576 pins over

The pin hangs on ``clknet_leaf_3__08813_``, one of four leaves behind the
``u_quant_gate`` clock gate of ``g_engine[1]``. The leaf driver
(``clkbuf_leaf_3__08813_``, BUFx12f_ASAP7_75t_SL) sits at (56.7, 5.7) um with
two loads beside it, while the third load sits at (104.4, 1.5) um, on the far
side of the ``u_paybuf`` SRAMs 1 and 2. The leaf carried 130.7 um of wire and
21.1 fF for three loads, and the long branch alone set the slew. The same pin
was also the latest ``core_clk`` sink of the partition, 12.8 ps behind the
next one. Upsizing the leaf driver was tried in the timer on the extracted
wires and barely helps, because the slew comes from the wire:

.. list-table::
   :header-rows: 1

   * - Leaf driver, TT, extracted
     - Slew at the pin
     - Arrival at the pin
   * - BUFx12f_ASAP7_75t_SL (as routed)
     - 62.0 ps
     - 209.9 ps
   * - BUFx16f_ASAP7_75t_SL
     - 60.7 ps
     - 211.4 ps
   * - BUFx24_ASAP7_75t_SL
     - 60.0 ps
     - 214.5 ps

The fix is a post-route stage, ``flow/chan/eco.tcl``, run by ``make chan-eco``
after ``chan-final``. It finds the leaf, its driver and the parent net from the
pin, then gives the far register a leaf of its own. A copy of the leaf buffer
(``clkbuf_eco_0`` driving ``clknet_eco_0``) is hung on the parent net beside
the old driver, the fillers are taken out, the buffer is legalized, and the
wires of the three clock nets and of the one cell that legalization moved are
destroyed before an incremental global and detailed route. The fillers then go
back in. The halfway point between the leaves was tried first, but it lies in
the channel between the two SRAMs, which has no rows. The stage reads
``6_1_fill.odb`` and writes ``6_final.odb`` and ``6_final.def``, so a rerun
never edits its own output. The GDS, the final DEF, netlist and SPEF, and the
views all come from the edited database. From the stage log::

    Leaf clknet_leaf_3__08813_: clkbuf_leaf_3__08813_ (BUFx12f_ASAP7_75t_SL), 3 loads, 130.7 um of wire, sink 51.0 um from the driver
    Legalization moved 1 cells, 9 nets to reroute
    Leaf clknet_leaf_3__08813_: 2 loads, 7.1 um of wire
    Leaf clknet_eco_0: 1 loads, 52.8 um of wire
    Router check after the ECO: 0 markers

Results
-------

The layout before the ECO is ``chan-final`` rebuilt from synthesis in a
separate build folder. Its leaf, timing and sign-off figures equalled those of
the main build. Slack and slew are from the sign-off command (``--only
clocks,slack,electrical,routing,drc,lvs,equiv``), and the insertion figures
are from the partition clock report, at SS on extracted wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Clock slew at ``quant_luma[1]/CLK``, TT
     - 61.4 ps
     - 19.8 ps (timer, extracted)
   * - Worst clock slew in the partition, TT
     - 61.4 ps
     - 33.9 ps (``g_engine[0]`` ``quant_luma[30]/CLK``)
   * - ``core_clk`` insertion, registers, min and max
     - 215.1 to 246.0 ps
     - 215.1 to 233.3 ps
   * - ``quant_luma[1]/CLK`` insertion
     - 246.0 ps
     - 233.3 ps
   * - Setup WNS, SS and FF
     - 95.4 ps and 426.1 ps
     - 95.4 ps and 426.1 ps
   * - Hold WNS, SS and FF
     - 38.5 ps and 12.3 ps
     - 38.5 ps and 12.3 ps
   * - Router violations
     - 0
     - 0

The other loads of the parent net arrive 2.2 ps later at TT because of the
extra branch. The sign-off groups clocks, slack, electrical, routing, drc, lvs
and equiv passed on the edited layout. The remaining groups were not run on
it, and the core_clk skew across the hierarchy was not rechecked, because that
needs the top to be built again with the new partition views.
