Release 2.4 development build
=============================

Release 2.4 repairs the register port's four-phase handshake across a core
reset and gives the partition a budget for ``scan_en``, whose flat path missed
the project's 25 ps setup floor in release 2.3. The changes and their test are
``mend/rtl.patch``, ``mend/tests.patch`` and the partition's constraints
``constraints/tdec_chan_mend.func.sdc``. This record covers the development
build, in which both levels were laid out and signed off before the release
run.

Handshake across a core reset
-----------------------------

In release 2.3 the port's acknowledge followed the synchronized acknowledge of
the core, which a core reset clears while the request is still up, and the
port kept its request to the core up until ``reg_req`` fell. The core took any
request that was up after its reset as a new one. A master that held
``reg_req`` after the acknowledge of a write met by a core reset saw
``reg_ack`` fall under its request, the write was performed again after the
reset, and the next request took that second acknowledge with its data.

In 2.4 the port withdraws its request once the core has acknowledged it and
holds ``reg_ack`` until ``reg_req`` falls, and the core keeps its acknowledge
through a core reset while the request is up. The new test ``reset_handshake``
(in the run ``+test=core_reset,reset_read,reset_handshake +seed=1``) has a
slow master hold ``reg_req`` 1, 3, 6 and 12 cycles after the acknowledge of a
write to BASE[5], with a 50 ns core reset 14 to 46 ns after the request, and
reads BASE[5] back. A monitor fails the run when ``reg_ack`` falls under a
request, rises twice in one request or rises with no request. On the 2.3 RTL
(``make bench-mend-2.3``) the run fails:

.. code-block:: text

   ERROR: register port dropped its acknowledge while the request was high (31604000)
   ERROR: register port acknowledged one request 2 times
   ERROR: hold 3, core reset 18 ns after the request: write of BASE[5] acknowledged at 35 ns,
          before the end of the reset at 68 ns, then BASE[5] reads b50312a0 and b50312a0, expected 00000000

On 2.4 both benches pass 12 of 12 (``make bench-mend``), with every hold at 0
of 10 steps wrong. Every write of the sweep is acknowledged before the reset
ends on 2.4, so the test does not reach the case of an acknowledge after the
reset, which allows either value.

Why the first attempt failed gate simulation
--------------------------------------------

Release 2.3 first had the same front end, and the sign-off command's gate
simulation failed every run on the top's synthesized netlist, with each read
returning the data of the access before. The cause is in the bench. Its
register driver raised ``reg_req`` and changed ``reg_addr`` by nonblocking
assignments on the rising edge of ``cfg_clk``. In the zero-delay netlist
``cfg_clk`` reaches the port's flops through the clock mux cell as a
continuous assignment, so those flops sampled on that same edge, and not all
alike. A trace of ``test=regmap`` on that netlist shows the read of VERSION
raised at 245.053 ns: ``host_req`` took the new request on that edge, and two
core cycles later the core captured from ``host_addr``, frozen since that edge,
the address of the ID read before it.

.. code-block:: text

   time (ps)  reg_req reg_addr | host_req | core: state addr[2]
   245053        1      004    |    1     |  IDLE   0
   247551        1      004    |    1     |  DECODE 0   (request captured, addr[2] of ID)

The 2.2 front end hid the race: it kept ``ack_sync`` high for two cycles after
an access, so it never passed a request on the edge at which the driver raised
it. The routed netlist passed with the same bench. Its clock reaches the flops
through the clock tree's buffers, and that order of evaluation was not traced.

The same 2.3-attempt netlist with the 2.3 bench, changed only to raise every
request on the falling edge of ``cfg_clk``, passes ``regmap`` (41 error lines
before, none after), ``workload`` and ``core_reset,reset_read`` in the same gate
simulation, built and run by hand with the command's build line. The 2.4 bench
raises requests on the falling edge by default, and the command's gate
simulation passes 12 of 12 on the 2.4 synthesized netlist.

Scan enable budget
------------------

