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

![Routed top level of release 1.2, layout E3 of run S4](doc/images/capbuf_route.png)

## Status

The main branch holds release 2.0 in progress, which is not signed off.
It adds a memory built-in self-test on the BIST ports of all sixteen SRAMs
(specification, section 12; register map in the interface description,
section 7.5; a tester's procedure in the integration notes, section 8) and
takes the token clock mux of release 1.2 into the RTL. The layout's RC
settings take the via resistance from the technology LEF, and its
TopMetal1 tracks stand at the layer's width plus spacing.

What stands on main:

* RTL of the self-test: one sequencer in the top and a test end beside
  every SRAM, 12,332 core cycles a test by the RTL's timing (107.2 us in
  `gbe`, 493.3 us in `fe`; specification, section 12.4). The banks' first
  failing addresses are read through the sequencer, and every register
  read answers from a core copy of its address. The partition's share is
  3,733 um2 of synthesized cells in the synthesis of CI's run on commit
  6062613, which puts its utilization at 52.27% in the locked outline (the
  first synthesis, before the `enabled` register was added, gave 3,417 um2
  and 52.25%); run S5 read 52.28%.
* The bench runs every self-test case, with faults injected into the
  project's own SRAM simulation models and the rule of every `*_BIST_EN`
  checked in those models. CI on commit 0f90abe passed the sign-off
  command's design, bench, coverage and mutant checks at both levels (top
  99.5% lines and 99.4% branches, partition 99.7% and 99.6%; mutants caught
  29 of 30 and 17 of 20 in control logic at the top, 28 of 30 and 18 of 20
  in the partition; `FIGURE mbist_cycles` 12,338 at the ports).
* The deciding run S5 (commit 18a62d1, runs/release_2_0.rst) gave **SIGNOFF
  PASS** for `capbuf_port` and **SIGNOFF FAIL** for `capbuf`: setup missed
  by 0.089 ns on the register read path and a clock slew of 336 ps on one
  leaf that crossed bank row 1, and the project's clock, flat-timing and
  capture checks failed. Each miss has a fix on main since. Run S6 on
  commit 8176c4c, with those fixes, signed off the partition (+0.233 ns
  setup, +0.039 ns hold) and was stopped after 94 minutes in the top's
  detailed routing with 5,026 violations left, so the top's fixes have not
  been through a routed layout.
* Power and IR drop on the trial layouts, at the typical corner, with the
  top's figures leaving out the partitions' own power: partition 10.61 mW
  functional and 14.13 mW on the self-test, IR drop 0.081% on both; top
  15.85 mW functional and 56.42 mW on the self-test, IR drop 0.202% and
  0.204%; every drop against 1.5% per level (runs P15 and T18). Run S5 read
  10.65 mW for the partition and 58.58 mW for the top with its partitions,
  functional workload, and static IR drop of 0.061% for the partition and
  0.091% for the top (VDD, the worse rail at each level).

CI passed all eight steps in 1,498 s on a clean clone of commit 0f90abe,
with run S6 beside it on the same machine (1,113 s on an idle machine on
commit 6062613). Release 2.0's open items are listed in
[signoff/pending](signoff/pending) with their figures, and the figures
below remain those of release 1.2.

## Release 1.2

Release 1.2 is built from commit be8c5a9 and is signed off. It replaced
the core clock mux by one that passes ownership between the two
references as a token, as a functional ECO on the routed top of release
1.1 (layout E3, runs/eco.rst). Its figures come from one run of `make
signoff` on a clean checkout (run S4, 3,238 s), which gave **SIGNOFF
PASS** for `capbuf_port`, `capbuf` and its ECO configuration in all four
modes, with every project check passing, and `signoff run --release`
passed on all three configurations (runs/release_1_2.rst). That ECO
configuration is gone from main, but its locked limits file,
`signoff/capbuf_eco.limits.toml`, stays unchanged, because release 1.2's
configuration at commit be8c5a9 reads it. The previous
release, 1.1, is built from commit baff4ee (run S2, runs/release_1_1.rst).

