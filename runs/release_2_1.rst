.. ----------------------------------------------------------------------------
.. release_2_1.rst  Deciding runs of release 2.1
.. ----------------------------------------------------------------------------

===========================
Capture buffer: release 2.1
===========================

1 Changes
=========

Release 2.1 mends seven defects of release 2.0 in the RTL and rebuilds both
levels from RTL to GDS. A record removed as stale with ``rec_pop`` now takes
its words out of the port buffer. A frame in progress at a receive clock loss
leaves as a discard marker counted in ``LOST`` alone. A queue entry is taken
at the SFD, so a receive reset before byte 0 counts the frame in ``LOST``. The
readout has 9 credits and a 9-entry output FIFO and carries a word in every
cycle. The APB access, the port bus data and the response registers have no
reset, the APB side ends an access from its own copy of the request toggle
and one sampled core reset flop, and the packer's write-port registers have
no reset. Each mend has a test that failed before it and passes after it
(specification, section 13.1, and the reset race bench of ``tests/races``).
The partition's synthesized area grew by 2,825 um2 to 682,282 um2, and its
utilization from 52.28% to 52.40% of the locked outline.

2 Run S9
========

Run S9 was ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit
2649aee with an empty build folder, at 8 threads for both levels. It started
at 18:14:17 UTC on 2026-12-27, took 2,140 s and ended with exit code 2.

Both levels passed sign-off in all four modes.

.. code-block:: text

   SIGNOFF PASS capbuf_port: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS capbuf: 30 passed; not applicable: lock, frozen, rebuilt, record

Two project checks failed. The core skew across both levels is the open
item of release 2.0, now 0.908 ns. The flat timing missed setup at two
synchronizer inputs of ``u_port3``'s time bus.

.. code-block:: text

   FAIL  gbe   core across both levels skew       0.908 ns, limit 0.8 (u_port2/u_buffer_low.u_macro/B_BIST_CLK to u_window.post_kept[4]$_DFFE_PP0P_/CLK)
   FAIL  gbe    setup rx_clk3      WNS   -0.583 ns  TNS     -0.729 ns      2 of  10633 endpoints failing  worst at u_port3/u_stamp.u_sync.meta[20]$_DFF_PN0_/D

The top's final report showed the top's part of that path, from the Gray
register to the partition pin, at 3.563 ns of its 3.5 ns bound. The top's
own timing passed it with the partition view's setup arc of 1.093 ns, so
only the flat timing saw the miss. Repair had built the chain from two
``sg13g2_inv_1`` and two ``sg13g2_inv_2`` behind the hold cell, at up to
0.62 ns of slew.

.. code-block:: text

        1    0.005    0.067    0.639    1.002 v hold21308/X (sg13g2_dlygate4sd3_1)
        4    0.150    0.208    0.273    1.275 v rebuffer13644/X (sg13g2_buf_4)
        1    0.057    0.374    0.417    1.691 ^ rebuffer7200/Y (sg13g2_inv_1)
        3    0.150    0.433    0.531    2.222 v rebuffer7202/Y (sg13g2_inv_2)
        1    0.093    0.622    0.742    2.964 ^ rebuffer7201/Y (sg13g2_inv_1)
        2    0.101    0.390    0.566    3.530 v rebuffer9372/Y (sg13g2_inv_2)
                      0.394    0.033    3.563 v u_port3/time_gray[20] (capbuf_port)

The routed ECO of the top already made every buffer that drives a time pin
at least ``sg13g2_buf_8``, but an inverter drove this pin, and the weak
stages before it were out of the rule's reach. From commit 32506b7 the ECO
walks each chain from a time pin back to its Gray register. The cell at the
pin gets drive 8, buffer or inverter, and every other stage at least drive
4, while repair's hold buffers stay as they are.

3 Trial T47
===========

T47 ran the new ECO on a copy of S9's build: the top's detailed routing,
routed repair and ECO again from S9's global route, then the final stage. The
ECO resized 160 cells and routed 253 nets again with no violation. Its DEF is
the one that S10 rebuilt.

====================================  ===========  ===========
Figure                                S9           T47
====================================  ===========  ===========
flat setup, ``rx_clk3``, slow corner  -0.583 ns    +0.313 ns
time bus spread at ``u_port3``        1.981 ns     0.976 ns
top setup, flow's final report        +0.289 ns    +0.285 ns
====================================  ===========  ===========

4 Run S10
=========

Run S10 was ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of
commit 32506b7 with an empty build folder, at 8 threads for both levels. It
started at 18:51:48 UTC on 2026-12-27, took 2,146 s and ended with exit
code 2. The partition's DEF and netlist are byte-identical to S9's, and the
top's DEF to T47's. The global route of the top left 58 gcell edges short of
tracks, and detailed routing started with 5,063 violations and ended with
none.