The partition's constraints bounded ``scan_en`` by the whole 1.0 ns that the
top's constraints give the path from the pin, so the partition's own buffers
could take 604 ps and leave the flat path 21.2 ps of setup slack against the
25 ps floor. The 2.4 constraints keep 600 ps for the partition and leave
400 ps to the top. A first partition run read them at placement only, because
the layout settings of 2.2 name their own constraint file for the clock tree
and later stages, and it ended 108.8 ps short on ``scan_en``. With settings
that read the 2.4 constraints at every stage, the net arrives at its worst
scan enable pin at 356.5 ps (slack +188.1 ps against 600 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.3 (release run)
     - 2.4 (development build)
   * - ``scan_en`` inside the partition, worst pin at SS
     - 604 ps
     - 356.5 ps
   * - Flat func setup at SS
     - +21.2 ps
     - +43.1 ps
   * - Worst flat ``scan_en`` path at SS
     - +21.2 ps (``u_chan3`` DROP_COUNT)
     - +159.6 ps (a top assembler register)

Development build sign-off
--------------------------

Both levels were laid out with the 2.2 flows in about 15 minutes. The
sign-off command passed ``tdec_chan_mend`` with 29 checks and
``tdec_top_mend`` with 30, the proofs of the placed partition and of the top's
synthesized netlist against the 2.4 RTL were both EQUIVALENT, and every check
of ``make mend-checks`` and the clock gate check passed. The release run of the
same sources built the same netlists, so its figures are those of this build.

A crossbar slice mutant
-----------------------

The top's mutant draw is that of 2.3, and one mutant that 2.3's benches caught
survived the 2.4 benches: ``u_xbar.g_chan[3].u_slice.in_ready`` stuck at 1,
so that channel 3's word slice at the crossbar takes words while it is full
and loses one. Only the contention run caught it on 2.3, through a bank
conflict while the slice was full, and the 2.4 driver moves the case's traffic
against the slave's hold-offs by half a ``cfg_clk`` cycle per register access.
A first attempt (commit ac820d1) played the contention case twice, the second
time with the hold-offs at another phase of the traffic. Measured by hand, in
the command's simulator with its own mutant build (built again with that test)
and in the project's simulator with a copy of the RTL that holds that slice's
``in_ready`` at 1, the catch still depended on the seed:

.. list-table::
   :header-rows: 1

   * - Contention run, seeds 1 to 8
     - One pass (2.3 test)
     - Two passes (ac820d1)
   * - The command's simulator
     - caught at 2, 3, 6, 7
     - caught at 2 to 8, not at 1
   * - The project's simulator
     - caught at 1, 2, 3, 5, 7
     - caught at 1 to 8

The bench's run uses seed 1, so the mutant survived the release run of
ac820d1 (26 of 30, bar 85 %). A pass with hold-offs four times as often
caught it at seeds 1 to 3 and not at 4 in the project's simulator, so it was
not taken. The message of commit ac820d1 says that the second pass catches the
mutant at seed 1 in the command's simulator. That was measured with the case
played twice by the run list (``+test=contention,contention``), before the
test counted its error bursts per pass, and it does not hold for that test.

The crowd test
~~~~~~~~~~~~~~

A slice loses a word only when the next word arrives while its spare register
is full, which needs a bank conflict of three or four cycles just as the
channel's assembler sends the two words of one MCU and then the first of the
next. A throwaway monitor in a copy of the crossbar (not in the project)
counted, for channel 3, the words that arrived while the spare register was
full, and the runs of the hand-mutated copy counted the beat errors that the
bench reported:

.. list-table::
   :header-rows: 1

   * - Run
     - Words into a full slice, channel 3
     - Mutant's beat errors, seeds 1 to 4
   * - contention of ac820d1, the project's simulator, seeds 1 to 8
     - 1 to 10
     - 6, 6, 6, 3 (caught, by a few beats)
   * - contention of ac820d1, the command's simulator, seeds 1 to 4
     - 1 to 9
     - 0, 27, 2, 5
   * - crowd alone, the project's simulator
     - 29 to 38
     - 26 at each seed
   * - crowd alone, the command's simulator
     - 19 to 36
     - 25, 25, 25, 5
   * - contention then crowd, the command's simulator, seeds 1 to 3
     - 28 to 43
     - 25, 44, 25

Neither the slave's stall rates nor its hold-offs moved the contention case
much: eight settings of them (contention of ac820d1, the project's simulator)
gave 1 to 15 such words at seeds 1 to 4, so the case itself was changed. The new case ``top_crowd`` (generated by ``tests/gen/make_case.py``)
has streams 0 and 4 of every channel, both of which write tile bank 0, with
flat pictures, the fastest to decode; the new test ``crowd`` plays it with the
slave always ready. It runs after ``contention`` in the same run
(``+test=contention,crowd +seed=1``, 4,616 core cycles more), and the
contention test went back to the single pass of 2.3.

In the release run of commit 7104763 the sign-off command's draw caught the
mutant in that run (``test=contention,crowd,seed=1``): 27 of 30 (bar 85 %) and
19 of 20 control mutants. The three survivors of the whole draw and the
control survivor are those of 2.3.
