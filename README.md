# TDEC

TDEC is the compressed-stream thumbnail decoder of an IP multiviewer gateway. It
takes 32 intra-only DCT mezzanine streams (4:2:2, 8-bit, 1080p60) from four
forwarded-clock packet lanes, parses every symbol, keeps the four lowest
coefficients of each 8 x 8 block and writes a 480 x 270 UYVY tile per stream to
the frame store over AXI4. It is built in ASAP7 at 850 MHz as four hardened
channel partitions (`tdec_chan`) under an L-shaped top (`tdec_top`).

![tdec_chan after placement](runs/chan_placed.png)

The picture is the partition after placement (commit e3559e6, run
`chan-place`): the four payload buffers and the two context memories with the
cells between them, all signal pins on the top edge.

**Status: not signed off.** The RTL, both testbenches and both levels through
placement exist. Routing, the clock trees and the whole sign-off run are open.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk period, partition placed at SS | 1.176 ns | WNS +75 ps, TNS 0, ideal clocks | `chan-place`, e3559e6 |
| core_clk period, top placed at SS | 1.176 ns | WNS +96 ps, TNS 0, on stand-in partition views | `top-place`, 0dfd231 |
| Symbol interval of an engine | at most 2 cycles | 2 | channel bench `basic`, 180b60e |
| Stream switch | at most 16 cycles | 12 to 13 | channel bench `basic`, 180b60e |
| Partition size | about 26,000 cells | 28,976 synthesized, 31,509 placed | `chan-synth`, `chan-place`, e3559e6 |
| Top size (without partitions) | about 16,000 cells | 35,964 synthesized, 39,355 placed | `top-synth`, `top-place`, 0dfd231 |
| SRAMs as placed | 28 | 28 | floorplan |
| SLVT share | at most 32% | 3.1% partition, 3.7% top, placed | `chan-place`, `top-place` |
| Partition starting utilization | 54% | 54.0% | `chan-floorplan` |
| Lane pin-to-D spread, partition | within 30 ps | 2.2 ps, placed | `chan-place` |
| Gray pointer buses | 1,000 ps, 150 ps skew | 450 ps, 3 ps, placed | `chan-place` |
| core_clk insertion and skew | 595 ps, 100 ps | not measured yet | |
| rx_clk insertion, skew, lane clusters | 595, 80, 25 ps | not measured yet | |
| Static IR drop | 1.0% partition, 2.0% top | not measured yet | |

The block comes out larger than the statement's estimate: 28,976 cells a
partition against about 26,000, and 35,964 at the top against about 16,000.
`ENGINES = 2` is the setting nearest the partition estimate (one engine is
about 9,000 cells). The top holds about 4,400 registers of per-stream state that
the specification requires (BASE, PITCH, CFG and FRAMES of 32 streams and each
stream's copy taken at frame start). Nothing was added or cut to reach a size.

## Open

- Routing, clock trees, GDS, hand-off views and a whole sign-off run at both
  levels.
- The project's own measurements of clock insertion and skew across the
  hierarchy, lane skew at SS and FF, flat timing, scan shift and the four-state
  check.
- Coverage and mutants.

## Using the repository

You need the installed sign-off command `signoff`, the flow scripts in
`$FLOW_HOME` with the ASAP7 platform, Verilator, Python 3, and the team's
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make test` | model self-tests, generated cases against their generator, both testbenches in the simulator |
| `make ci` | what CI runs: the above checks, the sign-off command's function checks on both levels, the partition's flow through placement with its floorplan check and equivalence proof, and the early checks of both levels |
| `make chan-place`, `make top-place` | a level through placement, in `build/` |

The specification is in [doc/plan.rst](doc/plan.rst), the interface in
[doc/interface.rst](doc/interface.rst) and the design review in
[doc/design_review.rst](doc/design_review.rst). Runs are recorded in
[runs/](runs/).
