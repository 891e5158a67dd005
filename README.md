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

![Routed top level, layout T12 of run S1](doc/images/capbuf_route.png)

## Release 1.0

Release 1.0 is built from commit af22594. Its figures come from one run of
`make signoff` on a clean checkout with an empty build folder (run S1,
88 minutes), which rebuilt both levels to GDS and gave **SIGNOFF PASS** at
both levels in all three modes: the partition `capbuf_port` (layout P7) and
the top `capbuf` (layout T12). Every project check passed on the same routed
layouts. `signoff run --release` then passed on both levels, and nothing is
listed in [signoff/pending](signoff/pending). Later commits of the release
change documents, records and the hand-off rule only. The run is recorded in
[runs/closure.rst](runs/closure.rst), and the release bars, the hand-off
views with their checksums and the time of CI in
[runs/release.rst](runs/release.rst).

The table gives the targets against the results of run S1. Sign-off figures
are the sign-off command's, and the others come from the project's own
checks (`make checks` and the netlist simulations) on the routed layouts.

| Target | Limit | Measured | Source |
|---|---|---|---|
| setup, every mode, slow corner with OCV | >= 0 ns | partition +0.877 ns; top +0.249 ns | sign-off, S1 |
| hold, slow and fast corners | >= 0 ns | partition +0.039 ns; top +0.085 ns | sign-off, S1 |
| flat setup across both levels, every mode | >= 0 ns | core_clk +0.569 ns, receive clocks +0.436 ns | check-flat, S1 |
| flat hold across both levels, slow and fast | >= 0 ns | +0.073 ns in the functional modes, +0.074 ns in shift (fast corner) | check-flat, S1 |
| receive and APB clock insertion | <= 2.7 ns | 2.02 ns and 0.99 ns | check-clocks, S1 |
| core clock insertion, any sink, either mux input | <= 5.1 ns | 3.25 ns (gbe), 3.20 ns (fe) | check-clocks, S1 |
| skew within a domain at one level | <= 0.6 ns | receive 0.32 ns, APB 0.05 ns, core 0.27 ns (top) and 0.29 ns (partition) | check-clocks, S1 |
| core clock skew across both levels | <= 0.8 ns | 0.45 ns | check-clocks, S1 |
| partition clock pins in shift | 0.70 ns and 0.55 ns (window) | scan_clk up to 0.505 ns after core_clk, core_clk up to 0.265 ns after scan_clk | check-clocks, S1 |
| clock-mux gating, both functional modes | >= 0 ns | setup +3.523 ns, hold +0.130 ns | check-clock-mux, S1 |
| time bus arrival spread | <= 4 ns | 1.58 ns | check-timebus, S1 |
| partition utilization | 52% | 51.97% | check-utilization, S1 |
| channels between partitions | <= 40 um | 38.4 um | check-utilization, S1 |
| static IR drop per rail | <= 1.5% each level | partition 0.05%, top 0.08% | sign-off, S1 |
| power on the workload, typical corner | reported | partition 10.2 mW each, top 53.3 mW with the four partitions | sign-off, S1 |
| mode switch, shortest core-root and m_axis_aclk phase | >= 4.35 ns | 4.350 ns over 76 switches and 25 core resets, no record lost or reordered | sim-mode-switch, S1 |
| core-root duty-cycle distortion | reported | +0.123 ns slow, +0.051 ns fast (gbe) | check-clocks, S1 |
| merge throughput | >= 1.0 word per cycle | 1.0 | sign-off bench, S1 |
| coverage, lines and branches | >= 90% each | partition 100.0% and 100.0%; top 99.7% and 99.6% | sign-off, S1 |
| mutants caught, all and control | >= 85% and >= 70% | partition 93.3% and 90%; top 93.3% and 100% | sign-off, S1 |
| DRC and LVS | clean | clean at both levels (0 and 0 DRC markers) | sign-off, S1 |
| scan shift through all 20 chains, no unknown control output after reset | pass | pass on the routed netlists | sim-scan, sim-reset, S1 |

