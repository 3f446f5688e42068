Hand-off views
==============

``make views`` writes the views that an integrator takes of ``tdec_chan`` and
``tdec_top`` into ``build/views/tdec_chan`` and ``build/views/tdec_top``. It
reads what the flows last wrote: the partition's views from ``chan-views`` and
its GDS after the clock leaf ECO, and the top's final database and merged GDS.
When either flow writes them again, as ``make signoff`` does, ``make views``
builds the views again. It then reads every view back and compares the top's
model with flat timing. The whole target takes about 1.5 minutes on two
threads, one layout session at a time. Figures below come from the ``make
signoff`` run of commit ab72ed0 (release 1.0), unless a table says otherwise.
In release 1.1 the top's rows moved off the die's edges and the notch floor,
and its views no longer reach past the L (*Top outline*). The views of release
1.2 are those of the patched hierarchy, which ``make eco-views`` writes into
``build/eco/views`` with the same reads and comparisons; in the clean run of
commit 18ef323 every read-back and both comparisons passed.

.. list-table::
   :header-rows: 1

   * - View
     - ``tdec_chan``
     - ``tdec_top``
   * - GDS
     - copy of the partition's final GDS
     - copy of the GDS that sign-off reads, with the four partitions merged
       and the banks as empty cells, since the kit's SRAMs have no layout
   * - LEF
     - the partition flow's abstract
     - written from the final database, then cut to the L
   * - Liberty at SS, TT, FF
     - the partition flow's models
     - ``tdec_top_SS.lib``, ``_TT``, ``_FF``, each from a session with that
       corner alone and the partition's model of the same corner
   * - Netlist
     - the partition flow's netlist
     - written from the final database, without taps, fillers and decaps
   * - SPEF at SS, TT, FF
     - the partition flow's parasitics
     - extracted in each corner's session
   * - SDC, ``func`` and ``shift``
     - written here from ``constraints/tdec_chan.*.sdc``
     - written here from ``constraints/tdec_top.*.sdc``

The top's netlist holds the partitions as instances of ``tdec_chan``, so you
read the partition's netlist beside it. The kit has one set of extraction
rules, so the three SPEF files of a level carry the same parasitics, apart
from rounding in a few coupling values.

Abstracts
---------

