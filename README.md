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

The block is **not signed off**. Each level has passed the sign-off
command in all three modes in a run of its own: the partition in run P6
and the top in run T7, both SIGNOFF PASS. The project's flat timing check
still fails on shift-mode hold by 0.031 ns inside two partitions, and `make
signoff` has not yet been run from an empty build folder in one go. The
open item is listed in [signoff/pending](signoff/pending), and the runs
are recorded in [runs/](runs/README.rst). The figures below come from the
layouts of runs P6 and T7, built by the flow of this commit; the project's
own checks ran on those routed layouts.

| Target | Limit | Measured | Source |
|---|---|---|---|
| setup, every mode, slow corner with OCV | >= 0 ns | partition +0.754 ns; top +0.237 ns | sign-off P6, T7 |
| hold, slow and fast corners | >= 0 ns | partition +0.014 ns; top +0.004 ns | sign-off P6, T7 |
| flat setup across both levels | >= 0 ns | core_clk +0.331 ns, receive clocks +0.635 ns | check-flat, T7 |
| flat hold across both levels | >= 0 ns | -0.031 ns in shift mode at the fast corner, on 40 synchronizer D pins in partitions 0 and 1; met in both functional modes | check-flat, T7 |
| receive and APB clock insertion | <= 2.7 ns | 1.98 ns and 1.23 ns | check-clocks, T7 |
| core clock insertion, any sink, either mux input | <= 5.1 ns | 3.43 ns | check-clocks, T7 |
| skew within a domain at one level | <= 0.6 ns | receive 0.34 ns, APB 0.22 ns | check-clocks, T7 |
| core clock skew across both levels | <= 0.8 ns | 0.64 ns | check-clocks, T7 |
| clock-mux gating, both functional modes | >= 0 ns | setup +0.091 ns, hold +1.357 ns | check-clock-mux, T7 |
| time bus arrival spread | <= 4 ns | 1.32 ns | check-timebus, T7 |
| partition utilization | 52% | 52.0% | check-utilization |
| channels between partitions | <= 40 um | 38.4 um | check-utilization |
| static IR drop per rail | <= 1.5% each level | partition 0.08%, top 0.09% | sign-off P6, T7 |
| mode switch, shortest core-root phase | >= 4.35 ns | 4.350 ns, no record lost or reordered (routed netlists) | sim-mode-switch, T7 |
| core-root duty-cycle distortion | reported | +0.117 ns slow, +0.051 ns fast (gbe) | check-clocks, T7 |
| merge throughput | >= 1.0 word per cycle | 1.0 | bench |
| scan shift through all 20 chains, no unknown control output after reset | pass | pass on the routed netlists | sim-scan, sim-reset, T7 |

The mode-switch limit is read with the fast reference at 8.70 ns, at which
4.35 ns is half a period, because an ideal 115 MHz clock already has
4.348 ns phases. The routed root's duty-cycle distortion is reported beside
it.

## Known weaknesses

These are open and were left as they are.

| Item | Effect |
|---|---|
| Mutants 3, 16 and 30 of the top's draw and 18, 19, 24, 98, 99 and 100 of the partition's survive the bench | 90% of the top's draw and 100% of its control mutants are caught, but no test tells an inverted carry term of the merge's stamp difference (3) |
| The core clock stops while `core_rst_n` is low | the clock mux enables reset to 0, so logic on the core clock sees no edge during core reset |
| The SRAM BIST pins are tied off | the memories have no test access |
| The fast-corner SRAM views are at -55 C, the cells at -40 C | hold into the SRAMs is judged at a colder corner than the logic |
| Top layout results move by several tenths of a nanosecond between runs of nearly the same input | each change to the top's constraints or scripts needs a new sign-off run |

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
| `make signoff` | every level from a clean build folder to GDS, then the sign-off command and the project's own checks |
| `make handoff` | the hand-off views in `build/handoff`: GDS, LEF, Liberty of three corners, netlist, DEF and SPEF of both levels, and the constraints of each mode |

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
