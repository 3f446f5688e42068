Top power grid
==============

The top's whole run on the first grid ended open on its static drop: 7.13% on
VDD and 6.55% on VSS against the top's 2.0% share, worst inside ``u_chan1``.
The grid was redesigned from the current path, with the derivation in the
*TDEC specification*, section *Power grid*, and each grid was judged with
``signoff run signoff/tdec_top.toml --only power,ir`` on a routed top before
any whole run.

Cause
-----

The segment currents that sign-off writes (``ir/VDD.current.csv``) show where
the drop came from. Sign-off draws each partition's current from the middle of
each of its 30 M6 supply pins, at the partition's vertical centre line. In
``u_chan1`` the current then ran along the 0.288 um pins (1.32 ohm/um) to the
nearest M7 straps, 9.0 um and 12.6 um away, which took 62 of its 87 mA:

.. code-block:: text

   M6,81.1620,199.4430,M6,90.2000,199.4430,2.377e-03
   M6,81.1620,285.8430,M6,90.2000,285.8430,2.342e-03
   M6 to M7 at x 68.6 and 90.2: 23.7 mA and 38.2 mA of 87.3 mA

About 18 mV of the 44.9 mV lay in those pin segments. The rest lay in M8 and
M9 straps of 1.6 um every 21.6 um, 5.4 ohm/sq for each rail, fed by one strap
under each bump.

Fix
---

- M7 pairs of 0.544 um every 5.4 um over each partition, with one pair on its
  centre line, so that the pin current goes straight up.
- M8 straps of 0.85 um every 2.7 um and M9 straps of 1.7 um every 5.4 um for
  each rail, about 63% of both layers and 1.27 ohm/sq a rail. M8 lies within
  0.2 um of every VDD pin and 0.8 um of every VSS pin of both rows.
- M6 and M7 every 5.4 um over each bank.
- Bumps on a staggered lattice anchored on each row's partitions, 84 VDD and 73
  VSS pads of 16 um, each feeding every strap of its rail under it
  (``flow/top/bumps.py`` writes the sources into the sign-off configuration).
- The M6 offset moved by 0.5 um, so that no supply shape crosses the notch's
  floor (the first new grid left an M6 pair, 84 M5 straps and 11 M7 straps
  reaching 0.024 um into the notch).

M7 stays at 21.6 um over the top's logic and in the channels. The global route
before and after the change (``5_1_grt.log``):

.. list-table::
   :header-rows: 1

   * - Layer
     - Old grid, resource
     - Old grid, usage
     - New grid, resource
     - New grid, usage
   * - M6
     - 934,870
     - 14.54%
     - 933,552
     - 14.44%
   * - M7
     - 2,759,764
     - 1.99%
     - 2,384,812
     - 2.28%
   * - all layers
     - 9,387,024
     - 7.02%
     - 9,010,772
     - 7.32%

Neither route overflowed. The tightest area of the new one is 95% full.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Old grid (top-final-signoff)
     - New grid (ir-grid1)
     - Notch cleared (top-grid2)
   * - drop, VDD
     - 7.13%, 44.9 mV at ``u_chan1``
     - 0.99%, 6.24 mV at ``u_chan0``
     - 0.99%, 6.24 mV at ``u_chan0``
   * - drop, VSS
     - 6.55%, 41.3 mV at ``u_chan1``
     - 0.99%, 6.24 mV at ``u_chan2``
     - 0.99%, 6.24 mV at ``u_chan2``
   * - both levels at the worst partition (``check-ir-sum``)
     - 7.58%
     - 1.44%
     - 1.44%
   * - power at the workload
     - 252.5 mW
     - 252.5 mW
     - 252.5 mW

.. code-block:: text

   PASS  power        8 of 8 items passed, 241 s
   FAIL  ir           2 of 3 items passed, 566 s
         fail pending/*: nothing fails under the pending row tdec_top:ir: remove the row
   pass drop/VDD 0.99048 % (at most 2), 6.24 mV at u_chan0 (255.45, 256.143)
   pass drop/VSS 0.99111 % (at most 2), 6.24 mV at u_chan2 (325.578, 79.893)

The drop is an estimate, because it rests on the SRAMs' stated power and their
typical-only views. The same workload, activity and stated macro power were
used before and after.

Margins after the grid change
-----------------------------

The grid moved cells and clock wires, so hold and the hierarchy's core_clk skew
were read after every top layout (``signoff ... --only slack,...`` and ``make
checks-top``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Old grid
     - top-grid2
     - top-grid4
     - top-grid5 (final)
   * - hold, worst over modes and corners (sign-off)
     - +3.0 ps
     - +0.7 ps (shift FF)
     - +3.0 ps (shift FF)
     - +4.3 ps (shift FF)
   * - setup, worst over modes and corners (sign-off)
     - +129.2 ps
     - +76.4 ps
     - +112.3 ps
     - +147.0 ps
   * - flat setup, func SS (``make checks``)
     - +48.1 ps
     - -6.5 ps
     - -10.3 ps
     - +86.6 ps
   * - flat hold, shift FF (``make checks``)
     - +5.2 ps
     - +1.4 ps
     - +3.0 ps
     - +4.7 ps
   * - core_clk skew across the hierarchy
     - 90.9 ps
     - 93.3 ps
     - 93.6 ps
     - 92.4 ps

Two causes were repaired:

- After the first new grid the flat top missed its 1,000 ps bound on
  ``scan_en`` by 6.5 ps, at the scan enables inside ``u_chan1``. The top fed
  the partitions' ``scan_en`` pins from the far end of its own flop tree
  (395 ps to ``u_chan1``), and inside a partition the pin reaches every scan
  flop in about 570 ps. The partition's timing view cannot carry that share,
  since the bound ignores clock latency and the view turns it into a setup arc
  against the partition's clock (458.8 ps at SS), so the top's own sign-off saw
  no miss. A bound of 350 ps to the pins in the top's constraints made that arc
  count twice (placement read -456 ps) and was taken out again. The top now
  gives the four pins a branch of their own, eight BUFx12f repeaters every 60 um
  along the channel between the rows, which the repair steps leave alone. The
  flat bound then holds with +86.6 ps.
- The top's registers came out of routing 5 ps later than the clock ECO had
  aimed them, so the latest register set the skew. The ECO now retunes the
  register branch a second time on the new routes, beside the partition
  branches. On the final layout both extremes of the skew lie inside the
  partitions (latest ``u_chan3/u_paybuf.g_buf[3].u_sram.u_mem/clk`` at
  525.8 ps, earliest in ``u_chan1`` at 433.4 ps), and the four partition pins
  are reached within 0.5 ps of each other, so the skew is now set by the
  partitions' own trees under the 5% derates. It stays 1.5 ps above the old
  layout's figure, 7.6 ps inside the limit.
