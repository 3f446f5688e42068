TDEC integration
================

TDEC comes to the chip as one hard block, ``tdec_top``. It is an L-shaped
ASAP7 layout that holds four placed copies of the hardened channel partition
``tdec_chan`` and the top's own logic, and it runs at 850 MHz. The packet
engine that feeds its four lanes sits in the notch of the L. This guide gives
you what you need to place the block, route to it, clock it, power it and test
it. Its ports, formats and registers are described in the *TDEC interface*
document, and its structure in the *TDEC specification*.

Unless a table says otherwise, the figures come from the layouts built from
commit 18ef323, the layouts of the runs release-1.2-chan and release-1.2-top
in the *Runs* table (release 1.2: the partition after its ECO, under the top of
release 1.1).
SS is the slow corner and FF the fast one, both with extracted parasitics and
the constraints' 5% early and late derates. Each table names the command or
run that produced its figures.

Outline and layers
------------------

The block's bounding box is 581.040 x 336.420 um, with its origin at the
lower left corner. The notch takes 232.416 x 151.200 um at the upper right, so
the L covers 160,332 um2 and has the six corners below.

.. list-table:: Corners of the L, counterclockwise from the origin
   :header-rows: 1

   * - Corner
     - x (um)
     - y (um)
   * - lower left
     - 0.000
     - 0.000
   * - lower right
     - 581.040
     - 0.000
   * - right end of the notch's floor
     - 581.040
     - 185.220
   * - notch's inner corner
     - 348.624
     - 185.220
   * - top of the notch's vertical edge
     - 348.624
     - 336.420
   * - upper left
     - 0.000
     - 336.420

Each partition is 162.324 x 162.270 um. The upper row is mirrored about the
x axis (MX) so that its pins face the channel between the rows.

.. list-table:: Partitions in the final layout
   :header-rows: 1

   * - Instance
     - Lane
     - Orientation
     - x range (um)
     - y range (um)
   * - ``u_chan1``
     - 1
     - MX
     - 0.000 to 162.324
     - 174.150 to 336.420
   * - ``u_chan0``
     - 0
     - MX
     - 174.288 to 336.612
     - 174.150 to 336.420
   * - ``u_chan2``
     - 2
     - R0
     - 244.416 to 406.740
     - 0.000 to 162.270
   * - ``u_chan3``
     - 3
     - R0
     - 418.704 to 581.028
     - 0.000 to 162.270

The top's own logic fills the L's lower left corner, left of ``u_chan2``,
with the clock entry and the register port on the left edge, the AXI master on
the bottom edge and the four tile-line banks in a row below the channel. The
12 um channels of the *TDEC specification* come out on the routing tracks as
11.964 um between the partitions of each row, 11.880 um between the rows and
12.012 um between ``u_chan0`` and the notch's vertical edge. That last strip carries the lane
pins of the vertical edge.

.. list-table:: Layers
   :header-rows: 1

   * - Layers
     - Use in the block
   * - M1 to M6
     - the partitions' own cells, wiring and grid, with their supply pins on M6
   * - M1 and M2
     - the top's cells and supply rails
   * - M2 to M7
     - the top's signal wiring, none above M7
   * - M5 to M9
     - the top's supply straps
   * - M9
     - supply bumps

The block uses every layer from M1 to M9 over the whole L, so the parent routes
nothing across it. You connect to the block only at its signal pins on the
left edge, the bottom edge and the notch's two inner edges, and at its supply
bumps on M9. The notch is yours for the packet engine. Every shape of the
block, in the GDS and in the abstract, lies inside the L, and the block's pins
end on the notch's edges.

Pins
----

The signal pins lie on M4 along the left edge and the notch's vertical edge,
and on M5 along the bottom edge and the notch's floor. The left edge holds
``core_clk``, ``cfg_clk``, their resets, the scan ports and the register port,
the bottom edge the AXI master, and the notch's edges the lanes with their
clocks and resets. The tables are generated from the final DEF by
``make eco-integration-doc``.

.. include:: integration_pins.rst

Clocks
------