Signal pins stay where the floorplan put them: 130 of the top's pins are on M4
(the left edge and the notch's side) and 237 on M5 (the bottom edge and the
notch's floor). The partition's 160 pins are on M5. The top's supply pins are
its M9 straps, where the bumps land, 107 for VDD and 108 for VSS. The grid's
own pins are slivers on the die edge, which no bump reaches, so the abstract
drops them. The partition keeps its M6 straps.

Every layer with metal of the top is blocked over the L only, so that the notch
from (348.624, 185.220) to the die's upper right corner stays free for the
packet engine. A layer's obstruction reaches into the notch only as far as its
own metal does: 0.023 um past the floor on M5, 0.017 um on M3, 0.012 um on M4
and 0.009 um on M1 and M2, and nothing past the side. Pad carries no metal of
the top and is left open for the bumps.

Timing models
-------------

Each model is written from the routed database in a session with one corner
loaded, from the functional SDC without ``set_driving_cell``. The top's model
at each corner reads the partition's model of the same corner.

.. list-table::
   :header-rows: 1

   * - Pins
     - Arcs in the top's model
   * - lane, AXI and register port inputs, ``scan_in``
     - setup and hold against the port's clock
   * - AXI and register port outputs, ``scan_out``
     - clock-to-output, late and early
   * - ``axi_awvalid``, ``axi_wvalid``, ``axi_bready``
     - also a combinational arc from ``core_rst_n``, which clears them
   * - resets and ``scan_en``
     - setup only, since their hold is false in the SDC
   * - clock pins
     - insertion (``min_clock_tree_path``, ``max_clock_tree_path``), pulse
       width, and a minimum period on ``core_clk`` and ``cfg_clk``
   * - ``axi_bid``, the 32 constant AXI outputs, ``scan_mode``, ``scan_clk``
     - none

The models leave out every path between registers inside the level, the
crossings and their exceptions among them, and the shift mode. The functional
SDC holds ``scan_mode`` and ``scan_clk`` at 0 at the top, so no shift path is in
the top's model, and shift timing at integration needs the netlist, SPEF and
``shift`` SDC. The partition's SDC keeps ``scan_clk`` as a clock, so its model
also has ``scan_clk`` arcs at the lane and scan pins. The resets' bound of
1000 ps, which ignores clock latency in the SDC, becomes an ordinary setup arc
against the reset's clock. Input pin capacitance includes the top's own wire,
up to 13.4 fF at ``scan_in[6]``, 12.6 fF at ``axi_wready`` and 9.9 fF at the
lane 1 pins.

The models' setup and hold values include the SDC's 5% derates, but their
clock-to-output values do not. A partition model written from its SDC without
the derates differed from the shipped SS model by 8.7 to 38.7 ps in setup and
9.2 to 20.5 ps in hold, and by nothing in any clock-to-output value. The top's
model behaved the same on an earlier layout. A timer that reads a model under
the view SDC derates the model's delays as cell delays and leaves its checks
alone, which brings the outputs back to flat timing (see below). The SDC that
reads a model must therefore derate cell delays by 5% and must not derate
checks, as both levels' SDCs do.

Constraints
-----------

The view SDC of each level and mode is the source SDC as the timer holds it on
the routed database, written by ``write_sdc``, with these changes:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - The port delays name the register clock pin that the sign-off
       command's SDC procedures chose, in place of ``at_mean_arrival``.
     - The integrator has neither those procedures nor a layout session. The
       pin is chosen with SS, TT and FF loaded together, so it is the one
       nearest the mean clock arrival at every corner.
   * - ``set_propagated_clock`` on every clock.
     - The views are of routed layouts with their trees.
   * - ``set_driving_cell`` stays, without the library name.
     - ``write_sdc`` names the SS library, which no other corner has, so the
       SDC failed at FF until the name was dropped. The BUFx4 driver is the
       one that both levels were signed off with, and the top misses hold at
       its AXI inputs without it (table below).
   * - Lists are expanded and comments are gone.
     - ``write_sdc`` writes one command per object. The source SDC stays the
       place where the reasons are given.

Worst hold slack of the view netlist, SPEF and SDC of each level, the top with
the partition's model, on the first layout of the new grid (ir-grid1); the
release figures with the drivers are under *Read back*:

.. list-table::
   :header-rows: 1

   * - Level, mode, corner
     - With the drivers (as shipped)
     - Drivers removed
   * - ``tdec_top`` func SS
     - +22.6 ps
     - +1.5 ps
   * - ``tdec_top`` func FF
     - +5.8 ps
     - -3.7 ps at ``u_axi.w_sent`` from ``axi_wready``
   * - ``tdec_top`` shift SS
     - +19.2 ps
     - -2.8 ps
   * - ``tdec_top`` shift FF
     - +2.8 ps
     - -6.2 ps at ``u_axi.w_sent``
   * - ``tdec_chan`` shift FF
     - +4.6 ps
     - -0.6 ps at ``scan_out[1]``

With the drivers the top reads +22.6 ps of hold at SS in the functional mode,
the figure of the flow's final report. At FF it reads +5.8 ps, against
+7.1 ps in that report, which times both corners in one session. The top's AXI inputs must therefore see an edge no
faster than a BUFx4 gives them, or a larger minimum input delay.

Model against flat timing
-------------------------

The flat top links the top's netlist with the partition's netlist in all four
places, reads each level's SPEF of the corner (the partition's under each
instance) and the top's view SDC. The model side links the model alone under
a wrapper with the top's ports. Both sides drop the drivers, the port delays,
the uncertainty and the exceptions (none of which is on a compared path), and
then time every compared port from its clock at 0, so that a slack reads as
the arc's value. The model is read twice: its tables at zero slew and 4 fF
outside, and the model in the timer under the view SDC. Optimism is how much
less the model asks than flat timing, in ps.

