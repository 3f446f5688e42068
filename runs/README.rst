Runs
====

Each row is a run that decided something. WNS and TNS are setup figures at SS
in ns, hold is the worst hold slack in ns, overflow is the global router's, DRC
the router's violation count, and area the cell area in um2 without macros. A
dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - chan-trial-place
     - e3559e6
     - tdec_chan
     - placement, ideal clocks
     - +0.075
     - 0
     - no violation
     - \-
     - \-
     - 5,051
   * - top-trial-place
     - 0dfd231
     - tdec_top
     - placement, stand-in partition views
     - +0.096
     - 0
     - +0.014
     - \-
     - \-
     - \-
   * - chan-route-1
     - work tree
     - tdec_chan
     - routed, whole sign-off
     - +0.081
     - 0
     - -0.022
     - 184
     - 0
     - 5,657
   * - chan-route-2
     - work tree
     - tdec_chan
     - routed, whole sign-off
     - +0.089
     - 0
     - -0.005
     - 147
     - 0
     - 5,655
   * - chan-route-3
     - work tree
     - tdec_chan
     - routed, whole sign-off
     - +0.115
     - 0
     - +0.009
     - 233
     - 0
     - 5,937
   * - top-first-route
     - \-
     - tdec_top
     - routed, whole sign-off stopped in drc
     - +0.131
     - 0
     - -0.211
     - 0
     - 0
     - 6,620
   * - top-signoff
     - \-
     - tdec_top
     - routed, whole sign-off with the clock ECO
     - +0.143
     - 0
     - -0.046
     - 9
     - 0
     - 6,700
   * - chan-eco-signoff
     - 0403648
     - tdec_chan
     - routed, clock-leaf ECO, whole sign-off: SIGNOFF PASS
     - +0.095
     - 0
     - +0.012
     - \-
     - 0
     - 5,935
   * - top-final-signoff
     - 0403648
     - tdec_top
     - routed on the ECO'd partition, whole sign-off: SIGNOFF OPEN (ir)
     - +0.129
     - 0
     - +0.003
     - \-
     - 0
     - 6,681
   * - ir-grid1
     - work tree
     - tdec_top
     - routed on the new grid, power and ir only
     - \-
     - \-
     - \-
     - 0
     - 0
     - \-
   * - top-grid2
     - work tree
     - tdec_top
     - routed, notch cleared, sign-off without drc and function checks
     - +0.076
     - 0
     - +0.001
     - 0
     - 0
     - 6,712
   * - top-grid4
     - work tree
     - tdec_top
     - routed, scan_en branch and register retune, same checks
     - +0.112
     - 0
     - +0.003
     - 0
     - 0
     - 6,709
   * - top-grid5
     - bec6f0e
     - tdec_top
     - routed, repeated scan_en branch, same checks
     - +0.147
     - 0
     - +0.004
     - 0
     - 0
     - 6,687
   * - release-chan
     - ab72ed0
     - tdec_chan
     - clean make signoff, whole sign-off: SIGNOFF PASS
     - +0.095
     - 0
     - +0.012
     - \-
     - 0
     - 5,935
   * - release-top
     - ab72ed0
     - tdec_top
     - clean make signoff, whole sign-off: SIGNOFF PASS
     - +0.147
     - 0
     - +0.004
     - 0
     - 0
     - 6,687
   * - release-chan-bars
     - ab72ed0
     - tdec_chan
     - signoff --release on the clean run: SIGNOFF PASS
     - +0.095
     - 0
     - +0.012
     - \-
     - 0
     - 5,935
   * - release-top-bars
     - ab72ed0
     - tdec_top
     - signoff --release on the clean run: SIGNOFF PASS
     - +0.147
     - 0
     - +0.004
     - 0
     - 0
     - 6,687
   * - top-1.0-rebuild
     - 7847244
     - tdec_top
     - clean make signoff of the 1.0 layout: SIGNOFF PASS, outline check failed (31,753 shapes)
     - +0.147
     - 0
     - +0.004
     - 0
     - 0
     - 6,687
   * - top-outline
     - a481c33
     - tdec_top
     - routed, inset core, sign-off without the function checks
     - +0.115
     - 0
     - +0.004
     - 0
     - 0
     - 6,703
   * - release-1.1-chan
     - 6d09510
     - tdec_chan
     - clean make signoff, whole sign-off: SIGNOFF PASS
     - +0.095
     - 0
     - +0.012
     - \-
     - 0
     - 5,935
   * - release-1.1-top
     - 6d09510
     - tdec_top
     - clean make signoff, whole sign-off: SIGNOFF PASS
     - +0.115
     - 0
     - +0.004
     - 0
     - 0
     - 6,703
   * - release-1.1-chan-bars
     - 6d09510
     - tdec_chan
     - signoff --release on the clean run: SIGNOFF PASS
     - +0.095
     - 0
     - +0.012
     - \-
     - 0
     - 5,935
   * - release-1.1-top-bars
     - 6d09510
     - tdec_top
     - signoff --release on the clean run: SIGNOFF PASS
     - +0.115
     - 0
     - +0.004
     - 0
     - 0
     - 6,703
   * - eco-trial-chan
     - 706b8cb
     - tdec_chan_eco
     - ECO with repair not yet held to the patch, whole sign-off: all pass but record
     - +0.104
     - 0
     - +0.012
     - \-
     - 0
     - 5,940
   * - release-1.2-chan
     - 18ef323
     - tdec_chan_eco
     - clean make signoff, whole sign-off: SIGNOFF PASS
     - +0.095
     - 0
     - +0.012
     - \-
     - 0
     - 5,940
   * - release-1.2-top
     - 18ef323
     - tdec_top_eco
     - clean make signoff, whole sign-off: SIGNOFF PASS
     - +0.115
     - 0
     - +0.004
     - 0
     - 0
     - 6,703
   * - release-1.2-chan-bars
     - 18ef323
     - tdec_chan_eco
     - signoff --release on the clean run: SIGNOFF PASS
     - +0.095
     - 0
     - +0.012
     - \-
     - 0
     - 5,940
   * - release-1.2-top-bars
     - 18ef323
     - tdec_top_eco
     - signoff --release on the clean run: SIGNOFF PASS
     - +0.115
     - 0
     - +0.004
     - 0
     - 0
     - 6,703
   * - grade-trial-chan
     - work tree
     - tdec_chan, 1.0 GHz
     - placement, ideal clocks, with spare cells
     - +0.067
     - 0
     - \-
     - \-
     - \-
     - \-
   * - grade-trial-top-T1
     - work tree
     - tdec_top, 1.0 GHz
     - placement, release 1.2 RTL and partition views
     - +0.008
     - 0
     - +0.006
     - \-
     - \-
     - \-
   * - grade-trial-top-T4
     - work tree
     - tdec_top, 1.0 GHz
     - placement, transform stage, grade partition views, spare cells
     - +0.048
     - 0
     - +0.009
     - \-
     - \-
     - \-
   * - grade-chan-route-1
     - work tree
     - tdec_chan_1g
     - routed, whole sign-off: all pass but record
     - +0.049
     - 0
     - +0.014
     - \-
     - 0
     - 6,027
   * - grade-top-route-1
     - work tree
     - tdec_top_1g
     - routed, whole sign-off: all pass but levels and record
     - +0.064
     - 0
     - +0.002
     - \-
     - 0
     - 6,838
   * - release-2.0-chan
     - 4490d79
     - tdec_chan_1g
     - clean make signoff, whole sign-off: SIGNOFF PASS
     - +0.049
     - 0
     - +0.014
     - \-
     - 0
     - 6,027
   * - release-2.0-top
     - 4490d79
     - tdec_top_1g
     - clean make signoff, whole sign-off: SIGNOFF PASS
     - +0.094
     - 0
     - +0.002
     - \-
     - 0
     - 6,899
   * - release-2.0-chan-bars
     - 4490d79
     - tdec_chan_1g
     - signoff --release on the clean run: SIGNOFF PASS
     - +0.049
     - 0
     - +0.014
     - \-
     - 0
     - 6,027
   * - release-2.0-top-bars
     - 4490d79
     - tdec_top_1g
     - signoff --release on the clean run: SIGNOFF PASS
     - +0.094
     - 0
     - +0.002
     - \-
     - 0
     - 6,899
   * - metal-dev-chan
     - \-
     - tdec_chan_metal
     - ECO, whole sign-off: every check passed but record, before the first --record
     - +0.049
     - 0
     - +0.014
     - \-
     - 0
     - 6,027
   * - metal-dev-top
     - \-
     - tdec_top_metal
     - ECO, whole sign-off before the top's 2.1 tests: bench, coverage, mutants and gatesim failed on VERSION, levels and record on the partition's run
     - +0.094
     - 0
     - +0.002
     - \-
     - 0
     - 6,899
   * - release-2.1-stopped
     - 60062ed
     - tdec_top_metal
     - clean make signoff, stopped in sign-off: gatesim failed 24 of 24 on a bench check at power-up
     - +0.094
     - 0
     - +0.002
     - \-
     - \-
     - 6,899
   * - release-2.1-chan
     - 08a8e61
     - tdec_chan_metal
     - clean make signoff, whole sign-off: SIGNOFF PASS
     - +0.049
     - 0
     - +0.014
     - \-
     - 0
     - 6,027
   * - release-2.1-top
     - 08a8e61
     - tdec_top_metal
     - clean make signoff, whole sign-off: SIGNOFF PASS
     - +0.094
     - 0
     - +0.002
     - \-
     - 0
     - 6,899
   * - release-2.1-chan-bars
     - 08a8e61
     - tdec_chan_metal
     - signoff --release on the clean run: SIGNOFF PASS
     - +0.049
     - 0
     - +0.014
     - \-
     - 0
     - 6,027
   * - release-2.1-top-bars
     - 08a8e61
     - tdec_top_metal
     - signoff --release on the clean run: SIGNOFF PASS
     - +0.094
     - 0
     - +0.002
     - \-
     - 0
     - 6,899
   * - power-base-chan
     - \-
     - tdec_chan_lp
     - 2.1 function laid out by the 2.2 flow, power only: logic 6.78 mW
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - power-base-top
     - \-
     - tdec_top_lp
     - 2.1 function laid out by the 2.2 flow, power only: logic 14.29 mW
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - power-dev-chan
     - \-
     - tdec_chan_lp
     - gated partition, whole sign-off: every check passed but record, logic 5.07 mW
     - +0.051
     - 0
     - +0.015
     - \-
     - 0
     - 5,973
   * - power-top-route1
     - \-
     - tdec_top_lp
     - gated top before the fork, timing only: hold failed at 1,138 ends, setup at 194
     - -0.033
     - -2.087
     - -0.078
     - \-
     - \-
     - \-
   * - power-top-route2
     - \-
     - tdec_top_lp
     - gated top with the fork, timing only: slack, electrical and clocks passed
     - +0.080
     - 0
     - +0.007
     - \-
     - \-
     - \-
   * - power-dev-top
     - \-
     - tdec_top_lp
     - gated top, whole sign-off: every check passed but levels and record (the partition's run had no record), logic 6.49 mW
     - +0.080
     - 0
     - +0.007
     - \-
     - 0
     - 7,148
   * - release-2.2-chan
     - a78c709
     - tdec_chan_lp
     - clean make signoff, whole sign-off: SIGNOFF PASS, logic 5.07 mW
     - +0.051
     - 0
     - +0.015
     - \-
     - 0
     - 5,973
   * - release-2.2-top
     - a78c709
     - tdec_top_lp
     - clean make signoff, whole sign-off: SIGNOFF PASS, logic 6.51 mW
     - +0.066
     - 0
     - +0.007
     - \-
     - 0
     - 7,154
   * - release-2.2-chan-bars
     - a78c709
     - tdec_chan_lp
     - signoff --release on the clean run: SIGNOFF PASS
     - +0.051
     - 0
     - +0.015
     - \-
     - 0
     - 5,973
   * - release-2.2-top-bars
     - a78c709
     - tdec_top_lp
     - signoff --release on the clean run: SIGNOFF PASS
     - +0.066
     - 0
     - +0.007
     - \-
     - 0
     - 7,154
   * - signoff-2.1-again
     - a7f7d46
     - tdec_chan_metal
     - make signoff-2.1 in the work tree with the 2.2 scripts: SIGNOFF PASS, checks pass
     - +0.049
     - 0
     - +0.014
     - \-
     - 0
     - 6,027
   * - signoff-2.1-again-top
     - a7f7d46
     - tdec_top_metal
     - make signoff-2.1 in the work tree with the 2.2 scripts: SIGNOFF PASS, checks pass
     - +0.094
     - 0
     - +0.002
     - \-
     - 0
     - 6,899

   * - repair-dev-chan
     - 8ab1af7
     - tdec_chan_fix
     - development build: SIGNOFF PASS
     - +0.057
     - 0
     - +0.017
     - \-
     - 0
     - 6,138
   * - repair-dev-top
     - 8ab1af7
     - tdec_top_fix
     - development build: FAIL gatesim on the synthesized netlist (withdrawing register front end), every other check run passed
     - +0.068
     - 0
     - +0.010
     - \-
     - \-
     - \-
   * - release-2.3-chan
     - 44e79c8
     - tdec_chan_fix
     - clean make signoff: SIGNOFF PASS
     - +0.057
     - 0
     - +0.017
     - \-
     - 0
     - 6,138
   * - release-2.3-top
     - 44e79c8
     - tdec_top_fix
     - clean make signoff: SIGNOFF PASS; make fix-checks FAIL (flat func setup at SS +21.2 ps against the 25 ps floor)
     - +0.068
     - 0
     - +0.010
     - \-
     - 0
     - 7,203
   * - release-2.3-chan-bars
     - 44e79c8
     - tdec_chan_fix
     - signoff --release on the clean run: SIGNOFF PASS
     - +0.057
     - 0
     - +0.017
     - \-
     - 0
     - 6,138
   * - mend-dev-chan-1
     - work tree
     - tdec_chan_mend
     - partition flow with the 2.4 constraints read at placement only: -108.8 ps on scan_en at SS
     - -0.109
     - 0
     - +0.038
     - \-
     - \-
     - \-
   * - mend-dev-chan
     - work tree
     - tdec_chan_mend
     - development build: SIGNOFF PASS
     - +0.063
     - 0
     - +0.010
     - \-
     - 0
     - 6,006
   * - mend-dev-top
     - work tree
     - tdec_top_mend
     - development build: SIGNOFF PASS; make mend-checks pass
     - +0.059
     - 0
     - +0.010
     - \-
     - 0
     - 7,086
   * - release-2.4-chan
     - ac820d1
     - tdec_chan_mend
     - clean make signoff: SIGNOFF PASS
     - +0.063
     - 0
     - +0.010
     - \-
     - 0
     - 6,006
   * - release-2.4-top
     - ac820d1
     - tdec_top_mend
     - clean make signoff: FAIL routing (a rule step killed for lack of memory); run again alone: SIGNOFF PASS; make mend-checks pass
     - +0.059
     - 0
     - +0.010
     - \-
     - 0
     - 7,086
   * - release-2.4-chan-bars
     - ac820d1
     - tdec_chan_mend
     - signoff --release on the clean run: SIGNOFF PASS
     - +0.063
     - 0
     - +0.010
     - \-
     - 0
     - 6,006
   * - release-2.4-top-bars
     - ac820d1
     - tdec_top_mend
     - signoff --release on the clean run: SIGNOFF PASS
     - +0.059
     - 0
     - +0.010
     - \-
     - 0
     - 7,086
   * - release-2.4b-chan
     - 7104763
     - tdec_chan_mend
     - clean make signoff: SIGNOFF PASS
     - +0.063
     - 0
     - +0.010
     - \-
     - 0
     - 6,006
   * - release-2.4b-top
     - 7104763
     - tdec_top_mend
     - clean make signoff, in one go: SIGNOFF PASS; make mend-checks pass
     - +0.059
     - 0
     - +0.010
     - \-
     - 0
     - 7,086
   * - release-2.4b-chan-bars
     - 7104763
     - tdec_chan_mend
     - signoff --release on the clean run: SIGNOFF PASS
     - +0.063
     - 0
     - +0.010
     - \-
     - 0
     - 6,006
   * - release-2.4b-top-bars
     - 7104763
     - tdec_top_mend
     - signoff --release on the clean run: SIGNOFF PASS
     - +0.059
     - 0
     - +0.010
     - \-
     - 0
     - 7,086
   * - retry-dev-chan
     - work tree
     - tdec_chan_retry
     - development build: SIGNOFF PASS
     - +0.048
     - 0
     - +0.008
     - \-
     - 0
     - 6,098
   * - retry-dev-top
     - work tree
     - tdec_top_retry
     - development build: SIGNOFF PASS; make retry-checks pass
     - +0.054
     - 0
     - +0.006
     - \-
     - 0
     - 7,176
   * - release-2.5-chan
     - b867811
     - tdec_chan_retry
     - clean make signoff, in one go: SIGNOFF PASS
     - +0.048
     - 0
     - +0.008
     - \-
     - 0
     - 6,098
   * - release-2.5-top
     - b867811
     - tdec_top_retry
     - clean make signoff, in one go: SIGNOFF PASS; make retry-checks pass
     - +0.054
     - 0
     - +0.006
     - \-
     - 0
     - 7,176
   * - release-2.5-chan-bars
     - b867811
     - tdec_chan_retry
     - signoff --release on the clean run: SIGNOFF PASS
     - +0.048
     - 0
     - +0.008
     - \-
     - 0
     - 6,098
   * - release-2.5-top-bars
     - b867811
     - tdec_top_retry
     - signoff --release on the clean run: SIGNOFF PASS
     - +0.054
     - 0
     - +0.006
     - \-
     - 0
     - 7,176

The 2.5 runs are recorded in `repair_2_5.rst <repair_2_5.rst>`_ and `release_2_5.rst <release_2_5.rst>`_. The 2.4 runs are recorded in `repair_2_4.rst <repair_2_4.rst>`_ and `release_2_4.rst <release_2_4.rst>`_. The 2.3 runs are recorded in `repair_2_3.rst <repair_2_3.rst>`_ and `release_2_3.rst <release_2_3.rst>`_, and its mutant survivors in `mutants_2_3.rst <mutants_2_3.rst>`_. The 2.2 runs are recorded in `power_recovery.rst <power_recovery.rst>`_. The trial is recorded in `trial.rst <trial.rst>`_. The top's routed runs are recorded in
`top_first_route.rst <top_first_route.rst>`_, `top_clock_eco.rst <top_clock_eco.rst>`_ and
`top_signoff.rst <top_signoff.rst>`_. The channel's routed runs are
recorded in `chan_signoff_1.rst <chan_signoff_1.rst>`_, `chan_signoff_2.rst
<chan_signoff_2.rst>`_ and `chan_signoff_3.rst <chan_signoff_3.rst>`_, and its clock tree in
`chan_clock_tree.rst <chan_clock_tree.rst>`_. For these rows, hold is the worst over both
modes at SS and FF, overflow is in tracks after the repair at global route (every edge over
its adjusted capacity still had free tracks), and the runs without a commit were made on an
uncommitted work tree. The partition's clock ECO is recorded in `chan_eco.rst <chan_eco.rst>`_
and the project's own checks after it in `checks.rst <checks.rst>`_. The top's run on the final
layouts is in `top_signoff_final.rst <top_signoff_final.rst>`_.
The new power grid and the margins it moved are recorded in `top_grid.rst <top_grid.rst>`_,
the shift-mode exception proof in `shift_exceptions.rst <shift_exceptions.rst>`_, the
surviving mutants in `mutants.rst <mutants.rst>`_, the hand-off views in `views.rst
<views.rst>`_ and release 1.0 in `release.rst <release.rst>`_. The top's outline
is recorded in `top_outline.rst <top_outline.rst>`_ and release 1.1 in `release_1_1.rst
<release_1_1.rst>`_. The ECO of release 1.2 is recorded in `eco_1_2.rst <eco_1_2.rst>`_ and
release 1.2 in `release_1_2.rst <release_1_2.rst>`_; its runs' overflow is that of the 1.1
global routes, since the ECO routes incrementally. The top-grid runs checked
placement, grid, routing, parasitics, slack, corners, electrical, clocks, constraints, power
and ir, not drc or the function checks; the release runs checked everything. The 1.0 GHz
grade's trial is recorded in `grade_trial.rst <grade_trial.rst>`_ and its closure by class in
`grade_closure.rst <grade_closure.rst>`_, and release 2.0 in `release_2_0.rst <release_2_0.rst>`_; its trial rows give the placement's own timing, and the
overflow of its routed runs was not recorded.
Release 2.1's ECO is recorded in `metal_eco.rst <metal_eco.rst>`_ and release 2.1 in
`release_2_1.rst <release_2_1.rst>`_. Its runs route no net globally beyond the changed ones,
so overflow is not given; DRC is that of the sign-off command. The dev rows ran on the work tree
before the release commit, with the same layouts as the release run.

