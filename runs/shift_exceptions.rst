Shift-mode exceptions
=====================

While the chains shift, ``scan_mode`` and ``scan_en`` are high and every register runs on
``scan_clk``. The false paths of the shift constraints therefore lie inside one clock, and each
needs a proof that the check it removes cannot corrupt a shift. This record covers every false
path of ``tdec_chan.shift.sdc`` and ``tdec_top.shift.sdc``, and the partition's lane FIFO
exceptions that ``checks/flat_partitions.sdc`` repeats in the flat top. The partition passed at
once. The top first failed on three scan links that its register port exception took out of hold
timing, and passes since the exception names only the D pins.

Method
------

``make check-shift-exceptions-chan`` and ``make check-shift-exceptions-top`` run on the netlists
written from the routed DEFs (``build/checks/views``). The timer first reads the shift SDC and
writes it back with every object named, so the check judges the exceptions exactly as timing
reads them. ``checks/shift_exceptions.py`` then works on the flat netlist (the top with the
partition's netlist under each of its four instances) and the kit's Liberty functions:

#. It holds ``scan_en`` and ``scan_mode`` at 1 and propagates the constants through the cells'
   functions. Nothing else is assumed constant.
#. For every cell it derives which inputs each output and each state depends on under those
   constants, by enumerating the function. A scan flop with SE at 1 then depends on SI and CLK
   only, a clock gate with SE at 1 on CLK only, and the scan clock mux on ``scan_clk`` only.
   SRAMs have no function and are taken to pass every input to every output.
#. It walks back from the SI and CLK pins of every chain flop and from every ``scan_out``
   port, through every cell off the chains, flops and latches included. The result (the shift
   cone) holds every cell whose value can reach a chain's next state or a scan output after any
   number of cycles.
#. For each exception it finds the endpoint pins of the removed paths, forward through the
   combinational cells from the startpoints, or every data pin of the endpoints for a ``-to``
   alone. A pin passes when it is not used while shifting (a chain flop's D, with SE driven from
   ``scan_en`` alone) or when its flop is off the chains and outside the shift cone. A chain
   flop's SI that the startpoints reach fails, and so does an off-chain flop inside the cone.

The walk covers the whole netlist. Every instance must have a Liberty model, every pin a
direction, every net at most one driver, and every object of the SDC must be found, or the check
fails. A ``-through`` option, ``set_min_delay``, ``set_clock_groups`` and
``set_disable_timing`` also fail it, since the check does not judge them. The ``set_max_delay``
bounds are left to the timing checks.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 10 38 12 40

   * - Level
     - Exception
     - Endpoint pins
     - Result
   * - tdec_chan
     - ``set_false_path -hold`` from ``u_lane_fifo.mem`` (144 flops) to ``u_lane_fifo.rd_data`` (9)
     - 9
     - pass, every pin is a D of a chain flop with SE from ``scan_en``
   * - tdec_chan
     - ``set_false_path -hold -to`` the four lane FIFO synchronizers' first stages (12 flops)
     - 12
     - pass, all off the chains and outside the shift cone
   * - tdec_chan
     - ``set_false_path -hold`` from ``core_rst_n`` and ``rx_rst_n``
     - 6
     - pass, the RESETN pins of the reset synchronizers, outside the cone
   * - tdec_top
     - ``set_false_path -hold`` from ``port_side`` (79 flops) to ``far_side`` (79)
     - 82
     - first **FAIL**, 77 D pins and 2 synchronizer stages pass, 3 SI pins fail; after the
       fix 79 pins, 77 D pins not selected while shifting and 2 stages outside the cone, pass
   * - tdec_top
     - ``set_false_path -hold -to`` the lane FIFO synchronizers of all four partitions (48 flops)
     - 48
     - pass
   * - tdec_top
     - ``set_false_path -hold`` from ``cfg_rst_n`` and ``rx_rst0_n`` to ``rx_rst3_n``
     - 15
     - pass

The reset exceptions start at asynchronous ports, not at a register of ``scan_clk``. They are
judged all the same, since the check reads every false path. Figures of the walk:

.. code-block:: text

   shift_exceptions tdec_chan: 39228 cells of 206 library cells, 40912 driven nets
   shift_exceptions tdec_chan: 7546 flops on chains, 7546 scan flops in the netlist
   shift_exceptions tdec_chan: 574 nets constant with scan_en and scan_mode high, 7546 of 7546 chain flops enabled from scan_en, 0 with D in use
   shift_exceptions tdec_chan: shift cone of 7258 cells, 212 of them state elements off the chains
   shift_exceptions tdec_top: 198462 cells of 267 library cells, 205967 driven nets
   shift_exceptions tdec_top: 39758 flops on chains, 39758 scan flops in the netlist
   shift_exceptions tdec_top: 2782 nets constant with scan_en and scan_mode high, 39758 of 39758 chain flops enabled from scan_en, 0 with D in use
   shift_exceptions tdec_top: shift cone of 30351 cells, 848 of them state elements off the chains

The partition's cone holds buffers, inverters, the lane clock mux and its 212 clock gates, and
no flop off the chains. The 848 state elements of the top's cone are the partitions' clock gates.

Scan links in the register port exception
-----------------------------------------

The top's stitching orders flops by place, and three links join a ``port_side`` flop to a
``far_side`` one. The exception names whole cells, so it also removes the hold check of these
shift paths:

.. code-block:: text

   FAIL: tdec_top u_reg_port.reg_rdata[12]$_DFFE_PP_/SI: chain 1 position 74 and SI is used while shifting, fed from u_reg_port.host_wdata[30]$_DFFE_PP_/QN
   FAIL: tdec_top u_reg_port.reg_rdata[29]$_DFFE_PP_/SI: chain 1 position 38 and SI is used while shifting, fed from u_reg_port.host_wdata[22]$_DFFE_PP_/QN
   FAIL: tdec_top u_regs.addr[5]$_DFFE_PP_/SI: chain 0 position 4925 and SI is used while shifting, fed from u_regs.core_rdata[6]$_SDFFE_PP0P_/QN

The timer agrees. With the committed SDC, ``report_checks -path_delay min -to`` each of these
SI pins reports no path and puts the pin in the unconstrained group. When the exception is
narrowed to the D pins of ``far_side`` (in a copy under ``build/shift_proof/fix``), the check
passes on the same netlists, and the flat top with extracted parasitics and propagated clocks
times the three links:

.. list-table::
   :header-rows: 1

   * - Shift path
     - Hold slack SS
     - Hold slack FF
   * - ``u_regs.core_rdata[6]`` to ``u_regs.addr[5]/SI``
     - 108.1 ps
     - 41.9 ps
   * - ``u_reg_port.host_wdata[30]`` to ``u_reg_port.reg_rdata[12]/SI``
     - 84.7 ps
     - 32.4 ps
   * - ``u_reg_port.host_wdata[22]`` to ``u_reg_port.reg_rdata[29]/SI``
     - 83.5 ps
     - 32.1 ps

The links met hold on that layout, but nothing checked them while the exception covered them,
and a new stitch can add others. The shift constraints now name only the D pins:

.. code-block:: tcl

   set far_side_data [get_pins -of_objects $far_side -filter "direction == input && name == D"]
   set_max_delay 1000 -ignore_clock_latency -from $port_side -to $far_side_data
   set_false_path -hold -from $port_side -to $far_side_data

With that change ``make checks`` reads on the next top layout:

.. code-block:: text

   shift_exceptions tdec_top exception 1: 79 endpoint pins, 77 not selected while shifting, 2 outside the shift cone, 0 failed  pass
   shift_exceptions tdec_top exception 3: 48 endpoint pins, 48 outside the shift cone, 0 failed  pass
   shift_exceptions tdec_top: 3 exceptions, no endpoint is used while shifting  pass

Timer cross-check
-----------------

From the excepted synchronizer stages, the timer with the same case analysis was asked for every
path, and again from every flop off the chains that those paths reached, until none was left.
Every path ended at a D pin. In the partition, 12 stages led to 12 second stages and 892 D pins
of chain flops. In the top, 50 stages (its two and the partitions' 48) led to 50 second stages
and 3,649 D pins of chain flops. No path ended at an SI, SE or CLK pin, a clock gate or
``scan_out``. This only follows single-cycle timing arcs, so it supports the proof and does not
replace it.

Bad inputs
----------

Each check was run on copies of the netlists made by ``build/shift_proof/bad/make_bad.py``, a
script kept in the build folder with the narrowed constraint. For the top the copies were
checked with the narrowed constraint, where the real netlist passes, and two of them with the
committed one as well.

.. list-table::
   :header-rows: 1
   :widths: 32 14 54

   * - Bad netlist
     - Constraint
     - Result
   * - partition, ``u_wr_gray_sync.stage[0][0]`` swapped for a scan flop and linked into chain 0
     - committed
     - FAIL, its SI is used while shifting and fed from ``u_regs.addr_q[5]``
   * - partition, SE of ``u_lane_fifo.rd_data[0]`` tied low
     - committed
     - FAIL, its D is used and fed from the FIFO words, and 6 synchronizer stages now reach it
   * - partition, ``u_rd_gray_sync.stage[0][1]`` ANDed into the SI of ``u_lane_rx.cap_data[3]``
     - committed
     - FAIL, the stage reaches that SI through the added gate
   * - top, ``u_ack_sync.stage[0]`` ANDed into the SI of ``u_reg_port.host_we``
     - narrowed
     - FAIL, the stage reaches that SI
   * - top, SE of ``u_regs.we`` tied low
     - narrowed
     - FAIL, its D is used, and ``u_req_sync.stage[0]`` reaches it
   * - top, ``u_req_sync.stage[0]`` linked into chain 0 behind ``u_regs.core_rdata[6]``
     - narrowed
     - pass, as it should, since the narrowed exception covers D only
   * - same netlist
     - committed
     - FAIL, its SI is fed from ``u_regs.core_rdata[6]``, beside the two ``reg_rdata`` links

A missing SDC, a missing chain report, a cell without a Liberty model, an SDC object that is not
in the netlist, a ``-through`` option and constraints without any false path each made the check
fail as well.

Open points
-----------

- The check is structural with exact cell functions. It shows that no value of an endpoint can
  reach a chain or a scan output while shifting, not how long a wrong value takes to die out.
- The clock gates pass only CLK once their latch has been open with SE high, so ``scan_en``
  must rise while the shift clock is low, before the first shift edge.
- ``flat_partitions.sdc`` does not repeat the FIFO word exception in shift mode, so the flat top
  times that crossing for hold. Only the partition's own exception was judged.
- The three top links fail the check until the constraint is changed.

Reproducing
-----------

.. code-block:: sh

   make check-shift-exceptions-chan
   make check-shift-exceptions-top
   python3 build/shift_proof/bad/make_bad.py
   make check-shift-exceptions-top SHIFT_TOP_SDC=build/shift_proof/fix/tdec_top.shift.sdc \
     SHIFT_TOP_NETLIST=build/shift_proof/bad/top_write_enable_low.v \
     SHIFT_TOP_CHAINS=build/shift_proof/bad/top_write_enable_low_chains.txt \
     SHIFT_PROOF_BUILD=build/shift_proof/bad/top_write_enable_low_narrowed

Reports go to ``build/shift_proof/<level>/shift_exceptions.rpt``, one line per endpoint pin.