The mode-switch limit is read with the fast reference at 8.70 ns, at which
4.35 ns is half a period, because an ideal 115 MHz clock already has
4.348 ns phases. The routed root's duty-cycle distortion is reported beside
it. The partition's 52% is taken, as the specification defines it, on the
synthesized cells and SRAMs before scan replacement and buffering, over the
core. Counted the same way on the routed partition (its placed cells and
SRAMs over the core) it is 64.3%, and the standard cells alone cover 54.1%
of the core less the SRAMs and their halos.

The clock trees of run S1 are given below: insertion at the latest sink and
skew between sinks of each domain at each level, at the slow corner, from
`check-clocks`. The fast corner's figures are about half of these.

| Domain | Level | Insertion, gbe (ns) | Skew, gbe (ns) | Insertion, fe (ns) | Skew, fe (ns) |
|---|---|---|---|---|---|
| core | top | 3.247 | 0.271 | 3.197 | 0.271 |
| core | each partition, to its own sinks | 3.084 to 3.132 | 0.293 | 3.034 to 3.082 | 0.293 |
| core | both levels together | 3.247 | 0.449 | 3.197 | 0.449 |
| receive (`rx_clk0` to `rx_clk3`) | each partition | 1.991 to 2.019 | 0.324 | 1.991 to 2.019 | 0.324 |
| APB (`pclk`) | top | 0.985 | 0.046 | 0.985 | 0.046 |
| references (`ref`) | top | 0.746 | 0.164 | 0.746 | 0.164 |

The core clock is counted from the mux input of each mode (`ref_fast` in
gbe, `ref_slow` in fe), and a partition's figures include the top's tree up
to its `core_clk` pin. `ref` is the clock mux's own flops. In shift mode
every tree carries `scan_clk`, and the partition's two clock pins keep to
the window of its constraints (at most 0.505 and 0.265 ns against 0.70 and 0.55 ns).

## Known weaknesses

These are open and were left as they are.

| Item | Effect |
|---|---|
| Mutants 5 and 16 of the top's draw and 19, 24, 98 and 99 of the partition's survive the bench | 16, 19, 24 and 99 change a register only in cycles in which every reader is held by a reset or a valid flag; 98 moves the start of capture after an enable, which the interface leaves open; 5 (the next-entry select of port 0) needs a backlog round on port 0, which is not written (see Capture buffer: design review, row F5) |
| `core_clk_sel` must stay unchanged for 200 ns after each change and after `core_rst_n` rises | a select that returns during a hand-over raises both mux enables, and the mode-switch simulation saw 2.8 ns low phases; the integration notes give the rule |
| The core clock and `m_axis_aclk` stop while `core_rst_n` is low, and the mux enable flops have no reset of their own | both references must run for two cycles with `core_rst_n` low after power-up |
| The timing views of both levels are written from the gigabit-mode constraints | they carry no shift-mode arcs, and capture in test mode (`test_mode` 1, `scan_en` 0) is not timed in any mode |
| The SRAM BIST pins are tied off | the memories have no test access |
| The fast-corner SRAM views are at -55 C, the cells at -40 C | hold into the SRAMs is judged at a colder corner than the logic, so those figures are estimates |
| The router's extraction gave a bank output net no wire | the layout constraints hold the bank output pins to 30 fF by estimate instead; a net that the estimate misses by more is seen only at sign-off |
| Top layout results move by tenths of a nanosecond between runs of nearly the same input, and one run (T8) did not finish detailed routing | the same input gives the same layout to the byte, but each change to the top's constraints or scripts needs a new sign-off run |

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
| `make signoff` | every level from a clean build folder to GDS, then the sign-off command and the project's own checks (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make handoff` | the hand-off views in `build/handoff` from the routed levels and their sign-off run: GDS, LEF, Liberty of three corners, routed netlist, DEF, SPEF of each corner, one stand-alone SDC per mode and level, and the routed reports |
| `make check-handoff` | reads each hand-off SDC with the hand-off views in a fresh timing session; `check-handoff-case` must fail on a broken pin path |
| `make check-clocks-pin-case`, `check-clock-mux-case`, `sim-cases` | bad inputs that the project's checks must fail on |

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
