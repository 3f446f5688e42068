Top outline
===========

The notch of the top belongs to the packet engine, so every shape of
``tdec_top`` must lie inside its L: the die of 581.040 x 336.420 um less the
notch from (348.624, 185.220) um to the upper right corner. The 1.0 layout did
not. Its core equalled the die, so its rows started on the die's bottom edge
and ended on the notch floor, and every cell, rail and rail via on those two
row edges was centred on the boundary.

Check
-----

``check-outline-top`` (``checks/outline.py``, part of ``make checks``) reads
the top's merged GDS from the hand-off views, partitions included, and its LEF
abstract. It fails on any shape of any layer outside the L, and on any pin or
obstruction shape of the abstract outside it. Its counts are merged pieces per
layer and area.

On the 1.0 views, rebuilt by ``make signoff`` from a clean checkout of
7847244 (the layout of ab72ed0, which again ended in SIGNOFF PASS at both
levels), it failed:

.. code-block:: text

   gds build/views/tdec_top/tdec_top.gds: top cell tdec_top, 49 layers, bounding box (0.000, -0.023) to (581.040, 336.420) um
     gds 10/0: 1 shapes below the die, up to 0.022 um
     gds 10/0: 1 shapes in the notch, up to 0.022 um
     gds 18/0: 4189 shapes below the die, up to 0.009 um
     gds 21/0: 6733 shapes below the die, up to 0.009 um
     gds 235/0: 1 shapes in the notch, up to 151.200 um
     gds 31/0: 1 shapes in the notch, up to 151.200 um
     gds 50/0: 84 shapes in the notch, up to 0.023 um
     gds 7/0: 4489 shapes below the die, up to 0.005 um
   outline gds: 31733 shapes outside the L
     abstract M5 obstruction: 1 shapes in the notch, up to 0.023 um
     abstract M9 obstruction: 1 shapes below the die, up to 0.023 um
   outline abstract: 20 shapes outside the L
   FAIL: 31753 shapes of tdec_top lie outside its L outline

(Excerpt: every layer from Gate (7/0) to M5 (50/0) and its vias failed the same
way, and every layer of the abstract reached 0.023 um below the die.) Three
causes show in it:

- The cells of the bottom row and of the row under the notch floor: gate (7/0)
  by 5 nm, GCut (10/0) by 22 nm and LIG (16/0) by 8 nm past the row edge.
- The M1 and M2 followpin rails on those edges (9 nm, half their width), with
  their V0 to V4 cuts and the via stacks down from the M5 straps, whose M3 to
  M5 enclosures reach 12 to 23 nm.
- Two marker shapes of the GDS writer: the die's outline on 235/0, drawn as
  the whole rectangle, and the notch's placement blockage on 31/0.

The abstract's obstructions follow the metal and reach 0.023 um below the die
on every layer, and 0.009 to 0.023 um into the notch on M1 to M5.

Fix
---

- The core is inset 0.27 um, one row height and 5 sites, from the die on every
  side, and the rows under the notch floor end 0.27 um below it. Two rows go,
  and the sites after tap insertion fall from 2,994,038 to 2,981,500.
- The partitions keep their places on the die's edges. The macro placer gets
  the die as its area while it places them, because it refuses a macro outside
  the core.
- The core grid counts its offsets from the core's corner, so each offset
  drops by 0.27 um and every strap lies where it was. The bump sources
  written from the new layout equal those of 1.0.
- The final stage removes the notch's placement blockage, and the top's GDS
  draws its outline as the L.
- The hand-off views and the integration tables take the notch from the
  specification's figures, since the blockage is gone.

The specification derives the inset in its *Floorplan* and *Power grid*
sections. On the new layout the check passes:

.. code-block:: text

   gds build/views/tdec_top/tdec_top.gds: top cell tdec_top, 44 layers, bounding box (0.000, 0.000) to (581.040, 336.420) um
   outline gds: 0 shapes outside the L
   abstract build/views/tdec_top/tdec_top.lef: tdec_top 581.040 x 336.420 um, origin (0.000, 0.000), 612 shapes
   outline abstract: 0 shapes outside the L
   outline tdec_top: pass

The views' own check now reads ``the obstructions reach 0.000 um past its side
and 0.000 um past its floor``, and the lane table of the integration guide
lists no wire or via in the notch.

Margins
-------

The figures before are those of release 1.0 (commit ab72ed0), and the figures
after come from the ``make signoff`` run of commit 6d09510 (release 1.1), whose
top layout is byte for byte the one that the first run of the change gave.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - 1.0
     - 1.1
   * - Top on the partition's views, setup / hold (sign-off)
     - 0
     - +147.0 / +4.3 ps
     - +115.0 / +4.2 ps
   * - Flat top, func setup at SS / hold at FF
     - 0
     - +86.6 / +8.2 ps
     - +86.6 / +7.8 ps
   * - Flat top, shift hold at SS / FF
     - 0
     - +23.4 / +4.7 ps
     - +21.7 / +5.1 ps
   * - core_clk insertion / skew, SS
     - 595 / 100 ps
     - 525.8 / 92.4 ps
     - 525.6 / 91.2 ps
   * - rx_clk insertion / skew, worst lane, SS
     - 595 / 80 ps
     - 295.4 / 40.4 ps
     - 294.1 / 40.4 ps
   * - Lane pin-to-D spread, worst lane, SS / FF
     - 30 ps
     - 10.7 / 10.0 ps
     - 8.9 / 7.4 ps
   * - Lane capture clock spread, SS and FF
     - 25 ps
     - 0.1 ps
     - 0.1 ps
   * - Gray buses, delay / skew
     - 1,000 / 150 ps
     - 147.2 / 35.3 ps
     - 147.2 / 35.3 ps
   * - Static drop, top, VDD / VSS
     - 2.0%
     - 0.99 / 0.99%
     - 0.99 / 0.99%
   * - Static drop, both levels, worst partition
     - 3%
     - 1.44%
     - 1.44%
   * - SLVT share, top
     - 32%
     - 4.7%
     - 4.4%
   * - Global route, final congestion (tracks over capacity, share of die over 100%)
     - none over 100%
     - 9, 0.0%
     - 5, 0.0%
   * - Detailed route violations
     - 0
     - 0
     - 0

Every figure still meets its limit. The top's own setup slack fell by 32 ps.
Its worst path is still a register path of the top's IDCT, now in slice 0
instead of slice 1 (``g_chan[0].u_idct.odd[4]`` to ``out_pixels[25]``), since
the placement moved with the rows. The Gray buses lie inside the partitions,
which did not change. The congestion figure is the last column of the global
router's final report, with its tightest area at 93% (94% before) of what
detailed routing can fill.

Not checked
-----------

- The first sign-off run of the change lost its routing check to an
  out-of-memory kill while three other runs shared the machine. It passed when
  run alone, and the release run passed it too.
- No chip-level assembly was tried against the new abstract.