.. list-table:: SS
   :header-rows: 1

   * - Ports
     - Arc
     - Worst, flat
     - Worst, tables
     - Optimism of the tables
     - Optimism in the timer
   * - 40 lane inputs
     - setup / hold
     - -32.6 / 116.5
     - -31.8 / 117.2
     - -0.9 / -0.7
     - -0.9 / -0.7
   * - 5 AXI inputs
     - setup / hold
     - -260.3 / 421.0
     - -260.3 / 421.0
     - 0.0 / 0.0
     - 0.0 / 0.0
   * - 46 register port inputs
     - setup / hold
     - -253.9 / 395.1
     - -253.9 / 395.1
     - 0.0 / 0.0
     - 0.0 / 0.0
   * - 172 AXI outputs
     - late / early
     - 800.9 / 558.9
     - 763.1 / 588.1
     - 30.6 to 37.8 / 29.2 to 35.6
     - -0.7 to 0.0 / -0.6 to 0.0
   * - 33 register port outputs
     - late / early
     - 731.8 / 586.1
     - 697.1 / 616.3
     - 32.6 to 34.7 / 30.2 to 32.6
     - -0.5 to -0.1 / -0.6 to -0.1

.. list-table:: FF
   :header-rows: 1

   * - Ports
     - Arc
     - Worst, flat
     - Worst, tables
     - Optimism of the tables
     - Optimism in the timer
   * - 40 lane inputs
     - setup / hold
     - -30.8 / 84.6
     - -30.1 / 84.9
     - -0.7 / -0.4 to -0.3
     - -0.7 / -0.4 to -0.3
   * - 5 AXI inputs
     - setup / hold
     - -172.9 / 256.3
     - -172.9 / 256.3
     - 0.0 / 0.0
     - 0.0 / 0.0
   * - 46 register port inputs
     - setup / hold
     - -167.8 / 235.6
     - -167.8 / 235.6
     - 0.0 / 0.0
     - 0.0 / 0.0
   * - 172 AXI outputs
     - late / early
     - 444.4 / 320.8
     - 423.7 / 337.5
     - 17.3 to 20.7 / 16.7 to 20.3
     - -0.6 to 0.0 / -0.4 to 0.0
   * - 33 register port outputs
     - late / early
     - 390.5 / 324.3
     - 371.9 / 341.2
     - 17.7 to 18.6 / 16.8 to 17.7
     - -0.3 to 0.0 / -0.3 to 0.0

The AXI and register port inputs reach the top's own registers, and their
model arcs equal flat timing. The lane inputs reach the partitions' capture
flops, and the partition's model asks up to 0.9 ps more than its netlist. The
outputs' tables are short by the 5% derate, 17 to 38 ps, and within 1 ps of
flat timing once the timer applies the view SDC's derate. The per-port tables
are ``build/views/work/flat_*.txt`` and ``model_*.txt``, and the
summaries ``build/views/compare_SS.txt`` and ``compare_FF.txt``.

Read back
---------

