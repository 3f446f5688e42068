Release 2.1 ECO
===============

Release 2.1 makes two changes of function on the routed layouts of release 2.0
with metal and via only. Every cell of 2.0 keeps its master, place and
orientation, and the changes are made from the spare clusters that 2.0 carries
(specification, *Spare cells*). ``metal/rtl.patch`` states them in RTL:

- Partition: a stream's ``lost`` flag is gated by ``!closing``, so that a loss
  of sync or a disable after the frame's last symbol has been issued sends no
  abort quad (interface, *Requests that meet*).
- Top: VERSION bits 7:4 read the layout revision, 1 in 2.1.

The stage runs on the partition's routed 2.0 layout after its clock gate ECO,
then on the top's routed 2.0 layout read against the changed partition's
abstract. ``make metal-top`` runs both. The figures below come from the
``make signoff`` run of commit 08a8e61 (``release_2_1.rst``); a run of the
same stage in the work tree before it gave the same plans, layouts and spare
paths.

Finding the gates
-----------------

``flow/metal/eco_plan.py`` simulates the routed 2.0 netlist and the
resynthesized 2.1 netlist on the same 327,680 random patterns at their
registers, macros, partitions and ports. For each change it looks for the
routed net that carries the old function, writes the new one as a few spare
gates on it, applies them to a copy of the netlist, and fails unless the copy
then equals the reference at every register input, macro input and output.

The partition's ``lost`` flag of each engine and stream is one net of the 2.0
netlist, an ``OA21`` of the enable, the sync flag and ``frame_open``. Six of the
eight carry it high and take an ``AND2x2`` with the ``QN`` of ``closing``,
which is ``!closing``. Synthesis built the other two (engine 0, streams 1 and 2)
as the complement, an ``AO21``, so they take an ``INVx2`` on ``closing``'s
``QN`` and an ``OR2x2``. Each flag has two loads, the ``lost_q`` flop's input
gate and the stream's abort logic, and both move onto the new gate.

At the top, the 2.0 read data path of bit 16 holds one net that is low exactly
when VERSION is read in the register block's decode cycle outside reset
(``_23199_``, an ``OR4x2`` of the address decode, the state and the reset). An
``INVx2`` on it and an ``OR2x2`` with the old next value of
``u_regs.core_rdata[4]`` set bit 4. No net of 2.0 carries that select high, and
no pair of nets gives it, which the plan also searched.

Used spares
-----------

Each change goes to the cluster nearest to the pins that it joins that still
has the cells free. Distance is from the spare to the farthest pin that it
connects. Slack is that of the worst path through the spare's output, on
extracted wires, one corner a session (``make metal-spare-paths``).

.. list-table::
   :header-rows: 1

   * - Level
     - Spare
     - Cluster
     - Function
     - Farthest pin
     - Setup SS / FF
     - Hold SS / FF
   * - ``tdec_chan``
     - ``spare_11_7`` AND2x2
     - 11
     - engine 0, stream 0
     - 8.0 um
     - 547.3 / 752.2 ps
     - 101.8 / 45.2 ps
   * - ``tdec_chan``
     - ``spare_11_0`` INVx2, ``spare_11_8`` OR2x2
     - 11
     - engine 0, stream 1
     - 11.0 um
     - 527.1 / 739.1 ps
     - 99.0 / 46.1 ps
   * - ``tdec_chan``
     - ``spare_10_0`` INVx2, ``spare_10_8`` OR2x2
     - 10
     - engine 0, stream 2
     - 16.8 um
     - 540.8 / 747.0 ps
     - 93.4 / 42.9 ps
   * - ``tdec_chan``
     - ``spare_10_7`` AND2x2
     - 10
     - engine 0, stream 3
     - 16.1 um
     - 554.9 / 751.0 ps
     - 104.7 / 46.8 ps
   * - ``tdec_chan``
     - ``spare_7_7`` AND2x2
     - 7
     - engine 1, stream 0
     - 6.9 um
     - 522.2 / 742.8 ps
     - 99.7 / 44.9 ps
   * - ``tdec_chan``
     - ``spare_6_7`` AND2x2
     - 6
     - engine 1, stream 1
     - 19.4 um
     - 554.4 / 757.5 ps
     - 102.0 / 45.4 ps
   * - ``tdec_chan``
     - ``spare_8_7`` AND2x2
     - 8
     - engine 1, stream 2
     - 30.9 um
     - 511.6 / 735.8 ps
     - 92.7 / 39.5 ps
   * - ``tdec_chan``
     - ``spare_12_7`` AND2x2
     - 12
     - engine 1, stream 3
     - 31.8 um
     - 538.3 / 749.6 ps
     - 86.6 / 36.0 ps
   * - ``tdec_top``
     - ``spare_14_0`` INVx2, ``spare_14_8`` OR2x2
     - 14
     - VERSION bit 4
     - 26.3 um
     - 341.5 / 637.2 ps
     - 118.4 / 57.5 ps

