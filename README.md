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
the lane pins are on its two inner edges.

**Status: signed off, release 1.1.** One `make signoff` from a clean checkout
of commit 6d09510 ended in SIGNOFF PASS for `tdec_chan` and for `tdec_top`, and
every check of `make checks` passed, the new outline check among them.
`signoff run --release` then passed on both levels as well
([runs/release_1_1.rst](runs/release_1_1.rst)). Release 1.0 was commit ab72ed0
([runs/release.rst](runs/release.rst)). RTL is frozen at commit 7f375c4
([runs/rtl_freeze.rst](runs/rtl_freeze.rst)), and one fault of the engine is
open (below).

## Targets

Figures come from the sign-off command (`signoff`) and from the project's own
checks (`make checks`), in the `make signoff` run of commit 6d09510. SS is the
slow corner with extracted parasitics and 5% derates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core_clk, partition, setup / hold | 1.176 ns | +95.4 ps / +12.3 ps, worst over modes and corners | sign-off of `tdec_chan` |
| core_clk, top on the partition's views, setup / hold | 1.176 ns | +115.0 ps / +4.2 ps, worst over modes and corners | sign-off of `tdec_top` |
| core_clk, flat hierarchy, setup / hold (func) | 1.176 ns | +86.6 ps at SS / +7.8 ps at FF | `make checks`, flat_timing |
| Shift mode, flat hierarchy, hold | 0 | +21.7 ps at SS / +5.1 ps at FF | `make checks`, flat_timing |
| core_clk insertion across the hierarchy | at most 595 ps | 525.6 ps | `make checks`, clock_tree |
| core_clk skew across the hierarchy | at most 100 ps | 91.2 ps | `make checks`, clock_tree |
| rx_clk insertion / skew | 595 / 80 ps | at most 294.1 / 40.4 ps | `make checks`, clock_tree |
| Lane capture clocks, per lane | within 25 ps | 0.1 ps at SS and FF | [runs/lane_skew.rst](runs/lane_skew.rst) |
| Lane pin-to-D, per lane | within 30 ps | at most 8.9 ps (SS), 7.4 ps (FF) | [runs/lane_skew.rst](runs/lane_skew.rst) |
| Gray pointer buses | 1,000 ps, skew 150 ps | 147.2 ps, 35.3 ps | `make checks`, gray_bus |
| Symbol interval of an engine | at most 2 cycles | 2 | top testbench `workload` |
| Stream switch | at most 16 cycles | 12 | top testbench `workload` |
| SLVT share | at most 32% | 3.5% partition, 4.4% top | `make checks`, slvt_share |
| Static IR drop, partition | 1.0% | 0.45% | sign-off of `tdec_chan` |
| Static IR drop, top | 2.0% | 0.99% on VDD and VSS | sign-off of `tdec_top` |
| Static IR drop, both levels | 3% | 1.44% at the worst partition | `make checks`, ir_sum |
| Power at the workload | none | 252.5 mW, an estimate | sign-off of `tdec_top` |
| Die area | 26,341 um2 partition, 195,474 um2 top | 26,340 and 195,473 um2 | sign-off goals |
| Top's shapes outside its L | none | none in the GDS or the abstract | `make checks`, outline |
| Partition starting utilization | 54% | 54.0% | `make checks`, utilization |
| Partition size | about 26,000 cells | 28,883 synthesized | sign-off of `tdec_chan` |
| Top size without partitions | about 16,000 cells | 35,904 synthesized | `make top-synth` |
| SRAMs | 28 | 28 | floorplan |
| Coverage, lines / branches | 90% each | partition 100 / 100%, top 100 / 99.7% | sign-off, coverage |
| Mutants caught | 26 of 30, 14 of 20 | partition 28 and 17, top 28 and 18 | sign-off, mutants |

The block is larger than the statement's estimate. `ENGINES = 2` is the
setting nearest the partition estimate (one engine is about 9,000 cells). The
top holds about 4,400 registers of per-stream state that the specification
requires (BASE, PITCH, CFG and FRAMES of 32 streams and each stream's copy taken
at frame start). Nothing was added or cut to reach a size.

## Release 1.1

