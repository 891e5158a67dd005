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

![Routed top level, layout T16 of run S2](doc/images/capbuf_route.png)

## Release 1.1

Release 1.1 is built from commit baff4ee and adds the scan capture cycle as
a fourth timed mode (`capture`: `test_mode` 1, `scan_en` 0, `scan_clk` on
every root), timing views that carry the scan arcs, and a simulation of the
capture cycle against the RTL. Its figures come from one run of
`make signoff` on a clean checkout with an empty build folder (run S2,
2,597 s), which rebuilt both levels to GDS, the top's hold ECO included,
and gave **SIGNOFF PASS** at both levels in all four modes (`gbe`, `fe`,
`shift` and `capture`): the partition `capbuf_port` (layout P11) and the
top `capbuf` (layout T16). Every project check passed on the same routed
layouts, and nothing is listed in [signoff/pending](signoff/pending). Later
commits of the release change documents, records and the hand-off rule
only. The runs are recorded in [runs/capture.rst](runs/capture.rst), and run
S2, the hand-off views with their checksums and the time of CI in
[runs/release_1_1.rst](runs/release_1_1.rst). `signoff run --release` then
passed on both levels.

The previous release, 1.0, is built from commit af22594 and signed off in
three modes (run S1, [runs/release.rst](runs/release.rst)). CI now takes
855 s on a clean clone of commit ed5cb94 on an idle machine, against 1,596 s for release 1.0.

The table gives the targets against the results of run S2. Sign-off figures
are the sign-off command's, and the others come from the project's own
checks (`make checks` and the netlist simulations) on the routed layouts.

| Target | Limit | Measured | Source |
|---|---|---|---|
| setup, every mode, slow corner with OCV | >= 0 ns | partition +0.307 ns; top +0.197 ns (merge pick from partition 3) | sign-off, S2 |
| hold, slow and fast corners, every mode | >= 0 ns | partition +0.016 ns; top +0.024 ns | sign-off, S2 |
| flat setup across both levels, every mode | >= 0 ns | core_clk +0.477 ns, receive clocks +0.230 ns | check-flat, S2 |
| flat hold across both levels, slow and fast | >= 0 ns | +0.033 ns in every mode, capture included (fast corner) | check-flat, S2 |
| receive and APB clock insertion | <= 2.7 ns | 2.02 ns and 0.90 ns | check-clocks, S2 |
| core clock insertion, any sink, either mux input | <= 5.1 ns | 3.24 ns (gbe), 3.33 ns (fe) | check-clocks, S2 |
| skew within a domain at one level | <= 0.6 ns | receive 0.31 ns, APB 0.02 ns, core 0.30 ns (top) and 0.31 ns (partition) | check-clocks, S2 |
| core clock skew across both levels | <= 0.8 ns | 0.62 ns | check-clocks, S2 |
| partition clock pins in shift and capture | 0.70 ns and 0.55 ns (window) | scan_clk up to 0.377 ns after core_clk, core_clk up to 0.537 ns after scan_clk | check-clocks, S2 |
| clock-mux gating, both functional modes | >= 0 ns | setup +3.533 ns, hold +0.113 ns | check-clock-mux, S2 |
| time bus arrival spread | <= 4 ns | 0.98 ns | check-timebus, S2 |
| partition utilization | 52% | 51.98% | check-utilization, S2 |
| channels between partitions | <= 40 um | 38.4 um | check-utilization, S2 |
| static IR drop per rail | <= 1.5% each level | partition 0.10%, top 0.15% | sign-off, S2 |
| power on the workload, typical corner | reported | partition 9.9 mW each, top 51.8 mW with the four partitions | sign-off, S2 |
| mode switch, shortest core-root and m_axis_aclk phase | >= 4.35 ns | 4.350 ns over 76 switches and 25 core resets, no record lost or reordered | sim-mode-switch, S2 |
| core-root duty-cycle distortion | reported | +0.159 ns slow, +0.066 ns fast (gbe) | check-clocks, S2 |
| merge throughput | >= 1.0 word per cycle | 1.0 | sign-off bench, S2 |
| coverage, lines and branches | >= 90% each | partition 100.0% and 100.0%; top 99.7% and 99.6% | sign-off, S2 |
| mutants caught, all and control | >= 85% and >= 70% | partition 93.3% and 90%; top 96.7% and 100% | sign-off, S2 |
| DRC and LVS | clean | clean at both levels (0 and 0 DRC markers) | sign-off, S2 |
| scan shift through all 20 chains, no unknown control output after reset | pass | pass on the routed netlists | sim-scan, sim-reset, S2 |
| capture cycle against the RTL, five patterns | no mismatch, no unknown outside the memory read-data cones | no mismatch; partition 5,306 compared and 64 masked per pattern; top 23,381 to 23,893 compared and 256 to 768 masked | sim-capture, S2 |

