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

![Routed top level of release 2.2, layout of run S13](doc/images/capbuf_s13_route.png)

## Status

Release 2.2 is built from commit 23d67c8 and is **signed off**. One run of
`make signoff` on a clean checkout (run S13, runs/core_skew.rst) gave
**SIGNOFF PASS** for `capbuf_port` and `capbuf` in all four modes, and every
project check passed. The top's clock tree keeps its trunks on Metal5 and
TopMetal1, is built from a fixed list of buffers and inverters, and the flow
checks its balance across both levels on the global routes before detailed
routing, which brought the core clock skew across both levels from 1.054 ns
(run S12) to 0.655 ns. The later commits change only comments, documents
and run records. The release bars (`signoff run --release`) passed at both
levels on S13's layouts, and the hand-off views are built from S13 and
checked.

Release 2.2 mends three defects of release 2.1 and rebuilds both levels.

* An incomplete queue head shows the stamp of its SFD and a complete one the
  stamp of byte 0, never a mix of the two. The stamp bits of an entry hold
  still from its allocation until it is reused, and byte 0's low stamp bits
  reach the core side in a field that is read only behind the complete
  pointer.
* A frame cut by a receive clock loss is counted in `LOST` alone, also when
  its completion crosses in the cycle of the loss or one cycle before it.
* The core half of the APB handshake takes the link reset at core clock
  edges, and the request toggle crosses through three stages, so that every
  register of a write takes it or none does.

The memory built-in self-test of release 2.0 is unchanged. It runs 12,332
core cycles by the RTL's timing (specification, section 12.4), and the bench
counts 12,347 at the ports (`FIGURE mbist_cycles`, run S13), which includes the APB
accesses that start and poll it. Power at the typical corner and static IR
drop, against 1.5% per level, are given below (run S13 for the functional
workload and the top's self-test run on S13's layout, runs/core_skew.rst,
sections 3 and 4; the partition's self-test run on S12's layout, which S13
rebuilt to the byte, runs/release_2_2.rst, section 5; the top's power counts
its partitions and banks).

| Workload | Partition power | Partition IR drop | Top power | Top IR drop |
|---|---|---|---|---|
| functional (`workload`) | 10.74 mW | 0.078% | 58.40 mW | 0.195% |
| memory self-test (`mbist`) | 15.31 mW | 0.080% | 108.78 mW | 0.249% |

CI passed all eight steps in 1,201 s on a clean clone of commit 03ffffe with
an empty home folder, beside the release runs (runs/core_skew.rst, section
8).

Previous releases, each buildable from its own commit: release 2.1 from
32506b7 (not signed off, run S10, runs/release_2_1.rst), release 2.0 from
cd98ff9 (not signed off, run S8, runs/release_2_0.rst), release 1.2 from
be8c5a9 (signed off, run S4, runs/release_1_2.rst), and release 1.1 from
baff4ee (signed off, run S2, runs/release_1_1.rst). Release 1.2's
configuration reads `signoff/capbuf_eco.limits.toml`, which stays in
`signoff/` unchanged although no configuration on main includes it.

## Release 2.2

The table gives the targets against the results of run S13. Sign-off
figures are the sign-off command's, and the others come from the project's
own checks on S13's routed layouts.

