# TDEC

TDEC is the compressed-stream thumbnail decoder of an IP multiviewer gateway. It
takes 32 intra-only DCT mezzanine streams (4:2:2, 8-bit, 1080p60) from four
forwarded-clock packet lanes, parses every symbol, keeps the four lowest
coefficients of each 8 x 8 block and writes a 480 x 270 UYVY tile per stream to
the frame store over AXI4. It is built in ASAP7 at 850 MHz as four hardened
channel partitions (`tdec_chan`) under an L-shaped top (`tdec_top`).

![tdec_top, routed](runs/top_layout.png)

The picture is the routed top with its four partitions (commit 6d09510,
`make signoff`). The notch for the packet engine is at the upper right, and
the lane pins are on its two inner edges. Release 1.2 keeps this layout.

**Status: signed off, release 1.2.** One `make signoff` from a clean checkout
of commit 18ef323 rebuilt the 1.1 databases, applied the ECO of release 1.2 and
ended in SIGNOFF PASS for `tdec_chan_eco` and `tdec_top_eco`, and every check
of `make checks` passed on the patched hierarchy. `signoff run --release` then
passed on both ([runs/release_1_2.rst](runs/release_1_2.rst)). Release 1.1 was
commit 6d09510 ([runs/release_1_1.rst](runs/release_1_1.rst)) and release 1.0
commit ab72ed0 ([runs/release.rst](runs/release.rst)). The RTL in `rtl/` is
frozen at commit 7f375c4 ([runs/rtl_freeze.rst](runs/rtl_freeze.rst)), and
release 1.2 changes it only by the patch in `eco/`.

## Targets

Figures come from the sign-off command (`signoff`) and from the project's own
checks (`make checks` on the patched hierarchy), in the `make signoff` run of
commit 18ef323. SS is the slow corner with extracted parasitics and 5% derates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core_clk, partition, setup / hold | 1.176 ns | +95.4 ps / +12.3 ps, worst over modes and corners | sign-off of `tdec_chan_eco` |
| core_clk, top on the partition's views, setup / hold | 1.176 ns | +115.0 ps / +4.2 ps, worst over modes and corners | sign-off of `tdec_top_eco` |
| core_clk, flat hierarchy, setup / hold (func) | 1.176 ns | +86.6 ps at SS / +7.8 ps at FF | `make checks`, flat_timing |
| Shift mode, flat hierarchy, hold | 0 | +21.7 ps at SS / +5.1 ps at FF | `make checks`, flat_timing |
| Worst path through the ECO's logic, setup / hold | 1.176 ns | +106.5 ps at SS / +29.9 ps at FF | ECO stage, layout timer |
| core_clk insertion across the hierarchy | at most 595 ps | 526.6 ps | `make checks`, clock_tree |
| core_clk skew across the hierarchy | at most 100 ps | 91.6 ps | `make checks`, clock_tree |
| rx_clk insertion / skew | 595 / 80 ps | at most 294.1 / 40.4 ps | `make checks`, clock_tree |
| Lane capture clocks, per lane | within 25 ps | 0.1 ps at SS and FF | [runs/lane_skew.rst](runs/lane_skew.rst) |
| Lane pin-to-D, per lane | within 30 ps | at most 8.9 ps (SS), 7.4 ps (FF) | [runs/lane_skew.rst](runs/lane_skew.rst) |
| Gray pointer buses | 1,000 ps, skew 150 ps | 147.2 ps, 35.3 ps | `make checks`, gray_bus |
| Symbol interval of an engine | at most 2 cycles | 2 | top testbench `workload` |
| Stream switch | at most 16 cycles | 12 | top testbench `workload` |
| SLVT share | at most 32% | 3.5% partition, 4.4% top | `make checks`, slvt_share |
| Static IR drop, partition | 1.0% | 0.45% | sign-off of `tdec_chan_eco` |
| Static IR drop, top | 2.0% | 0.99% on VDD and VSS | sign-off of `tdec_top_eco` |
| Static IR drop, both levels | 3% | 1.44% at the worst partition | `make checks`, ir_sum |
| Power at the workload | none | 252.5 mW, an estimate | sign-off of `tdec_top_eco` |
| Die area | 26,341 um2 partition, 195,474 um2 top | 26,340 and 195,473 um2 | sign-off goals |
| Top's shapes outside its L | none | none in the GDS or the abstract | `make checks`, outline |
| Partition starting utilization | 54% | 54.0% | `make checks`, utilization |
| Partition size | about 26,000 cells | 28,883 synthesized in 1.1, 28,860 for the patch | sign-off of `tdec_chan_eco` |
| Top size without partitions | about 16,000 cells | 35,896 synthesized | sign-off of `tdec_top_eco` |
| ECO cells added / removed / resized / moved | 160 / 80 / 0 / none set | 149 / 80 / 0 / 0 | sign-off of `tdec_chan_eco`, frozen |
| ECO nets rerouted | 500 | 473 | sign-off of `tdec_chan_eco`, frozen |
| Top's own layout against 1.1 | no change | 0 changes in every frozen item | sign-off of `tdec_top_eco`, frozen |
| SRAMs | 28 | 28 | floorplan |
| Coverage, lines / branches | 90% each | partition 100 / 100%, top 100 / 99.7% | sign-off, coverage |
| Mutants caught | 26 of 30, 14 of 20 | partition 28 and 17, top 28 and 18 | sign-off, mutants |

The block is larger than the statement's estimate. `ENGINES = 2` is the
setting nearest the partition estimate (one engine is about 9,000 cells). The
top holds about 4,400 registers of per-stream state that the specification
requires (BASE, PITCH, CFG and FRAMES of 32 streams and each stream's copy taken
at frame start). Nothing was added or cut to reach a size.

## Release 1.2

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
| `make ci` | what CI runs: the above checks, the sign-off command's function checks on both levels (with coverage and mutants), the partition's flow through placement with its floorplan check and equivalence proof, the early checks of both levels, and lock, design and bench of both ECO configurations on the patched copy |
| `make signoff` | both levels from the sources to GDS as in 1.1, the ECO of release 1.2, the sign-off command on both ECO configurations (recording their figures in runs/signoff.csv), then the hand-off views and `make checks` of the patched hierarchy |
| `make checks` | the project's own measurements of the 1.1 layouts; `make eco-checks` takes the patched hierarchy, as listed under "Targets" |
| `make chan-signoff top-signoff` | the sign-off command on the 1.1 configurations |
| `make bench-eco`, `make bench-eco-1.1` | both patched benches on the patch, and the runs that show the fault on the 1.1 RTL, where they fail |
| `make views`, `make eco-views` | the hand-off views of both levels into build/views, or of the patched hierarchy into build/eco/views: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode |
| `make lane-skew` | the per-lane skew of the flat top at SS and FF, reports in build/checks |
| `make eco-integration-doc` | the integration guide's pin, lane, supply, clock arrival and exception tables from the patched layout and the top's sign-off report (`make integration-doc` for 1.1) |
| `make bench-top-misses` | the top bench's known misses on the 1.1 RTL, which fail there; release 1.2 closes the fault by its ECO |

The specification is in [doc/plan.rst](doc/plan.rst), the interface in
[doc/interface.rst](doc/interface.rst), the design review in
[doc/design_review.rst](doc/design_review.rst) and the integration guide in
[doc/integration.rst](doc/integration.rst). Runs are recorded in
[runs/](runs/README.rst).