The table gives the targets against the results of run S4 on the ECO layout
E3. Sign-off figures are the sign-off command's (`capbuf_port` for the
partition, `capbuf_eco` for the top), and the others come from the project's
own checks on the routed layouts.

| Target | Limit | Measured | Source |
|---|---|---|---|
| setup, every mode, slow corner with OCV | >= 0 ns | partition +0.307 ns; top +0.190 ns (ECO, merge pick from partition 3) and +0.197 ns (frozen T16) | sign-off, S4 |
| hold, slow and fast corners, every mode | >= 0 ns | partition +0.016 ns; top +0.024 ns (ECO and T16) | sign-off, S4 |
| flat setup across both levels, every mode | >= 0 ns | core_clk +0.477 ns, receive clocks +0.230 ns | check-flat, S4 |
| flat hold across both levels, slow and fast | >= 0 ns | +0.033 ns in every mode, capture included (fast corner) | check-flat, S4 |
| receive and APB clock insertion | <= 2.7 ns | 2.02 ns and 0.90 ns | check-clocks, S4 |
| core clock insertion, any sink, either mux input | <= 5.1 ns | 3.23 ns (gbe), 3.32 ns (fe) | check-clocks, S4 |
| skew within a domain at one level | <= 0.6 ns | receive 0.31 ns, APB 0.02 ns, core 0.30 ns (top) and 0.31 ns (partition), mux flops 0.30 ns | check-clocks, S4 |
| core clock skew across both levels | <= 0.8 ns | 0.62 ns | check-clocks, S4 |
| partition clock pins in shift and capture | 0.70 ns and 0.55 ns (window) | scan_clk up to 0.377 ns after core_clk, core_clk up to 0.537 ns after scan_clk | check-clocks, S4 |
| clock-mux gating, both functional modes | >= 0 ns | setup +3.521 ns, hold +0.136 ns | check-clock-mux, S4 |
| time bus arrival spread | <= 4 ns | 0.98 ns | check-timebus, S4 |
| partition utilization | 52% | 51.98% | check-utilization, S4 |
| channels between partitions | <= 40 um | 38.4 um | check-utilization, S4 |
| static IR drop per rail | <= 1.5% each level | partition 0.10%, top 0.15% | sign-off, S4 |
| power on the workload, typical corner | reported | partition 9.9 mW each, top 51.8 mW with the four partitions | sign-off, S4 |
| mode switch, shortest core-root and m_axis_aclk phase | >= 4.35 ns | 4.350 ns over 76 switches and 25 core resets, and over 3,936 random select changes with 8 core resets; no record lost or reordered | sim-mode-switch, S4 |
| mode switch, enables and settling | never both high; settled within 240 ns | never both high; settled at most 219.7 ns after the last change | sim-mode-switch random run, S4 |
| core clock mux | enables exclusive; switch counts as specified | proven at any reference ratio, counts proven and tight | proof-mux, S4 |
| core-root duty-cycle distortion | reported | +0.158 ns slow, +0.066 ns fast (gbe) | check-clocks, S4 |
| merge throughput | >= 1.0 word per cycle | 1.0 | sign-off bench, S4 |
| coverage, lines and branches | >= 90% each | partition 100.0% and 100.0%; top 99.7% and 99.6% | sign-off, S4 |
| mutants caught, all and control | >= 85% and >= 70% | partition 93.3% and 90%; top 96.7% and 100% | sign-off, S4 |
| DRC and LVS | clean | clean at both levels | sign-off, S4 |
| ECO: cells added, removed, moved; nets routed again | <= 28, <= 12, 0, <= 150 | 26, 12, 0, 112 | sign-off frozen, S4 |
| scan shift through all 20 chains, no unknown control output after reset | pass | pass on the routed netlists, chain 19 with 107 flops | sim-scan, sim-reset, S4 |
| capture cycle against the RTL, five patterns | no mismatch, no unknown outside the memory read-data cones | no mismatch; partition 5,306 compared and 64 masked per pattern; top 23,389 to 23,901 compared and 256 to 768 masked | sim-capture, S4 |

