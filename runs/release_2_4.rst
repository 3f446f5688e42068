Release 2.4
===========

Release 2.4 repairs the register port's four-phase handshake across a core
reset and gives the partition a budget for ``scan_en`` (the specification's
*Release 2.4: register port and scan enable budget*; the development build is
recorded in ``repair_2_4.rst``). It was built by one ``make signoff`` from a
clean checkout of commit 7104763, with the build folder an empty link to a
cache folder outside the checkout and no other run on the machine. The run
laid out the 2.0 levels, whose ports, pins and outline the 2.4 sign-off
compares, laid out both 2.4 levels from their sources to GDS, proved them
against the 2.4 RTL, measured the clocks across the hierarchy, wrote the spare
tables and pictures, ran the sign-off command on ``tdec_chan_mend`` and
``tdec_top_mend``, wrote the hand-off views, ran the project's checks with the
clock gate check, and wrote the power record. It ended with exit status 0
after 4,513 s. The pictures, spare tables and power figures it wrote equal
those of the earlier release run of ac820d1 (below); only the power record's
folder names changed.

Sign-off
--------

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 65 s
   PASS  equiv        6 of 6 items passed, 75 s
   PASS  slack        42 of 42 items passed, 99 s
   PASS  bench        17 of 17 items passed, 460 s
   PASS  routing      6 of 6 items passed, 548 s
   PASS  power        4 of 4 items passed, 612 s
   PASS  drc          3 of 3 items passed, 812 s
   PASS  mutants      2 of 2 items passed, 877 s
   PASS  gatesim      24 of 24 items passed, 877 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... cell_area_um2=6006.2 power_mw=62.895 setup_slack_ns=0.062818 hold_slack_ns=0.010019 logic_power_mw=5.1494
   SIGNOFF PASS tdec_chan_mend: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 96 s
   PASS  slack        42 of 42 items passed, 148 s
   PASS  equiv        6 of 6 items passed, 236 s
   PASS  bench        21 of 21 items passed, 468 s
   PASS  power        8 of 8 items passed, 975 s
   PASS  routing      6 of 6 items passed, 1271 s
   PASS  gatesim      24 of 24 items passed, 1303 s
   PASS  mutants      2 of 2 items passed, 2431 s
   PASS  drc          3 of 3 items passed, 2831 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... cell_area_um2=7086.1 power_mw=283.43 setup_slack_ns=0.059355 hold_slack_ns=0.010267 logic_power_mw=6.5706
   SIGNOFF PASS tdec_top_mend: 30 passed; not applicable: antenna, rebuilt, faults, record

The goals are the locked ones of release 2.2: logic power at most 6.2 mW in
the partition (5.15 mW) and 11.0 mW at the top (6.57 mW), setup at least
+25 ps at every corner and mode (+62.8 and +59.4 ps), the die area and the
bench figures. The frozen items are ports, pins, pin order and outline,
against the 2.0 final layout of each level, with 0 changes.

The top's mutant draw caught 27 of 30 (bar 85 %) and 19 of 20 control
mutants; the partition's 28 of 30 and 14 of 20. The crossbar slice mutant
that survived the run of ac820d1 is caught by the run
``test=contention,crowd,seed=1`` (``repair_2_4.rst``). Coverage: lines and
branches 100 / 99.8 % in the partition and 100 / 99.6 % at the top.

.. code-block:: text

   PASS  routing      6 of 6 items passed, 403 s
   PASS  drc          3 of 3 items passed, 1544 s
   PASS  mutants      2 of 2 items passed, 1624 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tdec_chan_mend: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  routing      6 of 6 items passed, 954 s
   PASS  mutants      2 of 2 items passed, 2341 s
   PASS  drc          3 of 3 items passed, 2877 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tdec_top_mend: 31 passed; not applicable: antenna, rebuilt, faults

``signoff run --release`` then passed on both levels of the same checkout,
the records included, the two side by side (1,632 and 2,881 s); CI ran beside
the top's last ten minutes. The top's bench runs took 35.3 s together
in the command's simulator (the partition's 14.9 s), and its draw again caught
27 of 30 and 19 of 20, the crossbar slice mutant among them.

The project's checks
--------------------

