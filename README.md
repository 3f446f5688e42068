# TDEC

TDEC is the compressed-stream thumbnail decoder of an IP multiviewer gateway. It
takes 32 intra-only DCT mezzanine streams (4:2:2, 8-bit, 1080p60) from four
forwarded-clock packet lanes, parses every symbol, keeps the four lowest
coefficients of each 8 x 8 block and writes a 480 x 270 UYVY tile per stream to
the frame store over AXI4. It is built in ASAP7 as four hardened channel
partitions (`tdec_chan`) under an L-shaped top (`tdec_top`), in two speed
grades with the same outline and pins: 850 MHz (release 1.2) and 1.0 GHz
(release 2.0). Release 2.1 is a metal-only revision of the 1.0 GHz grade,
release 2.2 its power recovery, release 2.3 repairs four faults of the 2.2
RTL, release 2.4 repairs the register port's handshake across a core reset
and meets the flat setup floor that 2.3 missed, and release 2.5 makes a write
that a core reset cuts be performed once.

![tdec_top of the 1.0 GHz grade, routed](runs/grade_top_layout.png)

The picture is the routed top of the 1.0 GHz grade with its four partitions
(commit 4490d79, `make signoff` of release 2.0). The notch for the packet engine
is at the upper right, and the lane pins are on its two inner edges. The
partition of the grade is [runs/grade_chan_layout.png](runs/grade_chan_layout.png),
the ECOs of release 2.1 are [runs/metal_chan_layout.png](runs/metal_chan_layout.png)
and [runs/metal_top_layout.png](runs/metal_top_layout.png), and the 850 MHz
layouts are [runs/top_layout.png](runs/top_layout.png) and
[runs/chan_layout.png](runs/chan_layout.png).

