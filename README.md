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

![Routed top level of release 2.1, layout of run S10](doc/images/capbuf_s10_route.png)

## Status

Release 2.1 is built from commit 32506b7 and is **not signed off**. One run
of `make signoff` on a clean checkout (run S10, runs/release_2_1.rst) gave
**SIGNOFF PASS** for `capbuf_port` and `capbuf` in all four modes, and every
project check passed except one: the core clock skew across both levels is
0.908 ns against 0.8 ns (`check-clocks`). It stays in
[signoff/pending](signoff/pending) with that figure and the three attempts
of release 2.0. `signoff run --release`, `make handoff` and `make
check-handoff` were not run on S10's layouts.

Release 2.1 mends seven defects of release 2.0 and rebuilds both levels.

* A record removed as stale with `rec_pop` takes its words out of the port
  buffer, so the port's later records carry their own data.
* A frame in progress at a receive clock loss leaves as a discard marker,
  counted in `LOST` alone.
* A queue entry is taken at the SFD, so a receive reset between the SFD and
  byte 0 counts the frame in `LOST`.
* The readout has 9 credits and a 9-entry output FIFO, and carries a word in
  every cycle while `m_axis_tready` is 1 (specification, section 6.3).
* The APB access, the port bus data and the response registers have no
  reset, so a write that a reset meets is performed with its data or not at
  all.
* The APB side ends an access from its own copy of the request toggle and
  one flop that samples the core reset, so an access in core reset never
  ends with OKAY.
* The packer's registers on the buffers' write port have no reset, so a
  receive reset never changes a buffer input between two receive edges.

The memory built-in self-test of release 2.0 is unchanged. It runs 12,332
core cycles by the RTL's timing (specification, section 12.4), and the bench
counts 12,338 at the ports (`FIGURE mbist_cycles`). Power at the typical
corner and static IR drop, against 1.5% per level, are given below (sign-off
on S10's layouts; the top's power counts its partitions and banks).

| Workload | Partition power | Partition IR drop | Top power | Top IR drop |
|---|---|---|---|---|
| functional (`workload`) | 10.54 mW | 0.059% | 57.12 mW | 0.159% |
| memory self-test (`mbist`) | 15.12 mW | 0.063% | 107.93 mW | 0.213% |

CI passed all eight steps in 664 s on a clean clone of commit 355bf27 with
an empty home folder (runs/release_2_1.rst, section 7).

Previous releases, each buildable from its own commit: release 2.0 from
cd98ff9 (not signed off, run S8, runs/release_2_0.rst), release 1.2 from
be8c5a9 (signed off, run S4, runs/release_1_2.rst), and release 1.1 from
baff4ee (signed off, run S2, runs/release_1_1.rst). Release 1.2's
configuration reads `signoff/capbuf_eco.limits.toml`, which stays in
`signoff/` unchanged although no configuration on main includes it.

## Release 2.1

The table gives the targets against the results of run S10. Sign-off
figures are the sign-off command's, and the others come from the project's
own checks on the routed layouts.

