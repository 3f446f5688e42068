# TDEC

TDEC is the compressed-stream thumbnail decoder of an IP multiviewer gateway. It
takes 32 intra-only DCT mezzanine streams (4:2:2, 8-bit, 1080p60) from four
forwarded-clock packet lanes, parses every symbol, keeps the four lowest
coefficients of each 8 x 8 block and writes a 480 x 270 UYVY tile per stream to
the frame store over AXI4. It is built in ASAP7 at 850 MHz as four hardened
channel partitions (`tdec_chan`) under an L-shaped top (`tdec_top`).

![tdec_top, routed](runs/top_layout.png)

The picture is the routed top with its four partitions (commit 0403648,
`make top-final top-picture`). The notch for the packet engine is at the upper
right, and the lane pins are on its two inner edges.

**Status: not signed off.** Both levels are routed, streamed to GDS and have
hand-off views. The partition `tdec_chan` is signed off: its whole run ends in
SIGNOFF PASS. The top is open on its static IR drop, listed under "Open", so
the block as a whole is not signed off. The top's whole run ends in SIGNOFF
OPEN with 28 checks passed. RTL is frozen at
commit 7f375c4 ([runs/rtl_freeze.rst](runs/rtl_freeze.rst)).

## Targets

Figures come from the sign-off command (`signoff`) and from the project's own
checks (`make checks`), on the layouts built from commit 0403648. SS is the
slow corner with extracted parasitics and 5% derates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core_clk, partition, setup / hold | 1.176 ns | +95.4 ps at SS / +12.3 ps at FF | sign-off of `tdec_chan` |
| core_clk, top on the partition's views, setup / hold | 1.176 ns | +129.2 ps / +3.0 ps, worst over modes and corners | sign-off of `tdec_top` |
| core_clk, flat hierarchy, setup / hold (func) | 1.176 ns | +48.1 ps at SS / +8.0 ps at FF | `make checks`, flat_timing |
| Shift mode, flat hierarchy, hold | 0 | +14.1 ps at SS / +5.2 ps at FF | `make checks`, flat_timing |
| core_clk insertion across the hierarchy | at most 595 ps | 525.1 ps | `make checks`, clock_tree |
| core_clk skew across the hierarchy | at most 100 ps | 90.9 ps | `make checks`, clock_tree |
| rx_clk insertion / skew | 595 / 80 ps | at most 284.9 / 39.5 ps | `make checks`, clock_tree |
| Lane capture clocks, per lane | within 25 ps | 0.1 ps at SS and FF | [runs/lane_skew.rst](runs/lane_skew.rst) |
| Lane pin-to-D, per lane | within 30 ps | at most 7.3 ps (SS), 7.1 ps (FF) | [runs/lane_skew.rst](runs/lane_skew.rst) |
| Gray pointer buses | 1,000 ps, skew 150 ps | 147.2 ps, 35.2 ps | `make checks`, gray_bus |
| Symbol interval of an engine | at most 2 cycles | 2 | top testbench `workload` |
| Stream switch | at most 16 cycles | 12 | top testbench `workload` |
| SLVT share | at most 32% | 3.5% partition, 4.2% top | `make checks`, slvt_share |
| Static IR drop | 1.0% partition, 2.0% top | 0.45% partition; 7.13% top (VDD), open | sign-off |
| Partition starting utilization | 54% | 54.0% (57.5% routed) | `make checks`, utilization |
| Partition size | about 26,000 cells | 28,883 synthesized | sign-off of `tdec_chan` |
| Top size without partitions | about 16,000 cells | 35,964 synthesized | `make top-synth` |
| SRAMs | 28 | 28 | floorplan |
| Coverage, lines / branches | 90% each | partition 99.7 / 99.5%, top 100 / 99.7% | sign-off, coverage |
| Mutants caught | 26 of 30, 14 of 20 | partition 27 and 17, top 27 and 18 | sign-off, mutants |

The block is larger than the statement's estimate. `ENGINES = 2` is the
setting nearest the partition estimate (one engine is about 9,000 cells). The
top holds about 4,400 registers of per-stream state that the specification
requires (BASE, PITCH, CFG and FRAMES of 32 streams and each stream's copy taken
at frame start). Nothing was added or cut to reach a size.

## Open

Each open item stands in `signoff/pending` with its figure.

- The top's static drop reads 7.13% on VDD and 6.55% on VSS against its 2.0%
  share in the whole run, worst inside `u_chan1` at the upper row's left end,
  with supply bumps on M9 in a 43.2 um checkerboard. Its whole run is
  otherwise clean: SIGNOFF OPEN with 28 checks passed, `levels` and DRC among
  them ([runs/top_signoff_final.rst](runs/top_signoff_final.rst)).
- Two shift-mode false paths inside `scan_clk`, at the partition's lane FIFO
  crossings, rest on the written reason beside them (the synchronizers are on
  no chain), with no proof or testbench assertion yet.
- Power and IR drop rest on the SRAMs' stated power and their typical-only
  timing views, so they are estimates.

## Using the repository

You need the installed sign-off command `signoff`, the flow scripts in
`$FLOW_HOME` with the ASAP7 platform, Verilator, KLayout, Python 3, and the
team's synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make test` | model self-tests, generated cases against their generator, both testbenches in the simulator |
| `make ci` | what CI runs: the above checks, the sign-off command's function checks on both levels (with coverage and mutants), the partition's flow through placement with its floorplan check and equivalence proof, and the early checks of both levels |
| `make signoff` | both levels from the sources to GDS and views, the sign-off command on each, then `make checks` |
| `make checks` | the project's own measurements, listed under "Targets" |

The specification is in [doc/plan.rst](doc/plan.rst), the interface in
[doc/interface.rst](doc/interface.rst) and the design review in
[doc/design_review.rst](doc/design_review.rst). Runs are recorded in
[runs/](runs/README.rst).