**Status: release 2.5 is signed off, and so are releases 2.4, 2.2, 2.1, 2.0
and 1.2; release 2.3 passed the sign-off command at both levels but missed one
of the project's own checks, so it is not signed off.** Release 2.5: one
`make signoff` from a clean checkout of commit b867811 ran to its end in
78 minutes and ended in SIGNOFF PASS for `tdec_chan_retry` (29 passed) and
`tdec_top_retry` (30 passed), with every check of `make retry-checks` and the
clock gate check passing, flat setup at SS +37.5 ps against the 25 ps floor
among them. `signoff run --release` then passed on both levels of that
checkout (`tdec_chan_retry` 30 passed, `tdec_top_retry` 31
passed, records included) ([runs/release_2_5.rst](runs/release_2_5.rst)). CI
(`.ci/run` with an empty `HOME`) passed on a clean clone of b867811 in 832 s.
The routed layouts of 2.5, with the clock gates marked, are
[runs/retry_chan_layout.png](runs/retry_chan_layout.png) and
[runs/retry_top_layout.png](runs/retry_top_layout.png). Release 2.4: one
`make signoff` from a clean checkout of commit 7104763 ran to its end in
75 minutes and ended in SIGNOFF PASS for `tdec_chan_mend` (29 passed) and
`tdec_top_mend` (30 passed), with every check of `make mend-checks` and the
clock gate check passing, flat setup at SS +43.1 ps against the 25 ps floor
among them. `signoff run --release` then passed on both levels of that
checkout (`tdec_chan_mend` 30 passed, `tdec_top_mend` 31 passed, records
included) ([runs/release_2_4.rst](runs/release_2_4.rst)). CI (`.ci/run` with
an empty `HOME`) passed on a clean clone of 7104763 in 861 s. The routed
layouts of 2.4, with the clock gates marked, are [runs/mend_chan_layout.png](runs/mend_chan_layout.png)
and [runs/mend_top_layout.png](runs/mend_top_layout.png). Release 2.3: one
`make signoff` from a clean checkout of commit 44e79c8 ended in SIGNOFF PASS
for `tdec_chan_fix` and `tdec_top_fix`, and `signoff run --release` passed on
the partition; its run on the top was stopped before its DRC and record checks
ended, and `make fix-checks` missed the flat setup floor (+21.2 ps), so 2.3 is
not signed off ([runs/release_2_3.rst](runs/release_2_3.rst)). Its layouts are
[runs/fix_chan_layout.png](runs/fix_chan_layout.png) and
[runs/fix_top_layout.png](runs/fix_top_layout.png).
Release 2.2: one
`make signoff` from a clean checkout of commit a78c709 ended in SIGNOFF PASS
for `tdec_chan_lp` and `tdec_top_lp`, with every check of `make power-checks`
and the clock gate check passing, and with logic power of 5.07 mW per
partition and 6.51 mW at the top against goals of 6.2 and 11.0 mW.
`signoff run --release` then passed on both
([runs/release_2_2.rst](runs/release_2_2.rst)). Its routed layouts, with the
clock gates marked, are [runs/power_chan_layout.png](runs/power_chan_layout.png)
and [runs/power_top_layout.png](runs/power_top_layout.png). Release 2.1: one
`make signoff` from a clean checkout of commit 08a8e61 built the 1.0 GHz grade's
layouts, ran the metal-only ECO on both levels, and ended in SIGNOFF PASS for
`tdec_chan_metal` and `tdec_top_metal`, and every check of `make metal-checks`
passed on the 2.1 hierarchy. `signoff run --release` then passed on both
([runs/release_2_1.rst](runs/release_2_1.rst)). Release
2.0, the 1.0 GHz grade, is commit 4490d79
([runs/release_2_0.rst](runs/release_2_0.rst)), and release 1.2, the 850 MHz
grade, is commit 18ef323 ([runs/release_1_2.rst](runs/release_1_2.rst)).
`make signoff-2.0` and `make signoff-1.2` still build and sign them off: both
passed again with the 2.1 scripts, on layouts equal to the released ones.
`make signoff-2.1` passed again in the work tree with the 2.2 scripts
(tdec_chan_metal 29 and tdec_top_metal 30 passed, every check of
`make metal-checks` passing, its pictures and spare tables equal to the
committed 2.1 ones). `make signoff-2.0` and `make signoff-1.2` have not been
run again with the 2.2 scripts, which change the equivalence script (same job
for their callers), the flat check's partition constraints in shift and the
flat check's setup floor (0 ps for them).
Release 1.1 was commit 6d09510 and release 1.0 commit ab72ed0. The RTL in
`rtl/` is frozen at commit 7f375c4 ([runs/rtl_freeze.rst](runs/rtl_freeze.rst));
release 1.2 changes it by the patch in `eco/`, the 1.0 GHz grade by that patch
and the one in `grade/`, release 2.1 by those and the one in `metal/`, release
2.2 by those and the one in `power/`, release 2.3 by those and the one in
`fix/`, release 2.4 by those and the one in `mend/`, and release 2.5 by those
and the one in `retry/`. The 2.5 layout does not use the metal-only ECO of 2.1
(`metal/metal.mk`, `flow/metal/`) or the ECO of 1.2 (`eco/eco.mk`, the
partition's ECO scripts in `flow/chan/`). They stay
in the tree for `make signoff-2.1` and `make signoff-1.2`, outside CI, and last
ran at commit a7f7d46 (2.1) and 08a8e61 (1.2 and 2.0). `make signoff-2.4`
keeps release 2.4, whose release run was of commit 7104763. It has not been run
again with the 2.5 scripts, which change it only by taking its picture name as
a make variable and writing its pictures, spare tables and power record under
build/earlier/2.4. `make signoff-2.3` keeps release 2.3, whose release run was
of commit 44e79c8; it has not been run again since, and the later scripts
change it only by taking its picture name as a make variable.

## Release 2.5: writes cut by a core reset

Release 2.5 is release 2.4 with the register block's handling of an access
that a core reset cuts repaired, laid out anew with the 2.4 flows, floorplan,
clock gate trees and partition constraints in the outline, pins and pin order
of release 2.0. The specification's *Release 2.5: writes cut by a core reset*
section lists the changes, the interface states the behaviour (*Control bus*,
*Requests that meet* and *Resets*), and
[runs/repair_2_5.rst](runs/repair_2_5.rst) records the development build.

- A core reset that met a forwarded access before its acknowledge reached the
  register block left the request up, and the block forwarded the access
  again after the reset. A context commit that the channel had already
  written was then performed a second time, with CTX_ADDR and the staged
  words cleared, so stream 0's word 0 took zeros.
- The register block now keeps, through the core reset and until the request
  falls, whether it forwarded the access and whether the access's write was
  performed. After a reset that cut a forwarded write it probes the channel,
  with a read whose `csr_wdata` bit 0 is set, and sends the write again only
  if neither side has seen it performed. A write performed before the reset
  is acknowledged after it without being performed again, and a read is
  performed again. The top's CFG copy is written at the channel's
  acknowledge.
- The channel answers the probe from a flag that the core reset does not
  clear, set when it takes a write, when the engine writes a committed word
  and when a load fills the staging register. The engine writes no context
  word in a reset cycle.
- VERSION bits 7:4 read 5 (VERSION 0x0001_0052).
- Tests: `retry/tests.patch` adds `reset_commit` to the top bench (a 50 ns
  core reset swept across a CTX_CMD commit, 32 steps in each of two
  channels) and `reset_probe` to the channel bench (the probe after resets at
  each cycle of a commit, a register write and a read), each in an existing
  run. Both runs fail on the 2.4 RTL (`make bench-retry-2.4`, in CI), where
  the commit was performed twice at 10 and 12 of the 32 steps, and both
  benches pass on 2.5 (`make bench-retry`).
- Equivalence: the partition's placed netlist and the top's synthesized
  netlist, with the partitions as black boxes, are proved against the 2.5 RTL
  (`make retry-equiv`): EQUIVALENT at both levels.

Figures of 2.5 come from the release run of commit b867811
([runs/release_2_5.rst](runs/release_2_5.rst), power by unit in
[runs/power_2_5.rst](runs/power_2_5.rst)), those of 2.4 from the release run
of commit 7104763. Power is the sign-off command's estimate.

| Figure | 2.4 (7104763) | 2.5 (b867811) |
|---|---|---|
| Partition setup / hold, sign-off | +62.8 / +10.0 ps | +47.6 / +8.4 ps |
| Top setup / hold, sign-off | +59.4 / +10.3 ps | +54.0 / +5.5 ps |
| Flat func setup at SS / hold at FF | +43.1 / +10.3 ps | +37.5 / +5.5 ps |
| Flat shift hold at SS / FF | +26.9 / +8.3 ps | +20.1 / +9.3 ps |
| core_clk insertion / skew at SS | 524.4 / 97.8 ps | 548.4 / 98.3 ps |
| Partition logic power (goal at most 6.2 mW) | 5.15 mW | 5.02 mW |
| Top logic power (goal at most 11.0 mW) | 6.57 mW | 6.70 mW |
| Block power at the workload | 283.4 mW | 283.0 mW |
| Cells placed, partition / top | 38,971 / 45,855 | 39,965 / 46,620 |
| Cell area, partition / top | 6,006.2 / 7,086.1 um2 | 6,097.9 / 7,175.5 um2 |
| SLVT, partition / top | 5.7 / 4.0% | 5.4 / 6.1% |
| Drop, partition / top / both | 0.53 / 1.14 / 1.67% | 0.52 / 1.13 / 1.66% |
| Mutants caught, partition / top | 28 and 14 / 27 and 19 | 28 and 14 / 27 and 19 |
| Coverage, lines / branches | 100 / 99.8%, 100 / 99.6% | 100 / 99.8%, 99.9 / 99.4% |
| Top's bench runs in the command's simulator, `--release` run | 35.3 s | 37.1 s |

Open for release 2.5, with their reasons:

- A channel's probe flag can be left set when a cfg reset withdraws the
  request while a core reset holds it. If the next write forwarded to that
  channel is then cut by another core reset before the channel has taken it,
  the write is acknowledged without being performed. No test covers this.
- The probe's answer holds when the top and the channel see the start of a
  core reset at the same `core_clk` edge or one edge apart; a wider spread was
  not analysed.
- The top's bench runs took 37.1 s together in the top's `--release` run and
  40.9 s in the sign-off run of `make signoff`, which shared the machine with
  the partition's `--release` run, against the 40 s that the command's guide
  asks for (35.3 s in 2.4; `reset_commit` adds about 2.5 s). The command's
  mutant and gate runs passed within their time-outs.
- The top's line coverage is 99.9 %: the register block's state machine now
  has three unused codes, and its `default` branch is not reached.
- `reset_commit` compares one of the eight words of each commit at each step
  and sweeps two words at one seed; `reset_probe` starts the reset on one
  phase of `core_clk` and runs no decode traffic.
- core_clk skew across the hierarchy is 98.3 ps against its limit of 100 ps.
- Every item listed as open for 2.4 below still holds, except the top's bench
  time, which the item above replaces.

## Release 2.4: register port handshake and scan enable budget

Release 2.4 is release 2.3 with the register port's four-phase handshake
repaired across a core reset, laid out anew with the 2.2 flows, floorplan and
clock gate trees in the outline, pins and pin order of release 2.0, and with a
budget for `scan_en` in the partition's constraints. The specification's
*Release 2.4: register port and scan enable budget* section lists the changes,
the interface states the repaired behaviour, and
[runs/repair_2_4.rst](runs/repair_2_4.rst) records the development build.

- A master that held `reg_req` after the acknowledge of an access met by a core
  reset saw `reg_ack` fall under its request, the access was performed again
  after the reset, and the next request could take that second acknowledge
  and its data. The port now withdraws its request to the core once the core
  acknowledges it and holds `reg_ack` until `reg_req` falls, and the core
  keeps its acknowledge through a core reset while the request is up.
- Release 2.3 had tried that front end and dropped it, because the sign-off
  command's gate simulation failed the top's synthesized netlist with it. The
  cause was the bench: its register driver raised requests on the rising edge
  of `cfg_clk`, which in a zero-delay netlist races the port's flops behind the
  clock mux cell. The driver now raises them on the falling edge. With that
  one change the failing netlist passes `regmap`, `workload` and
  `core_reset,reset_read` in the same simulation, and the 2.4 netlists pass
  the command's gate simulation 24 of 24.
- The partition keeps 600 ps of the 1.0 ns bound of `scan_en` and leaves
  400 ps to the top. Its buffering of the net now takes 356.5 ps (604 ps in
  2.3), and flat setup at SS is +43.1 ps against the project's 25 ps floor.
  `make grade-sdc-check` holds these constraints equal to their generator's
  output.
- VERSION bits 7:4 read 4 (VERSION 0x0001_0042).
- Tests: `mend/tests.patch` adds `reset_handshake` (a slow master across a
  core reset) and a handshake monitor to the top bench, in an existing run.
  That run fails on the 2.3 RTL (`make bench-mend-2.3`, in CI) and both
  benches pass on 2.4 (`make bench-mend`). The driver raises requests on the
  falling edge. A new case and test, `crowd`, has all four channels write one
  tile bank together, so that the crossbar's word slices fill up; it runs
  after `contention` in the same run.
- Equivalence: the partition's placed netlist and the top's synthesized
  netlist, with the partitions as black boxes, are proved against the 2.4 RTL
  (`make mend-equiv`): EQUIVALENT at both levels.

Figures of 2.4 come from the release run of commit 7104763
([runs/release_2_4.rst](runs/release_2_4.rst), power by unit in
[runs/power_2_4.rst](runs/power_2_4.rst)), those of 2.3 from the release run
of commit 44e79c8. Power is the sign-off command's estimate.

| Figure | 2.3 (44e79c8) | 2.4 (7104763) |
|---|---|---|
| Partition setup / hold, sign-off | +56.6 / +16.8 ps | +62.8 / +10.0 ps |
| Top setup / hold, sign-off | +68.1 / +9.8 ps | +59.4 / +10.3 ps |
| Flat func setup at SS / hold at FF | +21.2 / +9.8 ps (floor 25 ps missed) | +43.1 / +10.3 ps |
| Flat shift hold at SS / FF | +22.1 / +8.9 ps | +26.9 / +8.3 ps |
| `scan_en` inside the partition, worst pin at SS | 604 ps | 356.5 ps |
| core_clk insertion / skew at SS | 539.1 / 97.3 ps | 524.4 / 97.8 ps |
| Partition logic power (goal at most 6.2 mW) | 5.13 mW | 5.15 mW |
| Top logic power (goal at most 11.0 mW) | 7.02 mW | 6.57 mW |
| Block power at the workload | 283.8 mW | 283.4 mW |
| Cells placed, partition / top | 40,134 / 46,893 | 38,971 / 45,855 |
| Cell area, partition / top | 6,137.7 / 7,203.1 um2 | 6,006.2 / 7,086.1 um2 |
| SLVT, partition / top | 5.4 / 4.8% | 5.7 / 4.0% |
| Drop, partition / top / both | 0.52 / 1.14 / 1.66% | 0.53 / 1.14 / 1.67% |
| Mutants caught, partition / top | 28 and 14 / 27 and 19 | 28 and 14 / 27 and 19 |
| Coverage, lines / branches | 100 / 99.8%, 100 / 99.6% | 100 / 99.8%, 100 / 99.6% |

Open for release 2.4, with their reasons:

- On 2.4 every write of `reset_handshake` is acknowledged before the core
  reset ends, so the test does not reach an acknowledge after the reset, for
  which either value of the register is allowed.
- The top's runs took 35.3 s together in the command's simulator in the
  top's `--release` run, within the 40 s that its guide asks for, with
  little to spare.
- `core_rst_n`, `rx_rst_n` and `scan_mode` keep their whole 1.0 ns bound in
  the partition's constraints, with no budget for the top's part. Inside the
  partition the resets reach their synchronizers within 88 ps and
  `scan_mode` reaches the `csr_ack` port, under that port's output budget, in
  240 ps, and their flat paths have at least 158 ps of slack.
- The routed netlist of 2.3's first attempt passed the gate simulation that
  failed its synthesized netlist. Its clock reaches the port through the clock
  tree's buffers, and the order of evaluation that this gave was not traced.
- core_clk skew across the hierarchy is 97.8 ps against its limit of 100 ps.
- The interface says that the data left in a released stream's buffer is
  discarded when the stream's next frame start is accepted, while the RTL
  empties the buffer as soon as the stream is released. The data is never used
  either way.
- Every item listed as open for 2.3 and 2.2 below still holds, except the two
  that 2.4 repairs.

## Release 2.3: repairs of the 2.2 RTL

Release 2.3 is release 2.2 with four faults of its RTL repaired, laid out anew
with the 2.2 flows, floorplan and clock gate trees in the outline, pins and pin
order of release 2.0. The specification's *Release 2.3: repairs* section lists
the changes, the interface states the repaired behaviour, and
[runs/repair_2_3.rst](runs/repair_2_3.rst) records the development build.

- A disable or other loss of sync of a stream that the engine is not decoding
  released the stream and sent its abort quad only after the current stream's
  MCU (up to 975 cycles). The abort quad now goes into any free place of the
  block queue: the stream is released at most 9 core cycles after the
  disabling write's `csr_ack`, and the quad reaches `quad_data` at most 14
  cycles after it.
- A stream that lost sync between its frame's last MCU and its frame end stayed
  busy for good, and a long tail after the last MCU could overflow its buffer.
  The stream is now not busy after its last MCU, the engine frees the later
  words as they arrive, and a loss of sync before the frame end releases the
  stream without an abort quad.
- A register read met by a core reset could be acknowledged with 0. The core's
  read data register is no longer reset, so the read returns the register's
  value.
- A payload that ended inside its last buffer word was decoded on through the
  padding ones. The frame-end mark carries the byte lane of the frame's last
  byte, and the first symbol past it raises a decode error.
- VERSION bits 7:4 read 3 (VERSION 0x0001_0032).
- Tests: a patch over the locked benches (`fix/tests.patch`) adds
  `abort_other`, `end_release` and `short_payload` to the channel bench and
  `end_release` and `reset_read` to the top bench, each in an existing run.
  The five runs that hold them fail on the 2.2 RTL (`make bench-fix-2.2`, in
  CI) and pass on 2.3 (`make bench-fix`).
- Equivalence: the partition's placed netlist and the top's synthesized
  netlist, with the partitions as black boxes, are proved against the 2.3 RTL
  (`make fix-equiv`): EQUIVALENT at both levels.
- The scripts of earlier releases are unchanged but for the names that the 2.2
  steps now take as make variables, so that `fix/fix.mk` runs those steps on
  the 2.3 sources. `make signoff-2.2` keeps release 2.2.

Figures of 2.3 come from the release run of commit 44e79c8, those of 2.2 from
the release run of commit a78c709. Power is the sign-off command's estimate.

| Figure | 2.2 (a78c709) | 2.3 (44e79c8) |
|---|---|---|
| Partition setup / hold, sign-off | +51.2 / +14.5 ps | +56.6 / +16.8 ps |
| Top setup / hold, sign-off | +65.6 / +7.3 ps | +68.1 / +9.8 ps |
| Flat func setup at SS / hold at FF | +43.5 / +7.1 ps | +21.2 / +9.8 ps (floor 25 ps missed) |
| Flat shift hold at SS / FF | +29.1 / +3.8 ps | +22.1 / +8.9 ps |
| core_clk insertion / skew at SS | 532.0 / 98.9 ps | 539.1 / 97.3 ps |
| Partition logic power (goal at most 6.2 mW) | 5.07 mW | 5.13 mW |
| Top logic power (goal at most 11.0 mW) | 6.51 mW | 7.02 mW |
| Block power at the workload | 283.1 mW | 283.8 mW |
| Cells placed, partition / top | 38,841 / 46,127 | 40,134 / 46,893 |
| Cell area, partition / top | 5,973.3 / 7,153.7 um2 | 6,137.7 / 7,203.1 um2 |
| SLVT, partition / top | 5.0 / 5.3% | 5.4 / 4.8% |
| Drop, partition / top / both | 0.53 / 1.14 / 1.67% | 0.52 / 1.14 / 1.66% |
| Mutants caught, partition / top | 28 and 14 / 27 and 18 | 28 and 14 / 27 and 19 |
| Coverage, lines / branches | 100 / 99.8%, 100 / 99.5% | 100 / 99.8%, 100 / 99.6% |

Open for release 2.3, with their reasons:

- Flat setup at SS is +21.2 ps against the project's 25 ps floor, which the
  locked goal of at least +25 ps at every corner and mode sets for each level.
  The path is `scan_en` into `u_chan3`'s DROP_COUNT scan enable pins under
  their 1.0 ns max delay: 325 ps of the top's buffers to the partition
  farthest from the pin, and 604 ps of the partition's own buffers, which the
  new layout built more slowly than 2.2's (+43.5 ps flat). The partition has
  no budget for the top's part of `scan_en`. Release 2.4 gives it one.
- A master that holds `reg_req` past the end of a core reset that met its
  access after the acknowledge has that access performed once more, as the
  interface states. A front end that withdrew its request once acknowledged
  avoided that, but the sign-off command's gate simulation failed the top's
  synthesized netlist with it (reads returned the access before), while the
  routed netlist passed, the netlist was proved equal to its RTL and the
  project's simulator passed it. 2.3 keeps the 2.2 front end. Release 2.4
  found the cause in the bench's register driver and repairs the port.
- Eight mutants of the partition survive, as on 2.2: five change no port, and
  three are misses (two one-cycle shifts that the interface leaves open, one
  from a power-up state that the command never starts from). Each is argued
  in [runs/mutants_2_3.rst](runs/mutants_2_3.rst). The control draw is at its
  bar (14 of 20).
- The top's twelve runs took 51.9 s together in the command's simulator in the
  release run, which ran beside other jobs, above the 40 s that its guide
  asks for. The partition's took 23.2 s.
- core_clk skew across the hierarchy is 97.3 ps against its limit of 100 ps.
- Every item listed as open for 2.2 below still holds, except the mutant
  reason, which the record above replaces.

## Release 2.2: power recovery of the 1.0 GHz grade

Release 2.2 is the function of release 2.1 at lower power, in the outline,
pins and pin order of release 2.0. Register banks that hold their value in
most cycles are clock gated, and both levels are laid out anew on the 2.0
floorplan. The specification's *Release 2.2: power recovery* section lists the
gates, and [runs/power_recovery.rst](runs/power_recovery.rst) records each
change with the power that it moved, from the measured split of 2.1
([runs/power_2_1.rst](runs/power_2_1.rst)).

- Partition: 49 gates on 1,528 flops of the register block, dequantizer, demux
  and lane FIFO. Flops behind a gate: 4,600 -> 6,128 of 7,576.
- Top: 18 gates on 6,489 flops of the register file, the channel slices'
  assemblers and CSR slices. The layout clones them over parts of at most 128
  registers (62 gates), feeds them from a branch of their own ahead of the
  register tap, and pads each to the free registers. The crossbar's bank
  input registers and the AXI master are not gated.
- Every gate comes from the clock gate wrapper, with its test enable on
  `scan_en`, so every chain shifts its length. Its enable holds every load
  condition and the reset. The SRAM clocks are not gated.
- VERSION bits 7:4 read 2 (VERSION 0x0001_0022). The 2.1 benches pass on the
  2.2 RTL and netlists with only that value changed (`make bench-power`).
- Equivalence (`make power-equiv`): the partition's synthesized netlist is
  proved against the 2.1 RTL with each gate taken as the enable of its flops,
  and its placed netlist against the synthesized one; the top's netlist is
  proved against the 2.1 RTL with the 2.2 layout revision. A direct proof of
  the placed partition against the 2.1 RTL gave no answer in 13 minutes.
- `make power-gates` reads each gate's pulses from the sign-off workload's
  activity and fails on a gate that pulses in more cycles than its enable is
  high or in fewer than its busiest register changes. 261 and 62 gates pass.

Figures of 2.2 come from the release run of commit a78c709, those of 2.1
from the release run of commit 08a8e61. Power is the sign-off command's
estimate at SS on the workloads' activity, with the SRAMs' stated figures and
their models' clock-pin energy, so it is an estimate. Logic power is a level's
power without its SRAMs and partitions.

| Figure | 2.1 (08a8e61) | 2.2 (a78c709) |
|---|---|---|
| Partition logic power (goal at most 6.2 mW) | 6.86 mW | 5.07 mW |
| Top logic power (goal at most 11.0 mW) | 14.41 mW | 6.51 mW |
| Flops, partition / top | 3.33 / 9.39 mW | 1.87 / 3.37 mW |
| Clock trees and gates, partition / top | 2.84 / 4.74 mW | 2.50 / 2.80 mW |
| Leakage, partition / top (in the rows) | 1.42 / 0.79 mW | 1.49 / 0.94 mW |
| SRAMs, stated, partition / top | 40.2 / 14.0 mW | 40.2 / 14.0 mW |
| SRAM model energy, partition / top | 17.5 / 11.3 mW | 17.6 / 11.3 mW |
| Block power at the workload | 298.1 mW | 283.1 mW |
| Clock gates, partition / top | 212 / 0 | 261 / 62 (18 in the RTL) |
| Flops behind a gate, partition / top | 4,600 / 0 | 6,128 / 6,489 |
| Partition setup / hold, sign-off | +49.3 / +14.1 ps | +51.2 / +14.5 ps |
| Top setup / hold, sign-off | +94.3 / +1.6 ps | +65.6 / +7.3 ps |
| Flat func setup at SS / hold at FF | +39.1 / +3.8 ps | +43.5 / +7.1 ps |
| Flat shift hold at SS / FF | +24.1 / +0.3 ps | +29.1 / +3.8 ps |
| core_clk insertion / skew at SS | 534.8 / 94.2 ps | 532.0 / 98.9 ps |
| Cells placed, partition / top | 39,709 / 44,116 | 38,841 / 46,127 |
| Cell area, partition / top | 6,026.9 / 6,899.0 um2 | 5,973.3 / 7,153.7 um2 |
| SLVT, partition / top | 4.8 / 4.1% | 5.0 / 5.3% |
| Drop, partition / top / both | 0.52 / 1.17 / 1.69% | 0.53 / 1.14 / 1.67% |
| Die area, partition / top | 26,340 / 195,473 um2 | 26,340 / 195,473 um2 |
| Mutants caught, partition / top | 28 and 17 / 28 and 18 | 28 and 14 / 27 and 18 |
| Coverage, lines / branches | 100 / 100%, 100 / 99.7% | 100 / 99.8%, 100 / 99.5% |

Open for release 2.2, with their reasons:

- core_clk skew across the hierarchy is 98.9 ps against its limit of 100 ps.
  Its extremes are two ungated registers of the top, and the gated banks sit
  within -4.4 to +9.0 ps of the free registers after the tree.
- The gate branch leaves the trunk ahead of the register tap, so paths
  between gated and free registers carry more derate pessimism: the repair
  after the tree added about 1,700 hold buffers at the top.
- The mutant draw of the sign-off command differs on the 2.2 RTL. Six control
  mutants of the partition survive (14 of 20, the bar is 14), all in the
  engines, and two more of the whole draw, one in the engines' table limits
  and one in the lane FIFO's write pointer clear, a FIFO that 2.2 rewrote with
  a clock gate on each entry. The same eight survive on 2.3, which settles
  each of them ([runs/mutants_2_3.rst](runs/mutants_2_3.rst)).
- The gate check compares counts over the whole run, not cycle by cycle, and
  takes the enable's duty as its enabled cycles; a gate that pulses in the
  wrong cycles with the same count, or whose enable is stuck high, passes it.
- Judged on routed layouts with the sign-off command's power check, not with
  the flow's own power report at placement. The clock trees were not resized
  and no cell went to a higher threshold, since both goals were met.

## Release 2.1: metal-only revision of the 1.0 GHz grade

Release 2.1 changes two functions of release 2.0 in metal and via only. Every
cell of 2.0 keeps its master, place and orientation, and the changes are made
from the spare cells that 2.0 carries. The specification's *Release 2.1:
metal-only revision* section states the rules, and
[runs/metal_eco.rst](runs/metal_eco.rst) records the ECO.

- Partition: a loss of sync or a disable that comes after a frame's last
  symbol has been issued no longer sends an abort quad. In 2.0 a loss in the
  cycle in which the last symbol issued, in its retire cycle or in the next
  completed and counted the frame and then sent an abort quad of the stream.
  Now the frame is complete, FRAME_COUNT counts it and the stream is released
  as after any complete frame, while a loss two or more cycles before the
  retire still cuts the frame. An abort quad now always marks a cut frame. The
  window is taken from the engine's `closing` flag, not from `frame_end`, whose
  cone starts at the partition's worst path.
- Top: VERSION bits 7:4 read the layout revision, 0 up to release 2.0 and 1 in
  2.1, so VERSION reads 0x0001_0012.
- Spares: 10 gates in 6 clusters of the partition (6 `AND2x2`, 2 `INVx2` and
  2 `OR2x2`) and 2 gates in one cluster of the top (an `INVx2` and an `OR2x2`).
  No spare flop is used, so the scan chains are those of 2.0. The
  specification's spare tables name each used spare.
- Routing: only the changed nets, 32 in the partition and 5 at the top, were
  rerouted, on M2 to M6 and M2 to M7, with every other net held as special
  wiring. No cell was added, removed, moved or resized, and the base layers,
  clock tree, ports, pins and outline of 2.0 are unchanged (sign-off, frozen).
- Tests: a patch of its own over the locked benches (`metal/tests.patch`).
  `end_disable` and `end_loss` sweep a disable and a loss across the last
  symbol of a frame on both engines, and `regmap` expects the new VERSION.
  They fail on the 2.0 RTL (`make bench-metal-2.0`) and pass on 2.1
  (`make bench-metal`). `errors`, `abort`, `cfg_reset` and `reset_all` now
  reach the three cases that no earlier release reached, and `reset_all`
  meets an open frame again at 1.0 ns. The reference model has the new rule.

Figures of 2.1 come from the `make signoff` run of commit 08a8e61, those of
2.0 from the run of commit 4490d79. SS is the slow corner with extracted
parasitics and 5% derates.

| Figure | 2.0 (4490d79) | 2.1 (08a8e61) |
|---|---|---|
| Partition setup / hold, sign-off | +49.3 / +13.9 ps | +49.3 / +14.1 ps |
| Top setup / hold, sign-off | +94.3 / +1.6 ps | +94.3 / +1.6 ps |
| Flat func setup at SS / hold at FF | +39.1 / +3.7 ps | +39.1 / +3.8 ps |
| Flat shift hold at SS / FF | +24.1 / +0.3 ps | +24.1 / +0.3 ps |
| Worst path through a used spare, setup / hold | none | +341.5 ps at SS / +36.0 ps at FF |
| core_clk insertion / skew at SS | 534.8 / 94.2 ps | 534.8 / 94.2 ps |
| rx_clk insertion / skew, worst | 302.6 / 43.2 ps | 302.6 / 43.2 ps |
| Lane pin-to-D at SS / FF | 9.6 / 8.7 ps | 9.6 / 8.7 ps |
| Gray buses, delay / skew | 159.1 / 55.8 ps | 159.1 / 55.8 ps |
| Partition cells placed / cell area | 39,709 / 6,026.9 um2 | 39,709 / 6,026.9 um2 |
| Top cells placed / cell area | 44,116 / 6,899.0 um2 | 44,116 / 6,899.0 um2 |
| Cells added / removed / moved / resized | none | 0 / 0 / 0 / 0 at both levels |
| Spares used, partition / top | 0 / 0 | 10 / 2 |
| Nets rerouted, partition / top | none | 32 / 5 |
| Wire length, partition / top | 383,545 / 390,280 um | 383,951 / 390,332 um |
| SLVT, partition / top | 4.8 / 4.1% | 4.8 / 4.1% |
| Power at the workload | 298.1 mW | 298.1 mW |
| Drop, partition / top / both | 0.52 / 1.17 / 1.69% | 0.52 / 1.17 / 1.69% |
| Directed cases reached | 95 of 98 | 115 of 115 (2.1 benches) |
| Mutants caught, partition / top | 28 and 17 / 28 and 18 | 28 and 17 / 28 and 18 |
| Coverage, lines / branches | 100 / 100%, 100 / 99.7% | 100 / 100%, 100 / 99.7% |

The partition's and the top's worst paths are those of 2.0 (the context SRAM's
read data into the bit reader, and the inverse transform's last stage), since
the ECO leaves them untouched. The worst hold at the top is still the shift
mode's `axi_wready` into `u_axi.w_sent` at FF. It is timed through the scan
flop's unconditional hold arc on `D`, which stays on with `SE` held at 1, so it
stands for no real path in shift mode; the functional check of the same path
(+3.8 ps flat at FF) is the real one. The constraints are not changed
([runs/metal_eco.rst](runs/metal_eco.rst)).

Open for release 2.1, with their reasons:

- The spare plan finds the nets that it rewires by random simulation, and the
  top's VERSION select is a net of another read data bit. Equivalence proves
  both levels' results.
- The new channel runs place the loss by the credit of the frame's second row
  and rely on two pipeline delays being equal (the retire to the last quad,
  and a loss to the abort quad of a waiting frame). A pipeline change makes
  them fail rather than pass, and the reach monitors count each offset in the
  design. The monitors infer the T-2 offset, where no frame end exists, from
  the frame's symbol count.
- `reset_all` and `cfg_reset` of 2.1 rely on the bench's measured timing and
  handshake (the run fails with a message if the frame is no longer open or
  the request is not where it expects it).
- Every item listed as open for 2.0 and 1.2 below still holds, except the
  three bench gaps and the `reset_all` frame, which the 2.1 benches close, and
  the abort quad after a complete frame, which 2.1 removes.

## Targets of the 1.0 GHz grade, release 2.0

Figures come from the sign-off command (`signoff`) and from the project's own
checks (`make grade-checks`), in the `make signoff` run of commit 4490d79. SS
is the slow corner with extracted parasitics and 5% derates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core_clk, partition, setup / hold | 1.000 ns | +49.3 ps / +13.9 ps, worst over modes and corners | sign-off of `tdec_chan_1g` |
| core_clk, top on the partition's views, setup / hold | 1.000 ns | +94.3 ps / +1.6 ps, worst over modes and corners | sign-off of `tdec_top_1g` |
| core_clk, flat hierarchy, setup / hold (func) | 1.000 ns | +39.1 ps at SS / +3.7 ps at FF | `make grade-checks`, flat_timing |
| Shift mode, flat hierarchy, hold | 0 | +24.1 ps at SS / +0.3 ps at FF | `make grade-checks`, flat_timing |
| core_clk insertion across the hierarchy | at most 595 ps | 534.8 ps | `make grade-checks`, clock_tree |
| core_clk skew across the hierarchy | at most 100 ps | 94.2 ps | `make grade-checks`, clock_tree |
| rx_clk insertion / skew | 595 / 80 ps | at most 302.6 / 43.2 ps | `make grade-checks`, clock_tree |
| Lane capture clocks, per lane | within 25 ps | 0.3 ps at SS and FF | `make grade-checks`, lane_skew |
| Lane pin-to-D, per lane | within 30 ps | at most 9.6 ps (SS), 8.7 ps (FF) | `make grade-checks`, lane_skew |
| Gray pointer buses | 1,000 ps, skew 150 ps | 159.1 ps, 55.8 ps | `make grade-checks`, gray_bus |
| Symbol interval of an engine | at most 2 cycles | 2 | top testbench `workload` at 1.0 ns |
| Stream switch | at most 16 cycles | 12 | top testbench `workload` at 1.0 ns |
| SLVT share | at most 32% | 4.8% partition, 4.1% top | `make grade-checks`, slvt_share |
| Static IR drop, partition | 1.0% | 0.52% | sign-off of `tdec_chan_1g` |
| Static IR drop, top | 2.0% | 1.17% on VDD and VSS | sign-off of `tdec_top_1g` |
| Static IR drop, both levels | 3% | 1.69% at the worst partition | `make grade-checks`, ir_sum |
| Power at the workload | none | 298.1 mW, an estimate | sign-off of `tdec_top_1g` |
| Die area | 26,341 um2 partition, 195,474 um2 top | 26,340 and 195,473 um2 | sign-off goals |
| Ports, pins, pin order and outline against release 1.2 | no change | 0 changes at both levels | sign-off, frozen |
| Top's shapes outside its L | none | none in the GDS or the abstract | `make grade-checks`, outline |
| Partition starting utilization | measured | 54.1% (55.0% placed) | `make grade-checks`, utilization |
| Spare cells | about 1% | 384 of 39,709 partition cells, 448 of 44,116 top cells | [doc/plan.rst](doc/plan.rst), *Spare cells* |
| Directed runs reaching their cases | every case | 95 of 98; the 3 others are reached by neither release | `make reach-table` |
| Coverage, lines / branches | 90% each | partition 100 / 100%, top 100 / 99.7% | sign-off, coverage |
| Mutants caught | 26 of 30, 14 of 20 | partition 28 and 17, top 28 and 18 | sign-off, mutants |

The block is larger than the statement's estimate. `ENGINES = 2` is the
setting nearest the partition estimate (one engine is about 9,000 cells). The
top holds about 4,400 registers of per-stream state that the specification
requires. Nothing was added or cut to reach a size.

## Release 2.0: the 1.0 GHz grade

The grade is the same function at `core_clk` 1.0 GHz in the release 1.2
outline, with the same pins in the same places, so a chip can take either
layout. Its limits are `signoff/*_1g.limits.toml`; it runs the release 1.2
benches unchanged. The specification's *1.0 GHz grade* section gives its
budgets, and the integration guide its own tables.

- RTL: one register stage, in the top's inverse transform. The trial
  ([runs/grade_trial.rst](runs/grade_trial.rst)) placed the release 1.2 RTL at
  1.0 GHz: the partition closed at +69.5 ps (the dequantizer's multiply, then
  the loop's bit reader and context SRAM address at +79.8 and +84.7 ps), so it
  keeps its RTL, while the top's worst functional path ran from the quad slice
  through the transform's constant multiplies and row sums at +17.2 ps. The
  grade registers the four scaled coefficients. The transform's output comes
  one cycle later behind its valid and ready; no document states that latency.
- Constraints: core_clk at 1,000 ps and the partition's core_clk port budgets
  at 400 ps (40%), written from the 850 MHz files by
  `constraints/grade_sdc.py`. Every other budget is unchanged.
- Layout: the release 1.2 floorplans and pins, spare-cell clusters (about 1% of
  the cells, listed in the specification), and one routed clock ECO that
  upsizes the clock gate of engine 1's quantizer registers, which set the
  core_clk skew at 105.0 ps before it
  ([runs/grade_closure.rst](runs/grade_closure.rst)).
- Sources and scripts: the grade's sources are a copy of release 1.2's patched
  sources with `grade/rtl.patch` on top. Its settings are in new files or in
  variables whose default is release 1.2's, and the clean run rebuilt the
  release 1.2 layouts byte for byte (GDS files equal in every shape).
- The top bench's `switch_loss,switch_loss_exact` run places its stimulus by
  absolute time on the 850 MHz clock, so the grade runs it at 1.176 ns; every
  other run is at 1.0 ns. The reach monitors (`grade/reach/`) show every
  directed run reaching its case on both releases, but for three cases that
  neither reaches ([grade/reach/README.rst](grade/reach/README.rst)).

| Figure | 850 MHz (1.2, 18ef323) | 1.0 GHz (2.0, 4490d79) |
|---|---|---|
| core_clk period | 1.176 ns | 1.000 ns |
| Partition setup / hold, sign-off | +95.4 / +12.3 ps | +49.3 / +13.9 ps |
| Top setup / hold, sign-off | +115.0 / +4.2 ps | +94.3 / +1.6 ps |
| Flat func setup at SS / hold at FF | +86.6 / +7.8 ps | +39.1 / +3.7 ps |
| Flat shift hold at FF | +5.1 ps | +0.3 ps |
| core_clk insertion / skew at SS | 526.6 / 91.6 ps | 534.8 / 94.2 ps |
| core_clk insertion / skew at FF | 353.3 / 85.5 ps | 356.5 / 84.0 ps |
| rx_clk insertion / skew, worst | 294.1 / 40.4 ps | 302.6 / 43.2 ps |
| Lane pin-to-D at SS / FF | 8.9 / 7.4 ps | 9.6 / 8.7 ps |
| Gray buses, delay / skew | 147.2 / 35.3 ps | 159.1 / 55.8 ps |
| Partition cells placed / cell area | 39,291 / 5,940.1 um2 | 39,709 / 6,026.9 um2 |
| Top cells placed / cell area | 41,369 / 6,703.4 um2 | 44,116 / 6,899.0 um2 |
| Cells synthesized, partition / top | 28,860 / 35,896 | 28,877 / 37,545 |
| SLVT, partition / top | 3.5 / 4.4% | 4.8 / 4.1% |
| Power at the workload | 252.5 mW | 298.1 mW |
| Drop, partition / top / both | 0.45 / 0.99 / 1.44% | 0.52 / 1.17 / 1.69% |

Open for the 1.0 GHz grade, with their reasons:

- The margins are thinner than at 850 MHz. Hold at FF in the shift mode is
  +0.3 ps in the flat hierarchy and +1.6 ps in the top's sign-off, both on the
  input `axi_wready` into `u_axi.w_sent`, held against its minimum input delay
  of 0. The core_clk skew is 5.8 ps below its limit.
- `reset_all` still passes and reaches its case, but on the grade its reset
  meets no open frame, which it did on release 1.2. The locked bench cannot
  change; release 2.1's test patch makes it meet an open frame again.
- The three cases that neither release reaches are gaps of the locked
  benches: the end-of-payload check (`errors`, `abort`) and a cfg reset while
  the core performs a request (`cfg_reset`). Release 2.1's test patch reaches
  all three, on the 2.0 RTL too.
- Everything listed as open for release 1.2 below holds for the grade too,
  except the core_clk skew figure.

## Release 1.2: the 850 MHz grade

Release 1.2 closes a fault of the engine by a functional ECO of the partition
([runs/eco_1_2.rst](runs/eco_1_2.rst)). In 1.1, a stream that lost sync in the
cycle in which its engine switched back to it was not abandoned at once. The
engine sent the abort quad and decoded one more MCU of the abandoned frame, and
when that MCU was the frame's last, FRAME_COUNT counted the frame and the
stream's next frame was lost.

- The fix leaves such a stream open for the cycle of the switch, so that the
  engine loads it and then abandons it through its usual path, with no MCU
  decoded. The other candidate, `ready` gated by the live sync, would have
  lengthened the decode loop's first cycle and missed a disable on the switch
  cycle. The interface now states the outcome when a loss of sync meets a
  switch, a frame end or a decode error (*Requests that meet*).
- The fix and the test changes are patches in `eco/`, which `make` applies to
  a copy in the build folder. `rtl/`, `constraints/` and the 1.1 layout
  scripts are unchanged, and `make` still rebuilds the 1.1 databases. The
  generator of the integration guide's clock arrival table now takes a run
  whose design top is `tdec_top`, whatever the run's name.
- The channel bench has a new run, `switch_loss`, anchored on events at the
  partition's ports, and the top bench's `switch_loss_exact` is in its sign-off
  list. Both fail on the 1.1 RTL (`make bench-eco-1.1`) and pass with the patch
  (`make bench-eco`). `make bench-top-misses` still runs `switch_loss_exact`
  on the 1.1 RTL, where it still fails.
- The ECO is a scripted stage on the routed 1.1 partition, after its clock
  leaf ECO. The patch changes the next value of 32 registers, whose cones took
  144 gates. With 5 buffers of the sizing, 149 cells were added and 80 gates
  left without loads removed, no start cell moved or changed size, no flop was
  added and the clock tree was not touched. The router rerouted 473 nets and
  ended with 0 violations. [runs/eco_chan_layout.png](runs/eco_chan_layout.png)
  shows the new cells in red and the removed gates in blue (commit 18ef323,
  `make eco-picture`).
- Sign-off has two new configurations, `signoff/tdec_chan_eco.toml` and
  `signoff/tdec_top_eco.toml`, with the locked limits of each level, a
  `[frozen]` table and the ECO's bounds as goals. The top's layout is that of
  1.1, and its frozen check reads 0 changes. The 1.1 configurations can still
  be run (`make chan-signoff top-signoff`).

Changed from 1.1 (commit 6d09510) and 1.0 (commit ab72ed0):

| Figure | 1.0 (ab72ed0) | 1.1 (6d09510) | 1.2 (18ef323) |
|---|---|---|---|
| Partition setup / hold, sign-off | +95.4 / +12.3 ps | +95.4 / +12.3 ps | +95.4 / +12.3 ps |
| Top setup / hold, sign-off | +147.0 / +4.3 ps | +115.0 / +4.2 ps | +115.0 / +4.2 ps |
| Flat func setup at SS / hold at FF | +86.6 / +8.2 ps | +86.6 / +7.8 ps | +86.6 / +7.8 ps |
| Flat shift hold at FF | +4.7 ps | +5.1 ps | +5.1 ps |
| core_clk insertion / skew | 525.8 / 92.4 ps | 525.6 / 91.2 ps | 526.6 / 91.6 ps |
| rx_clk insertion / skew, worst | 295.4 / 40.4 ps | 294.1 / 40.4 ps | 294.1 / 40.4 ps |
| Lane pin-to-D at SS / FF | 10.7 / 10.0 ps | 8.9 / 7.4 ps | 8.9 / 7.4 ps |
| Gray buses, delay / skew | 147.2 / 35.3 ps | 147.2 / 35.3 ps | 147.2 / 35.3 ps |
| Drop, partition / top / both | 0.45 / 0.99 / 1.44% | 0.45 / 0.99 / 1.44% | 0.45 / 0.99 / 1.44% |
| SLVT, partition / top | 3.5 / 4.7% | 3.5 / 4.4% | 3.5 / 4.4% |
| Partition cells placed / cell area | 39,222 / 5,934.6 um2 | 39,222 / 5,934.6 um2 | 39,291 / 5,940.1 um2 |
| Power at the workload | 252.5 mW | 252.5 mW | 252.5 mW |

The partition's worst setup path is the dequantizer's multiplier in all three,
and the top's an IDCT register path. core_clk insertion rose by 1.0 ps at the
same SRAM clock pin, and the partition's own clock latency from 224.5 to
225.1 ps. The tree's cells, places and sinks did not change (frozen
`clock_tree`), so the rise comes from the extracted clock wires. Which of the
rerouted nets caused it was not traced.

Release 1.1 put every shape of the top inside its L
([runs/top_outline.rst](runs/top_outline.rst)). Release 1.0 closed the top's
static drop ([runs/top_grid.rst](runs/top_grid.rst)), proved the shift-mode
false paths ([runs/shift_exceptions.rst](runs/shift_exceptions.rst)) and added
the hand-off views ([runs/views.rst](runs/views.rst)) and the integration guide
([doc/integration.rst](doc/integration.rst)).

Open, with their reasons:

- A loss of sync in the cycle in which a frame's last MCU retires, or in the
  next, counts the frame with all its quads and then sends an abort quad of the
  stream. The interface states it. How the top treats an abort quad after a
  complete frame was not run.
- The top bench's `switch_loss` sweep is still set by absolute time. Its
  window was tuned in the simulator, and a change of timing of more than about
  7 cycles would move it off the switch cycle without failing. The new channel
  run and `switch_loss_exact` cover the switch cycle, and the channel run
  fails if its window leaves it.
- The channel run `switch_loss` reads which side of the switch a loss fell
  from the order in which the scheduler serves two streams, so a change of
  scheduling policy would fail it even with a correct engine.
- The ECO finds the changed registers and cuts their cones by simulation on
  random patterns, not by proof. Sign-off's equivalence checks prove the
  result.
- Power and IR drop rest on the SRAMs' stated power and their typical-only
  timing views, so they are estimates. The analysis adds a bank's stated
  3 mW to its Liberty power, which counts 2.4 mW a bank twice.
- Nine mutants survive, each listed with what it changes and why no test from
  the specification reaches it ([runs/mutants.rst](runs/mutants.rst)).
- A scan capture is not constrained in either mode.
- The register map addresses only 8 streams a channel, so `ENGINES = 3` would
  need a wider map.
- The core_clk skew across the hierarchy is 91.6 ps against 100, set by the
  partitions' own trees under the derates.
- The DRC deck runs on a sample of windows (402 of the top's 2,006).

## Using the repository

You need the installed sign-off command `signoff`, the flow scripts in
`$FLOW_HOME` with the ASAP7 platform, Verilator, KLayout, Python 3, and the
team's synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make test` | model self-tests, generated cases against their generator, both testbenches in the simulator |
| `make ci` | what CI runs: the above checks and the 2.1 model's, the 2.3 runs that must fail on the 2.2 RTL, the 2.4 run that must fail on the 2.3 RTL and the 2.5 runs that must fail on the 2.4 RTL, the sign-off command's function checks on both levels of release 2.5 (with coverage and mutants), the 2.5 partition's flow through placement with its floorplan check, equivalence proof and early check, the early check of the 2.5 top on its synthesized netlist, the generated constraints against their generator, and lock and design of every earlier configuration |
| `make signoff` | release 2.5: the 2.0 layouts (the reference of its frozen pins and outline), both 2.5 levels from the sources to GDS, their proof against the 2.5 RTL, clock measurement, spare tables and pictures, the sign-off command on `tdec_chan_retry` and `tdec_top_retry` (recording their figures in runs/signoff.csv), the views and checks of the 2.5 hierarchy with the clock gate check, and the power record runs/power_2_5.rst |
| `make retry-chan retry-top`, `make retry-signoff`, `make retry-equiv` | the 2.5 layouts, the sign-off command on them, and their proof against the 2.5 RTL |
| `make retry-views`, `make retry-checks`, `make retry-gates`, `make retry-table` | the 2.5 hand-off views into build/retry/views, the project's checks of its hierarchy with the +25 ps setup floor, the clock gate check alone, and the power record |
| `make bench-retry`, `make bench-retry-2.4` | the 2.5 benches on the 2.5 RTL, and the channel and top runs that hold the 2.5 tests on the 2.4 RTL, which fails unless each of them fails there |
| `make signoff-2.4` | release 2.4 as released: the 2.0 layouts, both 2.4 levels, their proof against the 2.4 RTL, the sign-off command on `tdec_chan_mend` and `tdec_top_mend`, views and checks; its pictures, spare tables and power record go to build/earlier/2.4 |
| `make mend-chan mend-top`, `make mend-signoff`, `make mend-equiv` | the 2.4 layouts, the sign-off command on them, and their proof against the 2.4 RTL |
| `make mend-views`, `make mend-checks`, `make mend-gates`, `make mend-table` | the 2.4 hand-off views into build/mend/views, the project's checks of its hierarchy with the +25 ps setup floor, the clock gate check alone, and the power record |
| `make bench-mend`, `make bench-mend-2.3` | the 2.4 benches on the 2.4 RTL, and the run that holds the 2.4 test on the 2.3 RTL, which fails unless it fails there |
| `make signoff-2.3` | release 2.3 as released: the 2.0 layouts, both 2.3 levels, their proof against the 2.3 RTL, the sign-off command on `tdec_chan_fix` and `tdec_top_fix`, views and checks; its pictures, spare tables and power record go to build/earlier/2.3 |
| `make fix-chan fix-top`, `make fix-signoff`, `make fix-equiv` | the 2.3 layouts, the sign-off command on them, and their proof against the 2.3 RTL |
| `make fix-views`, `make fix-checks`, `make fix-gates`, `make fix-table` | the 2.3 hand-off views into build/fix/views, the project's checks of its hierarchy with the +25 ps setup floor, the clock gate check alone, and the power record |
| `make bench-fix`, `make bench-fix-2.2` | the 2.3 benches on the 2.3 RTL, and the runs that hold the 2.3 tests on the 2.2 RTL, which fails unless each of them fails there |
| `make signoff-2.2` | release 2.2 as released: the 2.0 layouts, both 2.2 levels, their proof against the 2.1 RTL, the sign-off command on `tdec_chan_lp` and `tdec_top_lp`, views and checks; its pictures, spare tables and power record go to build/earlier/2.2 |
| `make signoff-2.1` | release 2.1 as released: the grade's layouts, the metal-only ECO, the sign-off command on `tdec_chan_metal` and `tdec_top_metal`, views and checks; its pictures and spare tables go to build/earlier/2.1 |
| `make power-chan power-top`, `make power-signoff` | the 2.2 layouts, and the sign-off command on them (`make signoff-2.2` runs them in order) |
| `make power-views`, `make power-checks`, `make power-gates` | the 2.2 hand-off views into build/power/views, the project's checks of its hierarchy with the +25 ps setup floor, and the clock gate check alone |
| `make power-equiv`, `make bench-power`, `make power-table` | the 2.2 netlists against the 2.1 RTL, the 2.2 benches in the simulator, and the power record from the sign-off runs |
| `make signoff-2.0` | release 2.0 as released: the release 1.2 layouts, the grade's layouts, the sign-off command on `tdec_chan_1g` and `tdec_top_1g`, the grade's views and checks; its pictures and spare tables go to build/earlier/2.0 |
| `make signoff-1.2` | release 1.2 as released: the 1.1 flows, the ECO, the sign-off command on both ECO configurations, views and checks of the patched hierarchy; its pictures go to build/earlier/1.2 |
| `make metal-chan metal-top`, `make metal-signoff` | the 2.1 ECO on each level, and the sign-off command on it |
| `make metal-views`, `make metal-checks` | the 2.1 hand-off views into build/metal/views, and the project's checks of its hierarchy |
| `make bench-metal`, `make bench-metal-2.0`, `make reach-metal` | the 2.1 benches on the 2.1 RTL, the runs that show its changes on the 2.0 RTL (where they fail), and both releases' directed runs with the reach monitors of 2.1 and their table |
| `make grade-chan grade-top`, `make grade-signoff` | the grade's layouts, and the sign-off command on them |
| `make grade-views`, `make grade-checks` | the grade's hand-off views into build/grade/views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode), and the project's checks of its hierarchy, as listed under "Targets" |
| `make bench-grade`, `make reach-table` | the release 1.2 benches on the grade's RTL in the simulator, and both releases' directed runs with the reach monitors and their table |
| `make grade-integration-doc`, `make grade-integration-clocks` | the grade's pin tables against the guide's, its clock arrival table, and its insertion and skew at SS and FF |
| `make checks`, `make eco-checks` | the project's own measurements of the 1.1 layouts, or of the release 1.2 hierarchy |
| `make chan-signoff top-signoff` | the sign-off command on the 1.1 configurations |
| `make bench-eco`, `make bench-eco-1.1` | both patched benches on the patch, and the runs that show the fault on the 1.1 RTL, where they fail |
| `make views`, `make eco-views` | the hand-off views of 1.1 into build/views, or of release 1.2 into build/eco/views |
| `make lane-skew` | the per-lane skew of the flat top at SS and FF, reports in build/checks |
| `make eco-integration-doc` | the integration guide's pin, lane, supply, clock arrival and exception tables from the release 1.2 layout and its top's sign-off report (`make integration-doc` for 1.1) |
| `make bench-top-misses` | the top bench's known misses on the 1.1 RTL, which fail there; release 1.2 closes the fault by its ECO |

The specification is in [doc/plan.rst](doc/plan.rst), the interface in
[doc/interface.rst](doc/interface.rst), the design review in
[doc/design_review.rst](doc/design_review.rst) and the integration guide in
[doc/integration.rst](doc/integration.rst). Runs are recorded in
[runs/](runs/README.rst).