For a pair, the slacks are those of its second gate, whose paths include the
first. The worst setup path through each ``lost`` gate ends at the engine's
read pointer, far from the partition's worst path (+49.3 ps, the SRAM read
data into the bit reader), which the change does not touch. The hold paths end
at ``lost_q`` and at ``core_rdata[4]``. No spare flop is used, so the scan
chains are those of 2.0.

Routing
-------

``flow/metal/eco.tcl`` cuts each used spare's inputs from its cluster's tie,
connects the plan's nets, and moves the changed loads. The changed nets are
those whose pins change: the new outputs, the nets that the spares read, the
nets whose loads moved, and the tie nets of the clusters used. Their wires are
dropped. The router's ECO mode also moves neighbours and clock trunks, and
neither FIXED wires nor ``dont_touch`` hold them, so the stage turns the wiring
of every other net into special wiring in the session, which the router leaves
alone, and routes only the changed nets on the level's own layers (M2 to M6 in
the partition, M2 to M7 at the top). ``flow/metal/splice.py`` then puts their
wiring into the DEF written before that step, and fails unless every other
net's entry equals that of the 2.0 layout. The database is read back from that
DEF and checked by the router's DRC.

.. list-table::
   :header-rows: 1

   * - Item
     - ``tdec_chan``
     - ``tdec_top``
   * - Spares used
     - 10 in 6 clusters
     - 2 in 1 cluster
   * - Nets rerouted: new, read or left by loads, tie
     - 32: 10, 16, 6
     - 5: 2, 2, 1
   * - Wire of the rerouted nets
     - 539.8 um
     - 127.1 um
   * - Router markers, routing and spliced layout
     - 0 and 0
     - 0 and 0
   * - Held nets equal to 2.0
     - 40,968, the 731 clock nets among them
     - 45,061, the 558 clock nets among them
   * - Cells added, removed, moved or resized
     - 0
     - 0

Sign-off's frozen check confirms it against the 2.0 layouts: base layers,
clock tree, ports, pins, pin order, outline and the layers that the level does
not route (M7 to M9 of the partition, M8 and M9 of the top) have 0 changes, and
``nets_rerouted`` is 32 and 5. The clock tree item compares cells, places and
sinks, so ``make metal-clock`` measured the clocks across the hierarchy again
before sign-off: ``core_clk`` insertion 534.8 ps and skew 94.2 ps, as in 2.0.

Checks of the result
--------------------

- The netlist of each final layout simulates equal to the reference at every
  register input, macro input and output (``eco_plan.py check``: 8,970 sinks
  of the partition and 10,721 of the top, 0 differ).
- Sign-off's equiv check proves each final netlist against the resynthesized
  2.1 RTL.
- The partition's SS slack from the layout's own timer is +41.5 ps setup and
  +43.1 ps hold, as in 2.0.
- Both own checks were seen to fail on a bad input. ``splice.py`` given a
  start DEF in which one point of ``clknet_leaf_78_core_clk`` had moved by
  36 nm failed with "1 held nets differ from the start". ``eco_plan.py check``
  given the partition's 2.0 netlist failed with 120 of 8,970 sinks differing
  (the loss logic's loads, such as ``g_engine[0].u_engine.rd_ptr[0]``).

Shift-mode hold on ``u_axi.w_sent``
-----------------------------------

Release 2.0 showed its thinnest hold in shift mode at FF, +0.3 ps flat and
+1.6 ps in the top's sign-off, from ``axi_wready`` through ``input47``,
``rebuffer2826`` and ``_66162_`` into ``D`` of ``u_axi.w_sent$_SDFF_PP0_``, an
``SDFHx1_ASAP7_75t_R``, with ``scan_en`` held at 1. The arc that carries it is
the cell's unconditional ``hold_rising`` arc from ``CLK`` to ``D``. The library
gives ``D`` three hold arcs: two with the conditions ``!SE * SI`` and
``!SE * !SI``, which the case analysis ``SE = 1`` disables, and one with no
condition, whose table is the larger of the two and which stays on. With
``SE = 1`` the flop's next state is ``!SI`` in the library's function, so ``D``
cannot reach the flop, and a change of ``D`` inside the hold window corrupts
nothing. The check therefore stands for no real path in shift mode. The same
path's real hold, with ``SE = 0``, is timed in the functional mode (+3.7 ps flat
at FF in 2.0).

2.1 changes no cell or wire on this path, and its margin in 2.1 is that of 2.0:
+0.3 ps flat and +1.6 ps in the top's sign-off (+1.647 ps against +1.569 ps).
The constraints are not changed. An exception would be
``set_false_path -hold -to`` the ``D`` pins of the scan flops in shift mode
only, proved by the function above and by the shift exception proof, which
finds every chain flop's ``D`` unused while ``scan_en`` is 1. It would stay in
2.1's own settings, because the shift mode is defined once in the settings
that 1.x and 2.0 include.

What was not done
-----------------

- The plan finds nets by random simulation. Equivalence proves the result, and
  a planned net that only matched on the patterns would fail it.
- The top's select net comes from the read path of another bit. A later change
  of that path would need a new plan.
- The INVx2 and OR2x2 pairs use two gates where the spare clusters hold no
  single cell of the function.