The mode-switch limit is read with the fast reference at 8.70 ns, at which
4.35 ns is half a period, because an ideal 115 MHz clock already has
4.348 ns phases; the testbench on the RTL checks `m_axis_aclk` against the
shorter reference phase, 4.3475 ns. The partition's 52% is taken, as the
specification defines it, on the synthesized cells and SRAMs before scan
replacement and buffering, over the core. The frozen top T16, which `make signoff` signs off beside the ECO,
gave the same figures in run S4 as in run S2.

The clock trees of the ECO layout are given below: insertion at the latest
sink and skew between sinks of each domain at each level, at the slow
corner, from `check-clocks` in run S4. The fast corner's figures are about
half of these.

| Domain | Level | Insertion, gbe (ns) | Skew, gbe (ns) | Insertion, fe (ns) | Skew, fe (ns) |
|---|---|---|---|---|---|
| core | top | 3.228 | 0.296 | 3.318 | 0.296 |
| core | each partition, to its own sinks | 2.908 to 3.067 | 0.312 | 2.997 to 3.157 | 0.312 |
| core | both levels together | 3.228 | 0.617 | 3.318 | 0.617 |
| receive (`rx_clk0` to `rx_clk3`) | each partition | 2.021 to 2.022 | 0.308 | 2.021 to 2.022 | 0.308 |
| APB (`pclk`) | top | 0.900 | 0.022 | 0.900 | 0.022 |
| references (`ref`) | top | 0.876 | 0.299 | 0.876 | 0.299 |

The core clock is counted from the mux input of each mode (`ref_fast` in
gbe, `ref_slow` in fe), and a partition's figures include the top's tree up
to its `core_clk` pin. `ref` is the clock mux's own flops, 16 of them after
the ECO. The core skew across both levels rose from 0.449 ns in run S1
(release 1.0) to 0.617 ns in run S2 (release 1.1), because the partition's core tree became 0.24 ns
shorter with its new pin order (see [runs/eco.rst](runs/eco.rst)).

## Known weaknesses

These are open and were left as they are. They describe main, and the
figures above describe release 1.2.

| Item | Effect |
|---|---|
| On main, mutants 19, 91, 95 and 102 of the top's draw and 20, 25, 98 and 99 of the partition's survive the bench | 19, 20, 25 and 99 leave a register without reset where every reader is held by a reset or a valid flag, and 98 moves the start of capture after an enable (design review, row F5). 91 and 95 (a test end's idle condition stuck at 1) and 102 (the sequencer's address register loading outside the March elements) show only on a memory whose select changes while it is busy or deselected, which the start rules never allow; no formal proof was run |
| The core clock and `m_axis_aclk` stop while `core_rst_n` is low, and the mux enable flops and select synchronizers have no reset of their own | both references must run for two cycles with `core_rst_n` low after power-up |
| The merge's release margin holds only while the core runs on the reference that matches the receive speed | with 25 MHz receive clocks and the core on `ref_fast` a frame can be discarded as stale; the specification, section 4.4, and the integration notes state it |
| The proof of the mux times the references at 4 and 18 solver steps, a ratio of 4.5 against 4.6 | the exact ratio did not finish in 400 s; the exclusive enables are proven at any ratio |
| The partition's test-mode hold on the time bus rests on the top delivering the bus at least 1.0 ns after the core clock | the top's sign-off checks it against the partition view's hold arcs; a chip that places the partition elsewhere must keep to it (integration notes) |
| The partition's rule read of a number past the table (only a scan load reaches it) is not covered by the bench | it reads 0; partition line and branch coverage stay at 99.7% and 99.6% (CI on commit 0f90abe) |
| The two-port buffers' write port is tested through its BIST set at the core clock | the self-test writes at 115 MHz (8.695 ns) in `gbe`, where the receive side writes at 125 MHz (8.0 ns) in function |
| The fast-corner SRAM views are at -55 C, the cells at -40 C | hold into the SRAMs is judged at a colder corner than the logic, so those figures are estimates |
| The top of main has no passing deciding run | run S5 missed setup by 0.089 ns on the register read path, a leaf across bank row 1 broke the clock slew (336 ps) and the core skew across both levels (0.855 ns), and the partitions' shift window, one time-bus bit's flat setup (-0.297 ns) and the capture reference failed; each has a fix on main, not yet through a deciding run. The top's detailed routing takes 11 minutes to over an hour between layouts of nearly the same input |
| Top layout results move by tenths of a nanosecond between runs of nearly the same input; T8 did not finish detailed routing, and T13 diverged on a partition whose pins placement had moved | the same input gives the same layout to the byte (S4 rebuilt P11, T16 and E3 exactly), but each change to the top's constraints, scripts or the partition's pins needs a new sign-off run |
| The layout's reports of each sign-off mode load both corners in one session | a generated clock's latency can mix the corners there, so those reports guide the layout and sign-off, one corner a session, decides |