Changed from release 1.0 (commit ab72ed0). The RTL and the partition's layout
are those of 1.0.

- Every shape of the top, in its merged GDS and in its abstract, now lies
  inside its L. The 1.0 layout had its rows on the die's bottom edge and on the
  notch floor, so cells, rails and rail vias reached up to 23 nm past the die
  and into the notch. The top's core is now inset by one row, the GDS draws
  the outline as the L, and the new `check-outline-top` of `make checks` fails
  on any shape outside it. It failed on the 1.0 layout and passes on this one
  ([runs/top_outline.rst](runs/top_outline.rst); specification, sections
  *Floorplan* and *Power grid*).
- The integration guide's tables were regenerated from this layout by
  `make integration-doc`, which now also writes the mean clock arrival table
  from the top's sign-off report.
- The top bench has a new run, `switch_loss`, which moves a stream's loss of
  sync across its engine's switch one core cycle a pass. It reaches the cycle
  that top mutant 100 needs, but that mutant still changes no output there,
  and it stays a survivor ([runs/mutants.rst](runs/mutants.rst)).

Release 1.0 closed the top's static drop (7.13% to 0.99%,
[runs/top_grid.rst](runs/top_grid.rst)), proved the shift-mode false paths
([runs/shift_exceptions.rst](runs/shift_exceptions.rst)) and added the
hand-off views ([runs/views.rst](runs/views.rst)) and the integration guide
([doc/integration.rst](doc/integration.rst)).

Open, with their reasons:

- A stream that loses sync in exactly the cycle in which its engine switches
  back to it is not abandoned at once. The engine decodes one more MCU of the
  abandoned frame, and when that MCU is the frame's last, FRAME_COUNT counts the
  frame and the next frame of the stream is lost. The top bench's run
  `switch_loss_exact` shows it and fails. It is listed in
  `tb/top/known_misses.txt` and run by `make bench-top-misses`, not in the
  sign-off's bench list, because the RTL is frozen for this release
  ([runs/mutants.rst](runs/mutants.rst), section *Known miss*).
- Power and IR drop rest on the SRAMs' stated power and their typical-only
  timing views, so they are estimates. The analysis adds a bank's stated
  3 mW to its Liberty power, which counts 2.4 mW a bank twice.
- Nine mutants survive, each listed with what it changes and why no test from
  the specification reaches it ([runs/mutants.rst](runs/mutants.rst)).
- A scan capture is not constrained in either mode.
- The register map addresses only 8 streams a channel, so `ENGINES = 3` would
  need a wider map.
- The core_clk skew across the hierarchy is 91.2 ps against 100, a margin of
  8.8 ps, set by the partitions' own trees under the derates.
- The DRC deck runs on a sample of windows (402 of the top's 2,006).

## Using the repository

You need the installed sign-off command `signoff`, the flow scripts in
`$FLOW_HOME` with the ASAP7 platform, Verilator, KLayout, Python 3, and the
team's synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make test` | model self-tests, generated cases against their generator, both testbenches in the simulator |
| `make ci` | what CI runs: the above checks, the sign-off command's function checks on both levels (with coverage and mutants), the partition's flow through placement with its floorplan check and equivalence proof, and the early checks of both levels |
| `make signoff` | both levels from the sources to GDS, the sign-off command on each (recording its figures in runs/signoff.csv), the hand-off views, then `make checks` |
| `make checks` | the project's own measurements, listed under "Targets"; run after `make signoff` |
| `make views` | the hand-off views of both levels into build/views: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode |
| `make lane-skew` | the per-lane skew of the flat top at SS and FF, reports in build/checks |
| `make integration-doc` | the integration guide's pin, lane, supply, clock arrival and exception tables from the final layout and the top's sign-off report |
| `make bench-top-misses` | the top bench's known misses, which fail while the fault that they show is open |

The specification is in [doc/plan.rst](doc/plan.rst), the interface in
[doc/interface.rst](doc/interface.rst), the design review in
[doc/design_review.rst](doc/design_review.rst) and the integration guide in
[doc/integration.rst](doc/integration.rst). Runs are recorded in
[runs/](runs/README.rst).
