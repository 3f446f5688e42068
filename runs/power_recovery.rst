Power recovery of release 2.2
=============================

Release 2.2 takes the function of release 2.1 to lower power by clock gating the register banks
that hold their value. The causes were measured first, on the 2.1 release run
(`power_2_1.rst <power_2_1.rst>`_): at the top every one of 9,960 flops was clocked every cycle
while its register file and the slices' per-stream state changed in under 0.2% of flop cycles,
and in the partition the register block, dequantizer, demux and lane FIFO (1,926 flops) were
clocked every cycle beside the gated engines. Flops took 9.4 and 3.3 mW, and the clock trees 4.8
and 2.8 mW.

Each change below was judged on routed layouts with the sign-off command's power check (``--only
power``), on the workloads that sign-off uses (the partition's ``basic`` run, the top's
``workload`` run), because both levels lay out in minutes here. The flow's own power report at
placement or after the tree was not used. Logic power is the level's power without its SRAMs and
partitions, the figure of the locked goal.

.. list-table:: Logic power by change, mW
   :header-rows: 1

   * - Layout
     - Partition
     - Top
     - Run
   * - Release 2.1
     - 6.86
     - 14.41
     - clean release run of 08a8e61
   * - 2.2 flow, 2.1 function (VERSION only)
     - 6.78
     - 14.29
     - power-base-chan, power-base-top
   * - Partition gates: 49 gates, 1,528 flops
     - 5.07
     - \-
     - power-dev-chan
   * - Top gates: 18 gates on 6,489 flops, 62 after cloning, on a branch of their own
     - 5.07
     - 6.49
     - power-dev-top
   * - Release run of a78c709, with the scan_out[1] pads
     - 5.07
     - 6.51
     - release-2.2-chan, release-2.2-top
   * - Goal
     - at most 6.2
     - at most 11.0
     - locked limits

The fresh layout of the 2.1 function is within 0.1 mW of 2.1 at both levels, so the rest of each
step is the change's own.

.. list-table:: Groups before and after the gates, mW (sign-off's split)
   :header-rows: 1

   * - Group
     - Partition, 2.1 function
     - Partition, gated
     - Top, 2.1 function
     - Top, gated
   * - Flops
     - 3.36
     - 1.87
     - 9.36
     - 3.37
   * - Clock tree and gates
     - 2.69
     - 2.50
     - 4.63
     - 2.81
   * - Leakage, in the rows
     - 1.39
     - 1.49
     - 0.81
     - 0.92

Flops behind a gate rose from 4,600 to 6,128 of 7,576 in the partition and from 0 to 6,489 of
9,904 at the top.

Top clock gates
---------------

The top's trunk builds trees only on the nets that it lists, so every gated net had to be listed,
and the gated banks had to meet the free registers, which the trunk balances to the partitions.
Four ways were tried after the tree, on the placement's estimates without derates.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Gated banks against the free registers
     - Top registers
     - What limited it
   * - Gates hung up the register tree, one net each
     - -15.4 to +58.5 ps
     - 449.1 to 526.9 ps
     - the large banks' own trees took 120 to 170 ps
   * - Each gate's nets timed, three rounds
     - -1.1 to +24.0 ps
     - 464.5 to 513.6 ps
     - the gates' pins and wires slowed the upper nets, and the free registers moved 39 ps
   * - Gates cloned over at most 128 registers (62), hung up the tree
     - -12.8 to +44.4 ps
     - 445.8 to 552.2 ps
     - 62 gates on the upper nets moved the free registers 85 ps
   * - Clones fed from a branch off the tap's input, padded to the free registers
     - -4.4 to +9.0 ps
     - 470.1 to 487.6 ps
     - kept

The kept structure lost its balance once routed: the routed clock ECO pads in front of the buffer
named as the tap, which fed only the free registers, and it padded them 140 ps to bring the
registers' midrange to its aim. Sign-off then failed hold at 1,138 endpoints (-78 ps at SS, on
``axi_wready`` into ``u_axi.w_sent``) and setup by 33 ps (power-top-route1). A fork buffer ahead
of both branches now carries the tap's name, so the ECO moves both together; the routed top
registers span 464.6 to 497.8 ps (475.3 to 500.3 ps in 2.1), and sign-off passes timing at +80.4
ps setup and +7.3 ps hold (power-top-route2). With the pads of the next section the release run
reads +65.6 ps, from the inverse transform's output tag into a gated assembler bank.

The branch leaves the trunk earlier than the free registers' tree does, so paths between gated and
free registers share less clock path and carry more derate pessimism. The repair after the tree
added about 1,700 hold buffers at the top (1 in 2.0), mostly on scan inputs of chain hops between
gated and free flops. Their power is in the figures above.

Flat timing in shift
--------------------

The first flat check of the 2.2 hierarchy failed shift hold at FF by 8.8 ps.

- ``scan_out[1]``, the end of the top's cfg_clk chain. In shift these registers see ``scan_clk``
  about 65 ps ahead of the mean register arrival that the port's budget counts from. The top now
  pads the port with two buffers after the tree (+3.8 ps worst flat shift hold at FF after it).
- The lane FIFO's words into its read register, inside each partition (-4.7 ps). The partition's
  own shift constraints bound that path and take its hold check off, because shift does not
  select the register's D pin (``make check-shift-exceptions-chan`` shows it on the routed
  netlist). The flat check's partition constraints did not repeat that exception, as their file
  says they must, and now do. In 2.1 the same paths had more than 7.6 ps, so the gap did not show.

Not done
--------

- The clock trees were not resized to the load left after gating, and no cell went to a higher
  threshold: both goals were met without them. Leakage rose by 0.1 mW at each level (more cells,
  SLVT 5.0% and 5.1%).
- The SRAM clocks are not gated, so the SRAM model energy (17.5 and 11.3 mW) is unchanged.
- core_clk skew across the hierarchy is 98.8 ps against its limit of 100 ps (94.2 ps in 2.1);
  its extremes are two free registers of the top.
