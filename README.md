# Capture buffer

The capture buffer is the time-ordered capture path of a four-port
industrial Ethernet tap analyzer. It takes four GMII receive streams, stamps
and filters each frame by match rules, merges the frames of all ports into
timestamp order and keeps them as records in a 32 KB capture memory around
a four-stage trigger. A host DMA engine reads the records over a 64-bit
AXI4-Stream, and the block is controlled over APB3. It is built in IHP
SG13G2 at a 115 MHz core clock as two hardened levels: the port partition
`capbuf_port`, placed four times, and the top `capbuf`, with 16 SRAMs in
all.

![Routed top level](doc/images/capbuf_route.png)

## Status

The block is **not signed off**. Both levels are synthesized, placed,
routed and streamed to GDS, and the sign-off command has run in full on
both. The partition passes every check but mutants, whose new tests are in
progress. The top still misses setup by 0.25 ns on one path and hold in
shift mode by 1.34 ns, and it has 7 ports without a buffer. Each miss is
listed in [signoff/pending](signoff/pending), and the runs are recorded in
[runs/](runs/README.rst). The figures below come from the layouts built by
the flow of commit 3030097 (runs P4 and T3, and T4 where noted); the
project's own checks ran on the routed partition and top.

| Target | Limit | Measured | Source |
|---|---|---|---|
| setup, every mode, slow corner with OCV | >= 0 ns | partition +0.754 ns; top -0.251 ns (T3), +0.337 ns by the flow on T4, not yet judged | sign-off P4, T3 |
| hold, slow and fast corners | >= 0 ns | partition +0.014 ns; top -1.344 ns in shift mode (T3) | sign-off P4, T3 |
| flat setup across both levels | >= 0 ns | core_clk +0.226 ns, readout +1.41 ns; receive clocks -0.34 ns on GMII inputs and time-bus synchronizers | check-flat |
| receive and APB clock insertion | <= 2.7 ns | 1.97 ns and 0.98 ns | check-clocks |
| core clock insertion, any sink, either mux input | <= 5.1 ns | 3.37 ns | check-clocks |
| skew within a domain at one level | <= 0.6 ns | receive 0.34 ns, APB 0.04 ns | check-clocks |
| core clock skew across both levels | <= 0.8 ns | 0.52 ns | check-clocks |
| time bus arrival spread | <= 4 ns | 2.17 ns | check-timebus |
| partition utilization | 52% | 52.0% | check-utilization |
| channels between partitions | <= 40 um | 38.4 um | check-utilization |
| static IR drop per rail | <= 1.5% each level | partition 0.08% (P3) | sign-off |
| mode switch, shortest core-root phase | >= 4.35 ns | 4.350 ns, no record lost or reordered (routed netlists) | sim-mode-switch |
| core-root duty-cycle distortion | reported | +0.154 ns slow, +0.066 ns fast (gbe) | check-clocks |
| merge throughput | >= 1.0 word per cycle | 1.0 | bench |
| scan shift through all 20 chains, no unknown control output after reset | pass | pass on the routed netlists | sim-scan, sim-reset |

The mode-switch limit is read with the fast reference at 8.70 ns, at which
4.35 ns is half a period, because an ideal 115 MHz clock already has
4.348 ns phases. The routed root's duty-cycle distortion is reported beside
it.

## Running

The test command is `make ci`. It runs the sign-off command's lock, design,
bench, mutant and coverage checks, the partition flow through placement with its
constraint, macro and supply checks, the floorplan and scan check, the
equivalence proof of the placed partition against the RTL, and the early
sign-off of both levels, the partition's views written from its routed
layout in between. It ends with a count of passed and failed steps.

| Target | Content |
|---|---|
| `make ci` | the CI checks above |
| `make bench` | the testbench runs, mutants and coverage through the sign-off command |
| `make bench-sim` | the testbench runs in the four-state simulator |
| `make model` | the Murphi models of the release protocol and of the merge pipeline (needs rumur) |
| `make place-port`, `make place-top` | synthesis and placement of each level |
| `make final-port`, `make final-top` | clock tree, routing, GDS, DEF, netlist and the partition's views |
| `make checks` | the project's own layout and timing checks |
| `make sim-scan sim-reset sim-mode-switch` | the project's own netlist simulations |
| `make signoff` | every level from a clean build folder to GDS, then the sign-off command |

## Tools

The project needs the installed sign-off command `signoff`, which judges
every level, and OpenROAD-flow-scripts with the IHP SG13G2 platform,
OpenROAD, Yosys, Verilator and KLayout. Synthesis, layout, simulation and
equivalence run in the tools named in [tools/README.rst](tools/README.rst),
which gives their versions and the steps they run. The Murphi models need
rumur from Debian.

## Documents

| Document | Content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | the design, clocking, floorplan, budgets and verification plan |
| [doc/interface.rst](doc/interface.rst) | ports, registers, records and their timing |
| [doc/design_review.rst](doc/design_review.rst) | review findings, fixes and the tests that cover them |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration |
| [runs/README.rst](runs/README.rst) | the run table and the run records |