.. code-block:: text

   SIGNOFF PASS capbuf_port: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS capbuf: 30 passed; not applicable: lock, frozen, rebuilt, record
   FAIL  gbe   core across both levels skew       0.908 ns, limit 0.8 (u_port2/u_buffer_low.u_macro/B_BIST_CLK to u_window.post_kept[4]$_DFFE_PP0P_/CLK)
   PASS  gbe    setup rx_clk3      WNS    0.313 ns  TNS      0.000 ns      0 of  10633 endpoints failing  worst at u_port3/u_stamp.time_count[1]$_DFF_PN0_/D

The sign-off report's main checks read as follows, the partition first.

.. code-block:: text

   capbuf_port  PASS  slack        75 of 75 items passed, 144 s
   capbuf_port  PASS  clocks       32 of 32 items passed, 290 s
   capbuf_port  PASS  ir           2 of 2 items passed, 437 s
   capbuf_port  PASS  drc          3 of 3 items passed, 610 s
   capbuf_port  PASS  lvs          10 of 10 items passed, 210 s
   capbuf_port  figures: ... power_mw=10.538 period_ns=8.695 setup_slack_ns=0.16181 hold_slack_ns=0.053922
   capbuf       PASS  slack        99 of 99 items passed, 108 s
   capbuf       PASS  clocks       26 of 26 items passed, 225 s
   capbuf       PASS  ir           2 of 2 items passed, 356 s
   capbuf       PASS  drc          3 of 3 items passed, 1361 s
   capbuf       PASS  lvs          11 of 11 items passed, 451 s
   capbuf       figures: ... power_mw=57.121 period_ns=8.695 setup_slack_ns=0.39513 hold_slack_ns=0.061055

Every other project check passed, among them flat timing, the time bus,
the clock mux's gating, utilization and channels, TopMetal2 spacing, the
scan shift, reset, capture and mode-switch netlist simulations, the reset
race bench, the bench in the four-state simulator and the proof of the mux
with its failing cases. Release 2.1 stays not signed off while the skew
misses. The table compares S10 with run S8 of release 2.0.

====================================  ===================  ===================
Figure                                S8                   S10
====================================  ===================  ===================
partition setup, sign-off             +0.233 ns            +0.162 ns
partition hold, sign-off              +0.039 ns            +0.054 ns
top setup, sign-off                   +0.246 ns            +0.395 ns
top hold, sign-off                    +0.084 ns            +0.061 ns
flat setup, core and receive clocks   +0.330, +0.180 ns    +0.367, +0.313 ns
core skew across both levels          0.940 ns             0.908 ns
partition placed cells                23,967               24,691
top placed cells                      24,896               24,478
partition utilization (synthesis)     52.28%               52.40%
partition power, functional           10.51 mW             10.54 mW
top power, functional                 57.17 mW             57.12 mW
partition IR drop, functional         0.070%               0.059%
top IR drop, functional               0.301%               0.159%
mutants caught, top (all, control)    96.7%, 85%           96.7%, 80%
mutants caught, partition             93.3%, 90%           93.3%, 90%
bench time in Verilator, top          n/a                  35.7 s
====================================  ===================  ===================

The top's control mutants fell from 17 of 20 to 16 of 20. The new survivor,
103, holds the top's ``head_valid`` of a partition at its value during a
receive reset's drain. It shows only in a self-test start in those few
cycles, and the interface description does not say whether entries that a
receive reset is about to count as lost are queued entries for that start.

5 Self-test workload
====================

Power and IR drop with the memory self-test as the workload ran on S10's
layouts with ``-D workload=mbist --only power,ir``, each level with its own
output folder.

.. code-block:: text

   capbuf_port  PASS  power        4 of 4 items passed, 277 s
   capbuf_port  PASS  ir           2 of 2 items passed, 328 s
   capbuf_port  figures: power_mw=15.115
   capbuf       PASS  power        9 of 9 items passed, 146 s
   capbuf       PASS  ir           2 of 2 items passed, 179 s
   capbuf       figures: power_mw=107.93

The IR drop figures, 0.0628% and 0.2129%, come from each run's report.

==========  =============  ===========
Level       Power          IR drop
==========  =============  ===========
partition   15.12 mW       0.063%
top         107.93 mW      0.213%
==========  =============  ===========

6 Not run
=========

``signoff run --release``, ``make handoff`` and ``make check-handoff`` were
not run on S10's layouts, so release 2.1 has no hand-off views or
checksums. The pictures ``doc/images/capbuf_s10_route.png`` and
``doc/images/capbuf_port_s10_route.png`` were drawn from S10's DEFs by
``make image-route-top image-route-port``.

.. image:: ../doc/images/capbuf_s10_route.png

.. image:: ../doc/images/capbuf_port_s10_route.png

7 Continuous integration
========================

``.ci/run`` ran on a clean clone of commit 355bf27 with an empty home
folder, after S10, with nothing else running. It took 664 s, the install of
the Debian packages included, and every step passed.

.. code-block:: text

   PASS  lock  (1 s)
   PASS  bench  (559 s)
   PASS  flow-port  (11 s)
   PASS  check-floorplan  (2 s)
   PASS  equiv-port  (2 s)
   PASS  early-port  (21 s)
   PASS  abstract-port  (32 s)
   PASS  early-top  (32 s)
   8 passed, 0 failed