## Running

The test command is `make ci`. It runs the sign-off command's lock,
design, bench, mutant and coverage checks on both levels side by side, the
partition flow through placement with its constraint, macro and supply
checks, the floorplan and scan check, the equivalence proof of the placed
partition against the RTL, and the early sign-off of both levels, the
partition's views written from its routed layout in between. It ends with a
count of passed and failed steps.

| Target | Content |
|---|---|
| `make ci` | the CI checks above |
| `make bench` | the testbench runs, mutants and coverage of both levels through the sign-off command |
| `make bench-sim` | the testbench runs in the four-state simulator |
| `make model` | the Murphi models of the release protocol and of the merge pipeline (needs rumur) |
| `make place-port`, `make place-top` | synthesis and placement of each level |
| `make final-port`, `make final-top` | clock tree, routing, GDS, DEF, netlist and the partition's views |
| `make checks` | the project's own layout and timing checks |
| `make sim-scan sim-capture sim-reset sim-mode-switch` | the project's own netlist simulations, the capture cycle against the RTL among them |
| `make proof-mux` | the proof of the core clock mux |
| `make bench-select-case`, `proof-mux-case`, `sim-mode-switch-random-case` | the select run, the proof and the random mode-switch run, each of which must fail on release 1.1's mux (kept in `tests/cases`) |
| `make signoff` | every level from a clean build folder to GDS, then the sign-off command on `capbuf_port` and `capbuf` and the project's own checks (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make handoff` | the hand-off views in `build/handoff`: GDS, LEF, Liberty of three corners, routed netlist, DEF, SPEF of each corner, one stand-alone SDC per mode and level, and the routed reports |
| `make check-handoff` | reads each hand-off SDC of the four modes with the hand-off views in a fresh timing session, and checks the scan arcs of each model; `check-handoff-case` must fail on a broken pin path and `check-handoff-scan-case` on a partition model without scan arcs |
| `make check-clocks-pin-case`, `check-clock-mux-case`, `sim-cases` | bad inputs that the project's checks must fail on |

Power and IR drop with the memory self-test as the workload run from the
sign-off configurations, each with its own output folder:

    signoff run signoff/capbuf_port.toml -D workload=mbist --only power,ir --out build/signoff/port_mbist
    signoff run signoff/capbuf.toml -D workload=mbist --only power,ir --out build/signoff/top_mbist

## Tools

The project needs the installed sign-off command `signoff`, which judges
every level, and OpenROAD-flow-scripts with the IHP SG13G2 platform,
OpenROAD, Yosys, Verilator and KLayout. Synthesis, layout, simulation and
equivalence run in the tools named in [tools/README.rst](tools/README.rst),
which gives their versions and the steps they run. The proof of the clock
mux needs SymbiYosys with abc, and the Murphi models rumur from Debian.

## Documents

| Document | Content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | the design, clocking, floorplan, budgets and verification plan |
| [doc/interface.rst](doc/interface.rst) | ports, registers, records and their timing |
| [doc/design_review.rst](doc/design_review.rst) | review findings, fixes and the tests that cover them |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration |
| [runs/README.rst](runs/README.rst) | the run table and the run records |