| Target | Limit | Measured | Source |
|---|---|---|---|
| setup, every mode, slow corner with OCV | >= 0 ns | partition +0.118 ns; top +0.124 ns | sign-off, S13 |
| hold, slow and fast corners, every mode | >= 0 ns | partition +0.063 ns; top +0.076 ns | sign-off, S13 |
| flat setup across both levels, every mode | >= 0 ns | core_clk +0.292 ns, receive clocks +0.454 ns | check-flat, S13 |
| flat hold across both levels, slow and fast | >= 0 ns | +0.099 ns | check-flat, S13 |
| receive and APB clock insertion | <= 2.7 ns | 2.15 ns and 1.20 ns | check-clocks, S13 |
| core clock insertion, any sink, from the mode's mux input | <= 5.1 ns | 4.26 ns (gbe and fe) | check-clocks, S13 |
| skew within a domain at one level | <= 0.6 ns | receive 0.27 ns, APB 0.03 ns, core 0.40 ns (top) and 0.28 ns (partition), mux flops 0.25 ns | check-clocks, S13 |
| core clock skew across both levels | <= 0.8 ns | 0.655 ns (u_port2's `B_CLK` to `u_registers.cfg_wdata[27]`); 0.391 ns estimated on the global routes | check-clocks and the flow's balance check, S13 |
| clock-tree slew | Liberty's limit | worst 0.126 ns against 0.595 ns | check-clocks, S13 |
| clock-mux gating, both functional modes | >= 0 ns | setup +3.527 ns (slow corner), hold +0.146 ns (fast corner) | check-clock-mux, S13 |
| time bus arrival spread | <= 4 ns | 0.94 ns | check-timebus, S13 |
| partition utilization | 52% | 52.38% | check-utilization, S13 |
| channels between partitions | <= 40 um | 38.4 um | check-utilization, S13 |
| static IR drop per rail | <= 1.5% each level | partition 0.08%, top 0.20% (functional), 0.08% and 0.25% (self-test) | sign-off, S13 and self-test runs |
| mode switch, shortest core-root and m_axis_aclk phase | >= 4.35 ns | 4.350 ns over 76 switches and 25 core resets, and over 4,004 random select changes with 8 core resets; no record lost or reordered | sim-mode-switch, S13 |
| mode switch, enables and settling | never both high; settled within 240 ns | never both high; no settling error in 1,600 windows | sim-mode-switch random run, S13 |
| core clock mux | enables exclusive; switch counts as specified | proven at any reference ratio, counts proven and tight | proof-mux, S13 |
| merge throughput | >= 1.0 word per cycle | 1.0 | sign-off bench, S13 |
| coverage, lines and branches | >= 90% each | partition 99.7% and 99.6%; top 99.5% and 99.4% | sign-off, S13 |
| mutants caught, all and control | >= 85% and >= 70% | partition 93.3% and 90%; top 96.7% and 80% | sign-off, S13 |
| DRC and LVS | clean | clean at both levels | sign-off, S13 |
| scan shift through all 20 chains, no unknown control output after reset | pass | pass on the routed netlists | sim-scan, sim-reset, S13 |
| capture cycle against the RTL, five patterns | no mismatch, no unknown outside the memory read-data cones | no mismatch; partition 5,338 compared and 64 masked per pattern; top 24,070 to 24,582 compared and 256 to 768 masked | sim-capture, S13 |
| reset races at the APB crossing, 18 cases | write with its data in every register or not at all; no OKAY in core reset | pass | sim-races, S13 |
| stamp loads of incomplete queue entries, gigabit and fast Ethernet | no stamp bit loaded in the cycle it changes | none in any partition | sim-stamps, S13 |

The partition's 52% is taken, as the specification defines it, on the
synthesized cells and SRAMs before scan replacement and buffering, over the
core. The mode-switch limit is read with the fast reference at 8.70 ns, at
which 4.35 ns is half a period.

## Known weaknesses

These are open and were left as they are. They describe release 2.2 as run S13 built it.

| Item | Effect |
|---|---|
| Mutants 21, 91, 95, 102 and 103 of the top's draw and 20, 24, 99 and 100 of the partition's survive the bench (runs S12, S12R and S13) | 21, 20, 24 and 100 leave a register without reset where every reader is held by a reset or a valid flag, and 99 moves the start of capture after an enable (design review, row F5). 91 and 95 (a test end's idle condition stuck at 1) and 102 (the sequencer's address register loading outside the March elements) show only on a memory whose select changes while it is busy or deselected, which the start rules never allow; no formal proof was run. 103 keeps a partition's `head_valid` up during a receive reset's drain, which shows only in a self-test start in those few cycles, and the interface description does not say whether entries that the reset is about to count as lost are queued entries for that start |
| The core clock and `m_axis_aclk` stop while `core_rst_n` is low, and the mux enable flops and select synchronizers have no reset of their own | both references must run for two cycles with `core_rst_n` low after power-up |
| The merge's release margin holds only while the core runs on the reference that matches the receive speed | with 25 MHz receive clocks and the core on `ref_fast` a frame can be discarded as stale; the specification, section 4.4, and the integration notes state it |
| The proof of the mux times the references at 4 and 18 solver steps, a ratio of 4.5 against 4.6 | the exact ratio did not finish in 400 s; the exclusive enables are proven at any ratio |
| The partition's test-mode hold on the time bus rests on the top delivering the bus at least 1.0 ns after the core clock | the top's sign-off checks it against the partition view's hold arcs; a chip that places the partition elsewhere must keep to it (integration notes) |
| The partition's rule read of a number past the table (only a scan load reaches it) is not covered by the bench | it reads 0; partition line and branch coverage stay at 99.7% and 99.6% (CI on commit 0f90abe) |
| The two-port buffers' write port is tested through its BIST set at the core clock | the self-test writes at 115 MHz (8.695 ns) in `gbe`, where the receive side writes at 125 MHz (8.0 ns) in function |
| The fast-corner SRAM views are at -55 C, the cells at -40 C | hold into the SRAMs is judged at a colder corner than the logic, so those figures are estimates |
| The core clock skew across both levels reads 0.655 ns against 0.8 ns (run S13), and the balance check on the global routes read 0.391 ns | the trunks without the wider routing rule extract about a third more capacitance than the global routes estimate, so the top's registers come out later once routed; the check keeps 0.30 ns below the limit for it, a figure from one layout (trial T58). With the wider rule on half the tree's levels, trial T60 read 0.445 ns but missed setup by 5 ps at the merge, whose paths from the partitions gain from a later top (runs/core_skew.rst) |
| A receive clock pause of 32 core cycles or more between a frame's SFD and its byte 0 | the queue entry carries byte 0's stamp as its 5 low bits beside the SFD's full stamp, so the record's stamp then lies between the SFD's and byte 0's time counts rather than at byte 0's (interface description, section 4.2) |
| `apb_psel` held high while `apb_presetn` is low | the APB side returns to its idle phase at once, and its access registers, which have no reset, can load the bus again in the two or three core cycles before the core sees the link reset, while the core may still perform the held access; APB3 keeps `apb_psel` low in reset, and no test drives it high there |
| The twelve bench runs take 39 to 60 s together in Verilator, depending on the machine's load (60 s in run S13, beside the partition's sign-off and the top's layout) | the sign-off command asks for less than 40 s, since gate simulation and mutants repeat the runs, and notes the excess; no check failed on it |
| Top layout results move by tenths of a nanosecond between runs of nearly the same input; T8 did not finish detailed routing, and T13 diverged on a partition whose pins placement had moved | the same input gives the same layout to the byte (S4 rebuilt P11, T16 and E3 exactly, and S13 rebuilt S12's partition and T58's top), but each change to the top's constraints, scripts or the partition's pins needs a new sign-off run |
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