The four functional clocks are asynchronous to each other. The scan clock
replaces all of them in the shift mode.

.. list-table:: Clock pins
   :header-rows: 1

   * - Clock
     - Pin on
     - Period
     - Reaches
   * - ``core_clk``
     - left edge
     - 1.176 ns (850 MHz)
     - every partition, the top's registers and the banks
   * - ``rx_clk0`` to ``rx_clk3``
     - notch, lanes 0 and 1 on the vertical edge, lanes 2 and 3 on the floor
     - 1.600 ns (625 MHz)
     - the capture flops and the lane FIFO's write side of partition N
   * - ``cfg_clk``
     - left edge
     - 10.0 ns
     - the register port's front end
   * - ``scan_clk``
     - left edge
     - 10.0 ns
     - every register, in the shift mode

Insertion is the latest late arrival at a register or SRAM clock pin, counted
from the clock pin, across both levels. Skew is that latest late arrival less
the earliest early one. The limits apply at SS.

.. list-table:: Insertion and skew in the functional mode, in ps (``make eco-integration-clocks``)
   :header-rows: 1

   * - Clock
     - Sinks
     - Insertion SS
     - Skew SS
     - Insertion FF
     - Skew FF
     - Limits at SS
   * - ``core_clk``
     - 39,108
     - 526.6
     - 91.6
     - 353.3
     - 85.5
     - 595, 100
   * - ``rx_clk0``
     - 181
     - 192.9
     - 29.3
     - 121.4
     - 17.1
     - 595, 80
   * - ``rx_clk1``
     - 181
     - 294.1
     - 40.4
     - 181.5
     - 23.8
     - 595, 80
   * - ``rx_clk2``
     - 181
     - 180.4
     - 27.9
     - 113.5
     - 16.1
     - 595, 80
   * - ``rx_clk3``
     - 181
     - 179.2
     - 27.8
     - 112.9
     - 16.1
     - 595, 80

The SS column equals the clock check of ``make checks`` on the same layouts,
recorded in *Release 1.2*. Plan your chip clock for at most 595 ps of
``core_clk`` insertion into the block. At SS the block stays 68.4 ps below
that and 8.4 ps below its 100 ps skew limit, and both extremes of the skew lie
inside partitions. The trunk reaches the four partitions' ``core_clk`` pins
259.8 to 261.3 ps after the block's pin, at SS without the derate (final
report of ``make top-final``).

The clock check does not cover ``cfg_clk`` and ``scan_clk``. For them, and for
``core_clk``, the sign-off reports the mean arrival at the block's own port
registers, which is also the reference of the port budgets below.

.. include:: integration_arrivals.rst

Port budgets
------------