The mode-switch limit is read with the fast reference at 8.70 ns, at which
4.35 ns is half a period, because an ideal 115 MHz clock already has
4.348 ns phases. The routed root's duty-cycle distortion is reported beside
it. The partition's 52% is taken, as the specification defines it, on the
synthesized cells and SRAMs before scan replacement and buffering, over the
core. Counted the same way on the routed partition (its placed cells and
SRAMs over the core) it is 63.9%, and the standard cells alone cover 53.5%
of the core less the SRAMs and their halos. The top's worst setup fell from
+0.249 ns in run S1 to +0.197 ns, now on the merge's pick from partition 3,
and the readout stream's output setup is +1.304 ns (+1.041 ns in run S1).

The clock trees of run S2 are given below: insertion at the latest sink and
skew between sinks of each domain at each level, at the slow corner, from
`check-clocks`. The fast corner's figures are about half of these.

| Domain | Level | Insertion, gbe (ns) | Skew, gbe (ns) | Insertion, fe (ns) | Skew, fe (ns) |
|---|---|---|---|---|---|
| core | top | 3.240 | 0.296 | 3.328 | 0.296 |
| core | each partition, to its own sinks | 2.919 to 3.079 | 0.312 | 3.008 to 3.167 | 0.312 |
| core | both levels together | 3.240 | 0.617 | 3.328 | 0.617 |
| receive (`rx_clk0` to `rx_clk3`) | each partition | 2.021 to 2.022 | 0.308 | 2.021 to 2.022 | 0.308 |
| APB (`pclk`) | top | 0.900 | 0.022 | 0.900 | 0.022 |
| references (`ref`) | top | 0.741 | 0.162 | 0.741 | 0.162 |

The core clock is counted from the mux input of each mode (`ref_fast` in
gbe, `ref_slow` in fe), and a partition's figures include the top's tree up
to its `core_clk` pin. `ref` is the clock mux's own flops. In shift and
capture every tree carries `scan_clk`, and the partition's two clock pins
keep to the window of its constraints (at most 0.377 and 0.537 ns against
0.70 and 0.55 ns).

## Known weaknesses

These are open and were left as they are.

| Item | Effect |
|---|---|
| Mutant 16 of the top's draw and 19, 24, 98 and 99 of the partition's survive the bench | 16, 19, 24 and 99 change a register only in cycles in which every reader is held by a reset or a valid flag; 98 moves the start of capture after an enable, which the interface leaves open (see Capture buffer: design review, row F5); no formal proof was run |
| `core_clk_sel` must stay unchanged for 200 ns after each change and after `core_rst_n` rises | a select that returns during a hand-over raises both mux enables, and the mode-switch simulation saw 2.8 ns low phases; the integration notes give the rule |
| The core clock and `m_axis_aclk` stop while `core_rst_n` is low, and the mux enable flops have no reset of their own | both references must run for two cycles with `core_rst_n` low after power-up |
| The layout's extraction gives clock nets less resistance than sign-off's (734 against 1,787 ohm on one core-tree net of T15) | a weak tree cell on a long wire reads up to 0.10 ns slower at sign-off alone; four hold endpoints of bank 7 behind such a cell are mended by a scripted ECO, and any other would show only at sign-off |
| The partition's test-mode hold on the time bus rests on the top delivering the bus at least 1.0 ns after the core clock | the top's sign-off checks it against the partition view's hold arcs; a chip that places the partition elsewhere must keep to it (integration notes) |
| The SRAM BIST pins are tied off | the memories have no test access |
| The fast-corner SRAM views are at -55 C, the cells at -40 C | hold into the SRAMs is judged at a colder corner than the logic, so those figures are estimates |
| The router's extraction gave a bank output net no wire | the layout constraints hold the bank output pins to 30 fF by estimate instead; a net that the estimate misses by more is seen only at sign-off |
| Top layout results move by tenths of a nanosecond between runs of nearly the same input; T8 did not finish detailed routing, and T13 diverged on a partition whose pins placement had moved | the same input gives the same layout to the byte (S2 rebuilt P11 and T16 exactly), but each change to the top's constraints, scripts or the partition's pins needs a new sign-off run |
| The layout's reports of each sign-off mode load both corners in one session | a generated clock's latency can mix the corners there, so those reports guide the layout and sign-off, one corner a session, decides |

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
| `make sim-scan sim-capture sim-reset sim-mode-switch` | the project's own netlist simulations, the capture cycle against the RTL among them |
| `make signoff` | every level from a clean build folder to GDS, then the sign-off command and the project's own checks (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make handoff` | the hand-off views in `build/handoff` from the routed levels and their sign-off run: GDS, LEF, Liberty of three corners, routed netlist, DEF, SPEF of each corner, one stand-alone SDC per mode and level, and the routed reports |
| `make check-handoff` | reads each hand-off SDC of the four modes with the hand-off views in a fresh timing session, and checks the scan arcs of each model; `check-handoff-case` must fail on a broken pin path and `check-handoff-scan-case` on a partition model without scan arcs |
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