.. code-block:: text

   clock_tree core_clk insertion   524.4 ps  limit 595 ps  pass
   clock_tree core_clk skew         97.8 ps  limit 100 ps  pass
   flat_timing func  SS setup WNS     43.1 ps  TNS        0.0 ps  limit 25 ps  pass
   flat_timing func  SS hold  WNS     26.9 ps  TNS        0.0 ps  limit 0 ps  pass
   flat_timing func  FF hold  WNS     10.3 ps  TNS        0.0 ps  limit 0 ps  pass
   flat_timing shift SS hold  WNS     26.9 ps  TNS        0.0 ps  limit 0 ps  pass
   flat_timing shift FF hold  WNS      8.3 ps  TNS        0.0 ps  limit 0 ps  pass
   slvt_share tdec_chan   5.7 %  (2219 of 38971 cells)  limit 32 %  pass
   slvt_share tdec_top    4.0 %  (1812 of 45855 cells)  limit 32 %  pass
   ir_sum worst  1.67 % of 0.63 V  limit 3 %  pass
   outline gds: 0 shapes outside the L
   checks: pass
   Result: 261 of 261 gates pass.
   Result: 62 of 62 gates pass.

The worst flat path of ``scan_en`` ends at a scan enable pin of the top's own
assembler registers with +159.6 ps of slack, and inside the partition the net
reaches its worst pin at 356.5 ps against its budget of 600 ps.

Every other check of ``make mend-checks`` passed: lanes, Gray buses, the
shift exceptions of both levels, the four-state run, the scan shift of all ten
chains, the outline and the view comparison. Both proofs against the 2.4 RTL
were EQUIVALENT.

CI
--

CI (``.ci/run`` with an empty ``HOME``, and without the machine's setting
that keeps Python from writing bytecode) passed on a clean clone of commit
7104763 in 861 s, beside the top's ``--release`` run. CI had failed on the
record commit of the run of ac820d1 (exit 2 after 829 s): two makes rebuilt
the source copy of release 1.2 at once, because its content stamp listed the
bytecode caches that the model's self-tests write. Commit 42444c7 leaves them
out of the stamp and orders the source copies; CI passed on a clean clone of
commit 098b6e4, which adds a document change to it, alone, in 867 s.

Earlier release run of ac820d1
------------------------------

The first release run of 2.4, of commit ac820d1 (the same RTL, layout scripts
and constraints, with the contention test playing its case twice in place of
the crowd test), built the same layouts with the same figures. Its
``make signoff`` passed ``tdec_chan_mend`` (29) and then failed
``tdec_top_mend``: one rule step of the top's routing check was killed by the
kernel for lack of memory (exit -9) while the partition's and the top's
``--release`` runs and CI shared the machine. The top's sign-off passed when
run again alone (30), the steps after it were run by their own targets,
``signoff run --release`` passed on both levels (30 and 31), and CI passed
in 1,923 s. Its top mutant draw caught 26 of 30: the crossbar slice mutant
survived.

.. code-block:: text

   ERROR routing      5 of 6 items passed, 1334 s
         error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 138 STEP 2428 ;
   Out of memory: Killed process 15041 (openroad.bin) total-vm:12782592kB, anon-rss:12304580kB
   SIGNOFF FAIL tdec_top_mend (not signed off): 29 passed; failed: routing

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.3 (44e79c8)
     - 2.4 (7104763)
   * - Partition setup / hold, sign-off
     - +56.6 / +16.8 ps
     - +62.8 / +10.0 ps
   * - Top setup / hold, sign-off
     - +68.1 / +9.8 ps
     - +59.4 / +10.3 ps
   * - Flat func setup at SS / hold at FF
     - +21.2 / +9.8 ps
     - +43.1 / +10.3 ps
   * - Flat shift hold at SS / FF
     - +22.1 / +8.9 ps
     - +26.9 / +8.3 ps
   * - Logic power, partition / top
     - 5.13 / 7.02 mW
     - 5.15 / 6.57 mW
   * - Cells placed, partition / top
     - 40,134 / 46,893
     - 38,971 / 45,855
   * - core_clk insertion / skew at SS
     - 539.1 / 97.3 ps
     - 524.4 / 97.8 ps