| Target | Limit | Measured | Source |
|---|---|---|---|
| setup, every mode, slow corner with OCV | >= 0 ns | partition +0.162 ns; top +0.395 ns | sign-off, S10 |
| hold, slow and fast corners, every mode | >= 0 ns | partition +0.054 ns; top +0.061 ns | sign-off, S10 |
| flat setup across both levels, every mode | >= 0 ns | core_clk +0.367 ns, receive clocks +0.313 ns | check-flat, S10 |
| flat hold across both levels, slow and fast | >= 0 ns | +0.100 ns (fast corner, core_clk, shift and capture) | check-flat, S10 |
| receive and APB clock insertion | <= 2.7 ns | 2.15 ns and 1.02 ns | check-clocks, S10 |
| core clock insertion, any sink, from the mode's mux input | <= 5.1 ns | 3.75 ns (gbe), 3.64 ns (fe) | check-clocks, S10 |
| skew within a domain at one level | <= 0.6 ns | receive 0.32 ns, APB 0.03 ns, core 0.46 ns (top) and 0.29 ns (partition), mux flops 0.40 ns | check-clocks, S10 |
| core clock skew across both levels | <= 0.8 ns | **0.908 ns, missed** (u_port2's `B_BIST_CLK` to a top register) | check-clocks, S10 |
| partition clock pins in shift and capture | 0.70 ns and 1.10 ns (window) | scan_clk up to 0.574 ns after core_clk, core_clk up to 0.230 ns after scan_clk | check-clocks, S10 |
| clock-tree slew | Liberty's limit | worst 0.128 ns against 0.595 ns | check-clocks, S10 |
| clock-mux gating, both functional modes | >= 0 ns | setup +3.544 ns (slow corner), hold +0.136 ns (fast corner) | check-clock-mux, S10 |
| time bus arrival spread | <= 4 ns | 0.98 ns | check-timebus, S10 |
| partition utilization | 52% | 52.40% | check-utilization, S10 |
| channels between partitions | <= 40 um | 38.4 um | check-utilization, S10 |
| static IR drop per rail | <= 1.5% each level | partition 0.06%, top 0.16% (functional), 0.06% and 0.21% (self-test) | sign-off, S10 |
| mode switch, shortest core-root and m_axis_aclk phase | >= 4.35 ns | 4.350 ns over 76 switches and 25 core resets, and over 3,959 random select changes with 8 core resets; no record lost or reordered | sim-mode-switch, S10 |
| mode switch, enables and settling | never both high; settled within 240 ns | never both high; settled at most 219.967 ns after the last change | sim-mode-switch random run, S10 |
| core clock mux | enables exclusive; switch counts as specified | proven at any reference ratio, counts proven and tight | proof-mux, S10 |
| merge throughput | >= 1.0 word per cycle | 1.0 | sign-off bench, S10 |
| coverage, lines and branches | >= 90% each | partition 99.7% and 99.6%; top 99.5% and 99.4% | sign-off, S10 |
| mutants caught, all and control | >= 85% and >= 70% | partition 93.3% and 90%; top 96.7% and 80% | sign-off, S10 |
| DRC and LVS | clean | clean at both levels | sign-off, S10 |
| scan shift through all 20 chains, no unknown control output after reset | pass | pass on the routed netlists | sim-scan, sim-reset, S10 |
| capture cycle against the RTL, five patterns | no mismatch, no unknown outside the memory read-data cones | no mismatch; partition 5,373 compared and 64 masked per pattern; top 24,209 to 24,721 compared and 256 to 768 masked | sim-capture, S10 |
| reset races at the APB crossing, 11 cases | write with its data or not at all; no OKAY in core reset | pass | sim-races, S10 |

The partition's 52% is taken, as the specification defines it, on the
synthesized cells and SRAMs before scan replacement and buffering, over the
core. The mode-switch limit is read with the fast reference at 8.70 ns, at
which 4.35 ns is half a period.

## Known weaknesses

These are open and were left as they are. They describe release 2.1.

| Item | Effect |
|---|---|
| Mutants 21, 91, 95, 102 and 103 of the top's draw and 20, 24, 99 and 100 of the partition's survive the bench (run S10) | 21, 20, 24 and 100 leave a register without reset where every reader is held by a reset or a valid flag, and 99 moves the start of capture after an enable (design review, row F5). 91 and 95 (a test end's idle condition stuck at 1) and 102 (the sequencer's address register loading outside the March elements) show only on a memory whose select changes while it is busy or deselected, which the start rules never allow; no formal proof was run. 103 keeps a partition's `head_valid` up during a receive reset's drain, which shows only in a self-test start in those few cycles, and the interface description does not say whether entries that the reset is about to count as lost are queued entries for that start |
| The core clock and `m_axis_aclk` stop while `core_rst_n` is low, and the mux enable flops and select synchronizers have no reset of their own | both references must run for two cycles with `core_rst_n` low after power-up |
| The merge's release margin holds only while the core runs on the reference that matches the receive speed | with 25 MHz receive clocks and the core on `ref_fast` a frame can be discarded as stale; the specification, section 4.4, and the integration notes state it |
| The proof of the mux times the references at 4 and 18 solver steps, a ratio of 4.5 against 4.6 | the exact ratio did not finish in 400 s; the exclusive enables are proven at any ratio |
| The partition's test-mode hold on the time bus rests on the top delivering the bus at least 1.0 ns after the core clock | the top's sign-off checks it against the partition view's hold arcs; a chip that places the partition elsewhere must keep to it (integration notes) |
| The partition's rule read of a number past the table (only a scan load reaches it) is not covered by the bench | it reads 0; partition line and branch coverage stay at 99.7% and 99.6% (CI on commit 0f90abe) |
| The two-port buffers' write port is tested through its BIST set at the core clock | the self-test writes at 115 MHz (8.695 ns) in `gbe`, where the receive side writes at 125 MHz (8.0 ns) in function |
| The fast-corner SRAM views are at -55 C, the cells at -40 C | hold into the SRAMs is judged at a colder corner than the logic, so those figures are estimates |
| The core clock skew across both levels is 0.908 ns against 0.8 ns (run S10) | the top's latest register is clocked 3.754 ns after the mux input and the earliest partition sink, a two-port buffer's clock pin, 0.908 ns before it. A delay at the partitions' clock pins closes the gap only by as much setup as the merge's paths from the partitions have, so the skew stays over the limit (release 2.0's attempts, runs/release_2_0.rst, section 6) |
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
| `make sim-races` | the reset race bench on the RTL (`tests/races`), with the two clears of one reset on either side of a clock edge at the APB crossing, or one register of a write taking its qualifier late |
| `make sim-stamps` | the workload and fast testbench runs on the RTL with the stamp load checker (`tests/stamps`) in each partition, which fails when the head or next register loads stamp bits of an incomplete entry that the receive side changed in that core cycle |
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