The abstract and netlist of each level are read in the router, linked, and
their pins and ports matched. The check fails on a pin without a port or a
shape, on a supply pin off M6 (partition) or M9 (top), on an obstruction that
leaves part of the outline open, and on one that blocks the notch more than
0.1 um from its edges, where the top's own routing obstruction starts::

    [INFO ODB-0227] LEF file: build/views/tdec_chan/tdec_chan.lef, created 1 library cells
    netlist tdec_chan: 39228 instances, 6 of them macros, 160 ports
    abstract tdec_chan: 162.324 x 162.270 um, 160 signal pins
    views_check tdec_chan: pass
    [INFO ODB-0227] LEF file: build/views/tdec_top/tdec_top.lef, created 1 library cells
    netlist tdec_top: 41381 instances, 8 of them macros, 367 ports
    supply pin VDD (POWER): 107 shapes on M9
    supply pin VSS (GROUND): 108 shapes on M9
    abstract tdec_top: 581.040 x 336.420 um, 367 signal pins
    obstructions on 15 layers: LVTN LVTP RVTN RVTP SLVTN SLVTP M1 M2 M3 M4 M5 M6 M7 M8 M9
    notch from (348.624, 185.220) um: the obstructions reach 0.000 um past its side and 0.023 um past its floor
    views_check tdec_top: pass

The models are read in the timer and reported cell by cell
(``build/views/work/*.cell.rpt``), and their clock-to-output arcs must run
FF < TT < SS at every output::

    model tdec_chan_SS: 160 pins, 707 timing arcs, reported in build/views/work/tdec_chan_SS.cell.rpt
    model tdec_top_FF: 367 pins, 1335 timing arcs, reported in build/views/work/tdec_top_FF.cell.rpt
    Cell tdec_top
    Library tdec_top_FF
    File build/views/tdec_top/tdec_top_FF.lib
    tdec_chan: 160 pins in each model, 93 clock-to-output arcs, longest at 4 fF: SS 569.3, TT 419.0, FF 336.0 ps, 0 out of corner order
    tdec_top: 367 pins in each model, 215 clock-to-output arcs, longest at 4 fF: SS 1115.8, TT 843.5, FF 693.9 ps, 0 out of corner order

The netlist, SPEF and SDC of each level and mode are read in the timer at SS
and FF, and every one times setup and hold paths::

    timing tdec_chan func SS setup: worst slack 86.6 ps
    timing tdec_chan func FF hold: worst slack 11.2 ps
    timing tdec_chan shift FF hold: worst slack 4.6 ps
    timing tdec_top func SS setup: worst slack 129.6 ps
    timing tdec_top func SS hold: worst slack 23.6 ps
    timing tdec_top func FF hold: worst slack 8.7 ps
    timing tdec_top shift FF hold: worst slack 5.4 ps

The top's figures equal those of the flow's final report at SS. A bound of
350 ps from ``scan_en`` to the partitions' pins, tried in the top's SDC for one
layout, made these sessions miss setup by 449.4 ps: the timer takes the
partition model's setup arc at ``scan_en`` (458.8 ps at SS) off such a bound,
so the partition's share counted twice. The bound was taken out again, and the
top feeds those pins on a branch of its own instead (*Top power grid*).

Each check was seen to fail on a bad input: the router's own abstract, which
blocks the whole die and keeps the edge slivers as supply pins (a failure on
every layer and on both supply pins); an abstract with ``lane0_sop`` taken
out; one without its VSS pin; one with only the lower half of the L blocked
(67.12% covered); the SS model copied in as the FF one (215 arcs out of corner
order); a missing TT model; a model without the early arc of ``reg_ack``; a
port table with an unreadable line; and an SDC without clocks (no constrained
path).

Open and unchecked
------------------

- There is no model of the shift mode.
- The top's M5 reaches 0.023 um into the notch and 0.023 um below the die's
  lower edge, and the abstract says so. No integration was routed against the
  abstract.
- Neither GDS copy is checked here beyond its cells. Sign-off checks the same
  files.
- Only the lane, AXI and register port arcs are compared with flat timing,
  at SS and FF. The TT models are checked for corner order alone.
- With three corners loaded, the session that writes the SDC warns that some
  XOR arcs of the FF library are missing from the SS one. It only chooses the
  reference registers there.
- The partition's FF model session reads both releases of the RVT SIMPLE FF
  library. The two files are equal, so the model is not affected.