A port delay on ``core_clk``, ``cfg_clk`` or ``scan_clk`` counts from the
clock edge at the block's port registers, which is the pin's edge plus the
mean arrival in the table above. A lane delay counts from the ``rx_clkN`` pin
itself, because the clock travels with its lane. Late is the share of the
period that lies outside the block (the SDC's ``-max``), and early its minimum
(``-min``).

.. list-table:: Port budgets
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Counted from
     - Outside, late
     - Outside, early
   * - ``laneN_data``, ``laneN_valid``, ``laneN_sop`` (inputs)
     - functional
     - ``rx_clkN``
     - the ``rx_clkN`` pin
     - 1,180 ps
     - 420 ps
   * - ``axi_*``, inputs and outputs
     - functional
     - ``core_clk``
     - port registers
     - 530 ps
     - 0 ps
   * - ``reg_*``, inputs and outputs
     - functional
     - ``cfg_clk``
     - port registers
     - 4,000 ps
     - 0 ps
   * - ``scan_in[N]``, ``scan_out[N]``
     - functional
     - the chain's own clock (see `Scan`_)
     - port registers, or the ``rx_clkN`` pin for chains 3, 5, 7 and 9
     - 300 ps
     - 0 ps
   * - every port but the clocks and the held ones
     - shift
     - ``scan_clk``
     - port registers
     - 3,000 ps
     - 0 ps

An AXI input must therefore reach its pin within 530 ps of the ``core_clk``
edge at the block's port registers and must not change before that edge. An
AXI output leaves you 530 ps from the pin to your capturing register,
including its setup time. Every input is timed as driven by a
``BUFx4_ASAP7_75t_L`` and every output with a 4 fF load. The resets and, in
the functional mode, ``scan_en`` are asynchronous to every clock. Each path
from them is bounded at 1,000 ps, with no hold check.

Lanes and the packet engine
---------------------------

Each lane carries a byte, its valid and its start-of-packet flag on the rising
edge of its forwarded clock. At the block's pins the ten lane inputs must be
valid from 420 ps before to 420 ps after every rising edge of ``rx_clkN``.
That is the window that the lane budgets above express. Inside the block the
ten pin-to-D delays of a lane must lie within 30 ps of each other and its ten
capture clocks within 25 ps. The per-lane table at the end of this section
gives the measured spreads.

The packet engine must:

* Meet the window at the block's pins, with its own clock-to-data skew and its
  wiring in the notch counted in.
* Bring each lane's signals out in the order of the pins below, so that its
  wires and the block's do not cross.
* Pace each stream to at most 1,024 + 37.5 t payload bytes in any t
  microseconds, in packets of 1 to 1,024 payload bytes, because the lane has no
  backpressure (*TDEC interface*, section *Pacing*).
* Keep ``rx_clkN`` running while a lane or core reset is released, since the
  lane side leaves reset on its edges.
* Keep its own shapes at the technology's spacing from the block's pins on the
  notch's edges. No other shape of the block reaches the notch's edges.

The pins follow the packet engine's lane order, with lane 0 above lane 1 on the
vertical edge and lane 2 left of lane 3 on the floor, each lane above its
partition's lane pins. Within a lane the pins follow the partition's own pin
order. The tables are generated with the pin tables.

.. include:: integration_lanes.rst

.. list-table:: Per-lane skew in the flat top, in ps (``make lane-skew``, recorded in *Per-lane skew, flat top*)
   :header-rows: 1

   * - Lane
     - Pin-to-D spread SS
     - Pin-to-D spread FF
     - Capture clock spread SS and FF
   * - 0
     - 2.2
     - 1.6
     - 0.1
   * - 1
     - 8.9
     - 7.4
     - 0.1
   * - 2
     - 3.0
     - 2.0
     - 0.1
   * - 3
     - 1.1
     - 0.8
     - 0.1
   * - limit
     - 30
     - 30
     - 25

Lane 1 crosses about 190 um of the top to reach ``u_chan1``, which is why its
spread is the largest.

Resets
------

Every reset is active low and asynchronous at its pin. It asserts at once and
is released by a three-stage synchronizer in each clock domain that it
reaches, so a domain leaves reset on the third rising edge of its clock after
the pin rises. Keep the clocks running while you release a reset. Hold each
reset low for at least 50 ns, which spans 5 ``cfg_clk``, 31 ``rx_clk`` and 42
``core_clk`` cycles.

.. list-table:: Resets
   :header-rows: 1
   :widths: 14 30 56

   * - Reset
     - Reaches
     - Effect of this reset alone
   * - ``core_rst_n``
     - the ``core_clk`` domain of the top and of every partition, the read
       side of each lane FIFO, and the frame store's AXI port as its ARESETn
     - Clears the decoding state, the AXI master and every register, and
       leaves every stream disabled. The AXI valid outputs fall at once. The
       lanes are ignored until the reset ends.
   * - ``rx_rstN_n``
     - the capture flops and the lane FIFO's write side of partition N
     - Clears lane N and both pointers of its FIFO. A packet in flight on the
       lane is cut and dropped. The other lanes and the decoding of data
       already buffered go on.
   * - ``cfg_rst_n``
     - the register port's front end
     - Clears the front end. The registers keep their values.

No order of release is required. Lane N is taken up again at most 8
``rx_clk`` cycles after the later of its own reset and the core reset ends. A
register access during a core reset is acknowledged only once the core domain
has left reset, and ``reg_req`` must stay low during a cfg reset. The full
rules are in the *TDEC interface*, section *Resets*. In the run
release-1.2-top the top testbench's ``core_reset``, ``lane_reset``,
``cfg_reset`` and ``reset_all`` runs pass, and the flat timing of ``make
checks`` meets every reset's recovery check within its 1,000 ps bound. The four-state run of ``make checks`` holds
every reset for 50 ns and finds no unknown control output after it.

Power
-----

The block has one supply, VDD and VSS. The static drop analysis runs at SS
with VDD at 0.63 V. Current enters the top's grid at supply bumps on M9 and
flows down through M8 and M7 to the partitions' M6 supply pins, and through
M6 and M5 to the top's rails and the banks' M4 pins. M8 and M9 carry only
power. The grid and the bump lattice are derived in the *TDEC specification*,
section *Power grid*.

.. list-table:: Supply straps of the top
   :header-rows: 1

   * - Layer
     - Where
     - Width and pitch for each rail
   * - M9, vertical
     - the whole L
     - 1.7 um every 5.4 um
   * - M8, horizontal
     - the whole L
     - 0.85 um every 2.7 um
   * - M7, vertical
     - over each partition, one pair on its centre line
     - 0.544 um every 5.4 um
   * - M7, vertical
     - over the top's logic and the channels
     - 0.544 um every 21.6 um
   * - M6 and M7
     - over each bank
     - 0.288 um and 0.544 um every 5.4 um
   * - M6, horizontal
     - over the top's logic and the channels
     - 0.288 um every 10.8 um
   * - M5, vertical
     - over the top's logic, the channels and the banks
     - 0.12 um every 2.7 um

The bumps are 16 um pads on a staggered lattice, 43.2 um between bumps of one
rail and 30.5 um between a VDD and a VSS bump, with a VDD column 10.8 um left
and a VSS column 10.8 um right of each row's partition centre lines and none
over the notch. Your package must place its bumps there, or its own drop
analysis must show that its bumps feed the grid as well. The drop figures
below assume exactly these bumps, each feeding every M9 strap of its rail
under the pad.

.. include:: integration_supply.rst

The static drop limit of 3% is shared between the levels, because their drops
add. The last row adds the top's drop at each partition's supply node to the
partition's own worst drop (``check-ir-sum`` of ``make checks``).

.. list-table:: Static drop against each level's share
   :header-rows: 1

   * - Level
     - Share
     - VDD
     - VSS
     - Run
   * - ``tdec_chan``
     - 1.0%
     - 0.45% (2.83 mV)
     - 0.45% (2.83 mV)
     - release-1.2-chan
   * - ``tdec_top``, partitions' power included
     - 2.0%
     - 0.99% (6.24 mV)
     - 0.99% (6.24 mV)
     - release-1.2-top
   * - both levels, worst partition
     - 3.0%
     - 1.44%
     - 1.44%
     - ``make checks`` of release 1.2

The top's worst points are the supply nodes of ``u_chan0`` (VDD) and
``u_chan2`` (VSS). The analysis draws a partition's current from the middle of
its M6 pins, so a partition's centre line is where its drop is read.

.. list-table:: Power at SS in the top testbench's workload run, all 32 streams (run release-1.2-top)
   :header-rows: 1

   * - Part
     - Power
     - Basis
   * - four partitions
     - 219.2 mW
     - 54.79 mW each, from the partition's own sign-off run on the channel
       testbench's ``basic`` run, of which 49.1 mW is its SRAMs' power
   * - four tile-line banks
     - 21.7 mW
     - the banks' Liberty power (9.7 mW) and their stated power of 3.0 mW
       each on top of it
   * - the top's own cells
     - 11.7 mW
     - activity of the workload run
   * - block, estimate
     - 252.5 mW
     -

The total is an estimate, because most of it rests on the SRAMs' stated power
and their typical-only views. Note that the analysis adds the stated power of
each SRAM to what its Liberty view gives, which counts the banks' 2.4 mW each
twice and only raises the figures. The activity comes from a run without cell
delays, so glitch power is left out.

Constraints
-----------

The block is signed off in two modes, each with its own constraint file. The
functional mode is normal operation and the shift mode loads and unloads the
scan chains.

.. list-table:: Modes of ``tdec_top``
   :header-rows: 1
   :widths: 14 22 30 34

   * - Mode
     - File
     - Clocks
     - Held by case analysis
   * - functional
     - ``constraints/tdec_top.func.sdc``
     - ``core_clk`` 1,176 ps, ``rx_clk0`` to ``rx_clk3`` 1,600 ps,
       ``cfg_clk`` 10,000 ps
     - ``scan_clk`` and ``scan_mode`` at 0
   * - shift
     - ``constraints/tdec_top.shift.sdc``
     - ``scan_clk`` 10,000 ps, on the ``scan_clk`` and ``core_clk`` pins
     - ``scan_mode``, ``scan_en`` and ``core_rst_n`` at 1, ``rx_clk0`` to
       ``rx_clk3`` and every lane input at 0

Both modes use the same margins. The setup uncertainty is 35 ps on
``core_clk``, 40 ps on the lane clocks and 300 ps on ``cfg_clk`` and
``scan_clk``, and the hold uncertainty 8 ps on every clock. Cells and nets get
5% early and late derates, and the tile-line banks 10%, because they have a
typical view only. The partition has its own two constraint files, which its
own sign-off used. In the top's timing the partitions are macros with their
timing views.

There is no multicycle path. Every false path is a hold-only one
(``set_false_path -hold``) beside a 1,000 ps ``set_max_delay`` on the same
paths, so each crossing and asynchronous input keeps a bound. The table is
generated from the constraint files by ``make eco-integration-doc``.

.. include:: integration_exceptions.rst

Scan
----

The block has ten scan chains. Each chain stays inside one functional clock
domain, so no lockup latch is needed, and the synchronizers are on no chain.

.. list-table:: Scan chains (``make checks``, scan shift of ``tdec_top``)
   :header-rows: 1

   * - Chain
     - Level
     - Functional clock
     - Flops
   * - 0
     - top
     - ``core_clk``
     - 9,495
   * - 1
     - top
     - ``cfg_clk``
     - 79
   * - 2, 4, 6, 8
     - ``u_chan0`` to ``u_chan3``
     - ``core_clk``
     - 7,380 each
   * - 3, 5, 7, 9
     - ``u_chan0`` to ``u_chan3``
     - ``rx_clk0`` to ``rx_clk3``
     - 166 each

Chain N enters at ``scan_in[N]`` and leaves at ``scan_out[N]``. The 39,758
scan flops are every flop of the block but the synchronizers. The chains are
stitched in the layout, so in RTL simulation ``scan_out`` stays low.

To shift the chains:

#. Stop every clock low, then set ``scan_mode`` and ``scan_en`` high. The
   clock muxes at the pins are plain AND-OR gates, so change ``scan_mode``
   only while the clocks are stopped.
#. Hold ``rx_clk0`` to ``rx_clk3`` and every lane input low and
   ``core_rst_n`` high, as the shift constraints assume, and hold ``cfg_clk``
   low. The other resets may be at either level, because ``scan_mode`` holds
   every synchronized reset released.
#. Drive the shift clock on ``scan_clk`` and ``core_clk`` together, with a
   period of 10 ns or more.
#. Apply each chain's bits at ``scan_in``. A bit leaves ``scan_out`` after
   exactly as many shifts as its chain has flops, with its polarity kept, so a
   full load of chain 0 takes 9,495 shifts.
#. Stop the clocks low before you take ``scan_en`` and ``scan_mode`` low
   again.

Every scan flop is stitched from its inverted output, so the value that a flop
holds alternates in polarity along a chain, and a chain of odd length ends in
an inverter. In the run of ``make checks`` every chain shifted 200 bits with
``scan_mode`` and ``scan_en`` high on the routed netlists, without timing, and
each bit arrived after exactly the chain's length. That run held every reset
low, ``core_rst_n`` included, which the chains tolerate for the same reason.
Only shifting is constrained. A capture with ``scan_mode`` high and
``scan_en`` low lies in neither mode and has not been timed.

1.0 GHz grade
-------------

The block also comes as a 1.0 GHz grade (release 2.0), with the same function,
outline, pins, supply pins and scan chains' order, so that your floorplan takes
either layout. Everything in this guide holds for it but what this section
gives. ``make grade-integration-doc`` regenerates the grade's pin, lane and
supply tables from its final DEF and fails unless they equal the tables above,
apart from their source lines. They did in the release run.

Release 2.1 is a metal-only revision of this grade. Its cells, places, pins,
outline, supply grid and clock trees are those of release 2.0, and so are the
tables of this section. Two functions change: a loss of sync after a frame's
last symbol sends no abort quad, and VERSION bits 7:4 read the layout revision
(1), so software can tell 2.1 from 2.0.

Release 2.2 has the function of release 2.1 at lower power. It is laid out
anew, with the outline, pins, pin order and supply pins of release 2.0, so your
floorplan takes it in place of either. Register banks that hold their value
are clock gated at both levels, and VERSION bits 7:4 read 2. The timing views
and arrival tables of a 2.2 layout come from its own run, and its power is
given in the README.

.. list-table:: What differs at 1.0 GHz
   :header-rows: 1

   * - Item
     - 850 MHz grade
     - 1.0 GHz grade
   * - ``core_clk`` period
     - 1.176 ns
     - 1.000 ns
   * - functional constraints
     - ``constraints/tdec_top.func.sdc``
     - ``constraints/tdec_top_1g.func.sdc``
   * - hand-off views
     - ``make eco-views``, into build/eco/views
     - ``make grade-views``, into build/grade/views
   * - power at the workload (estimate)
     - 252.5 mW
     - 298.1 mW
   * - scan chain 0 (the top's ``core_clk`` chain)
     - 9,495 flops
     - 9,815 flops
   * - spare cells
     - none
     - 24 clusters in each partition and 28 in the top, listed in the
       specification

The port budgets, the lane window, the supply bumps and the shift procedure
are unchanged. The inverse transform takes one more cycle, behind its valid
and ready, which no port shows.

.. list-table:: Insertion and skew of the 1.0 GHz grade in the functional mode, in ps (``make grade-integration-clocks``)
   :header-rows: 1

   * - Clock
     - Insertion SS
     - Skew SS
     - Insertion FF
     - Skew FF
     - 850 MHz grade at SS
     - Limits at SS
   * - ``core_clk``
     - 534.8
     - 94.2
     - 356.5
     - 84.0
     - 526.6, 91.6
     - 595, 100
   * - ``rx_clk0``
     - 196.6
     - 31.7
     - 126.6
     - 20.4
     - 192.9, 29.3
     - 595, 80
   * - ``rx_clk1``
     - 302.6
     - 43.2
     - 190.6
     - 27.5
     - 294.1, 40.4
     - 595, 80
   * - ``rx_clk2``
     - 186.1
     - 30.6
     - 120.3
     - 19.7
     - 180.4, 27.9
     - 595, 80
   * - ``rx_clk3``
     - 183.2
     - 30.2
     - 118.6
     - 19.5
     - 179.2, 27.8
     - 595, 80

Plan your chip clock for the grade's 534.8 ps of ``core_clk`` insertion at SS,
8.2 ps more than the 850 MHz grade's, or for the 595 ps limit, which covers
both. The trunk reaches the partitions' ``core_clk`` pins 259.8 to 260.1 ps
after the block's pin at SS without the derate, as in the 850 MHz grade.

.. include:: integration_arrivals_1g.rst

Open items
----------

* Power and drop rest on the SRAMs' stated power, and every path that touches
  an SRAM is timed on its typical view under a 10% derate, so both are
  estimates.
* Up to release 2.0, a stream that loses sync in the cycle in which its last
  symbol issues or retires, or in the next, is counted in FRAME_COUNT with all
  its quads, and an abort quad of the stream then follows them (the interface,
  *Requests that meet*). How the top treats an abort quad after a complete
  frame was not checked. Release 2.1 sends no such abort quad.
* A scan capture is not constrained (see `Scan`_).
