.. ----------------------------------------------------------------------------
.. release_2_2.rst  Deciding runs of release 2.2
.. ----------------------------------------------------------------------------

===========================
Capture buffer: release 2.2
===========================

1 Changes
=========

Release 2.2 mends three defects of release 2.1 in the RTL and rebuilds both
levels from RTL to GDS.

* The stamp bits of a queue entry hold the SFD's time count from the
  allocation until the entry is reused. Byte 0's stamp reaches the core side
  as its 5 low bits, in a field that the head register reads only behind the
  complete pointer, and the head register rebuilds the full stamp. The
  entry's rule fields, which follow from the hit vector, and its word count,
  which follows from the length and the slice size, make room for those bits,
  so the entry is one bit narrower than before. The first form of this mend
  kept the word count in the entry, and synthesis at 8 threads put the
  partition at 52.60% of the locked outline, over the 52.5% that the target
  allows. Taking the word count out of the entry brought it to 52.38%.
* A completion that crosses in the cycle in which the head is marked lost, or
  a cycle before, is counted in ``LOST`` alone.
* The core half of the APB handshake takes the link reset at core clock
  edges, through a two-flop synchronizer that only the core reset clears, and
  the request toggle crosses through three stages, so that the core sees a
  link reset before the toggle's clear. The APB half samples its link reset
  into one flop, as it already did the core reset.

Each mend has a test that failed before it: the stamp load check
(``make sim-stamps``), the ``loss_return`` sweep of the enable run, and seven
new cases of the reset race bench. The partition synthesizes to 668,925 um2
without buffers, 52.38% of the locked outline (52.40% in release 2.1).

2 Run S11
=========

Run S11 was ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of
commit 057b9cf with an empty build folder, at 8 threads for both levels. It
started at 22:51:46 UTC on 2026-12-27, took 2,894 s and ended with exit
code 2. A mutant run of the top's RTL shared the machine with it for its
first 20 minutes, which is why it took longer than S10.

Both levels passed sign-off in all four modes.

.. code-block:: text

   SIGNOFF PASS capbuf_port: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS capbuf: 30 passed; not applicable: lock, frozen, rebuilt, record
   capbuf_port  PASS  slack        75 of 75 items passed, 216 s
   capbuf_port  PASS  drc          3 of 3 items passed, 820 s
   capbuf_port  figures: setup_slack_ns=0.117829 hold_slack_ns=0.063435 power_mw=10.74
   capbuf       PASS  slack        99 of 99 items passed, 276 s
   capbuf       PASS  drc          3 of 3 items passed, 1884 s
   capbuf       figures: setup_slack_ns=0.138164 hold_slack_ns=0.067265 power_mw=58.19

S11's routed top is drawn below. Its partition's DEF is byte-identical to
S12's, drawn in section 7.

.. image:: ../doc/images/capbuf_s11_route.png

Every project check passed but one, the capture-cycle simulation of the
top. The core skew across both levels, open since release 2.0, came to
0.481 ns in this layout, within its 0.8 ns limit.

.. code-block:: text

   PASS  gbe   core across both levels skew       0.481 ns, limit 0.8 (u_port0/u_buffer_low.u_macro/B_CLK to u_registers.cfg_wdata[10]$_DFF_P_/CLK)
   ERROR: tests/capture/capture_reference.sv:115: capbuf reference pattern random1: u_output_fifo.m_axis_tdata[32]$_DFFE_PP0P_ (chain 17, cell 320, register u_output_fifo.m_axis_tdata[32]) unknown with known read data
   ERROR: tests/capture/capture_reference.sv:140: capbuf reference pattern random1: 65 next values unknown or moved outside the read data cones
   FAIL capture_top_tb, see .../build/sim/capture/top/reference.log

The RTL reference of the capture cycle gave 65 unknown next values in one of
the five patterns, every one an output register of the readout FIFO
(``m_axis_tdata`` and ``m_axis_tlast``). The FIFO has 9 entries since
release 2.1, and its read multiplexer indexed them with a 4-bit index, which
the RTL reads as unknown for the values 9 to 15. Only a scan load gives such
an index, and the pattern random1 loaded one now that the top's chains were
ordered anew. The netlist captures a known value there, so the check could
not compare. From commit 2a3b355 the FIFO reads its head word by an AND-OR
select that gives 0 for those values, as the queue's read ports already do.

The top's mutant draw of this RTL left two new survivors, both in tests
rather than in the design: mutant 5 inverts one carry term of the age of
port 1's head, which matters only for a stamp just below a multiple of 2^21
once the count has passed it, and mutant 6 holds port 0's count of a frame
ended by a disable at 0. The release-margin test now holds the margin on
every port as the count passes such a multiple (``margin_ports``, workload
run), and every port is disabled in mid-frame with its counters checked
(``disable_lost``, select run). Both mutants fail the bench built with these
tests.

3 Run S12
=========

Run S12 was ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of
commit f0fc93c with an empty build folder, at 8 threads for both levels. It
started at 23:50:03 UTC on 2026-12-27, took 2,660 s and ended with exit
code 2. A first start from commit 2a3b355, a minute earlier, was stopped
before synthesis ended, so that the run would hold the two new tests. The partition's RTL is that of S11, and its layout came out the same
(24,117 placed cells, the same slacks). The top's global route left 3 gcell
edges short of tracks, detailed routing started with 10,108 violations and
ended with none, and the routed ECO added 20 delay cells and resized 143
cells of the time bus chains.

Both levels passed sign-off in all four modes.

.. code-block:: text

   SIGNOFF PASS capbuf_port: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS capbuf: 30 passed; not applicable: lock, frozen, rebuilt, record

The sign-off report's main checks read as follows, the partition first.

.. code-block:: text

   capbuf_port  PASS  slack        75 of 75 items passed, 252 s
   capbuf_port  PASS  clocks       32 of 32 items passed, 482 s
   capbuf_port  PASS  mutants      2 of 2 items passed, 600 s
   capbuf_port  PASS  drc          3 of 3 items passed, 750 s
   capbuf_port  PASS  lvs          10 of 10 items passed, 328 s
   capbuf_port  figures: setup_slack_ns=0.117829 hold_slack_ns=0.063435
   capbuf       PASS  slack        99 of 99 items passed, 226 s
   capbuf       PASS  clocks       26 of 26 items passed, 363 s
   capbuf       PASS  mutants      2 of 2 items passed, 762 s
   capbuf       PASS  drc          3 of 3 items passed, 1605 s
   capbuf       PASS  lvs          11 of 11 items passed, 579 s
   capbuf       figures: setup_slack_ns=0.12344 hold_slack_ns=0.08853

The capture-cycle simulation of the top passed with the new FIFO select, and
every project check passed but the core skew across both levels.

.. code-block:: text

   RESULT capbuf pattern random1: 24134 compared, 704 masked, 0 mismatches
   INFO  gbe   core at top     insertion  4.607 ns, skew  0.373 ns (3137 sinks, latest u_memory.g_bank[7].pin_register[5]$_DFF_PP0_/CLK)
   INFO  gbe   core at u_port0 insertion  3.795 ns, skew  0.280 ns (1927 sinks, latest u_port0/u_head.head_index[3]$_DFFE_PP0P_/CLK)
   FAIL  gbe   core across both levels skew       1.054 ns, limit 0.8 (u_port0/u_buffer_low.u_macro/B_CLK to u_memory.g_bank[7].pin_register[5]$_DFF_PP0_/CLK)

The top's tree reached its own registers 0.94 ns later than in S11 (4.607
against 3.666 ns), while the partitions' sinks stayed where they were, so the
skew across both levels went from 0.481 to 1.054 ns. The top's constraints,
scripts and partition views are those of S11, and the top's RTL differs only
in the FIFO's read select, so the difference comes from the tree builder's
choices on a changed netlist. The item stays open with S12's figure. No
fourth attempt was made under this release.

The table compares S11 and S12 with S10 of release 2.1.

====================================  ===================  ===================  ===================
Figure                                S10                  S11                  S12
====================================  ===================  ===================  ===================
partition setup, sign-off             +0.162 ns            +0.118 ns            +0.118 ns
partition hold, sign-off              +0.054 ns            +0.063 ns            +0.063 ns
top setup, sign-off                   +0.395 ns            +0.138 ns            +0.123 ns
top hold, sign-off                    +0.061 ns            +0.067 ns            +0.089 ns
flat setup, core and receive clocks   +0.367, +0.313 ns    +0.277, +0.452 ns    +0.331, +0.435 ns
core skew across both levels          0.908 ns             0.481 ns             1.054 ns
time bus spread, worst partition      0.98 ns              1.20 ns              0.94 ns
partition placed cells                24,691               24,117               24,117
top placed cells                      24,478               25,215               24,742
partition utilization (synthesis)     52.40%               52.38%               52.38%
mutants caught, top (all, control)    96.7%, 80%           90%, 80%             96.7%, 80%
mutants caught, partition             93.3%, 90%           93.3%, 90%           93.3%, 90%
capture-cycle simulation, top         pass                 fail                 pass
====================================  ===================  ===================  ===================

4 Run S12R, sign-off again with the final bench
===============================================

S12's sign-off read 38.93 mW for the top and 7.36 mW for each partition,
against 58.19 and 10.74 mW in S11. The margin test on every port, added to
the workload run between S11 and S12, spends 76 us at 25 MHz with a few
records, so the workload run no longer gave the activity of sustained
traffic that power and IR drop are judged with. Commit a1d9603 moves that
test to the end of the fast run. It changes no file that the layouts are
built from, so the sign-off command ran again on S12's layouts in the same
clone, checked out at a1d9603: the partition first and then the top, each a
whole run with ``--record``, as ``make signoff`` runs them. This is run
S12R. The project's own checks were not run again, since none of them reads
the workload run or depends on the moved test, and the bench in the
four-state simulator passed its fast and workload runs on commit a1d9603.

.. code-block:: text

   SIGNOFF PASS capbuf_port: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS capbuf: 30 passed; not applicable: lock, frozen, rebuilt, record
   capbuf_port  figures: power_mw=10.74 ir_drop_pct=0.0778 setup_slack_ns=0.11783 hold_slack_ns=0.063435
   capbuf       figures: power_mw=58.185 ir_drop_pct=0.1495 setup_slack_ns=0.12344 hold_slack_ns=0.08853

S12R gives the release's sign-off figures, its ``runs/signoff.csv``
and the reports of the hand-off views. The mutant draws are those of S12,
and the survivors are the nine that the README lists.

5 Self-test workload
====================

Power and IR drop with the memory self-test as the workload ran on S12's
layouts after S12R, in the clone at commit a1d9603, with ``-D workload=mbist --only power,ir``, each level with its own
output folder.

.. code-block:: text

   capbuf_port  PASS  power        4 of 4 items passed, 392 s
   capbuf_port  PASS  ir           2 of 2 items passed, 465 s
   capbuf_port  figures: power_mw=15.313
   capbuf       PASS  power        9 of 9 items passed, 208 s
   capbuf       PASS  ir           2 of 2 items passed, 251 s
   capbuf       figures: power_mw=108.65

The IR drop figures, 0.0804% and 0.1798%, come from each run's report. The
top's run counts each partition with the 10.74 mW of the partition's own
functional run.

==========  =============  ===========  ===========================
Level       Power          IR drop      Functional (S12R)
==========  =============  ===========  ===========================
partition   15.31 mW       0.080%       10.74 mW, 0.078%
top         108.65 mW      0.180%       58.18 mW, 0.149%
==========  =============  ===========  ===========================

6 Hand-off views
================

``make handoff PORT_RUN=S12 TOP_RUN=S12`` in the clone of S12, after run
S12R, wrote the views below into ``build/handoff``: the GDS, LEF,
Liberty of three corners, netlist and DEF of each level, the sign-off SPEF of
each corner, and one SDC per mode and level for the four modes. An earlier
``make handoff`` from S12's own sign-off gave the same checksums for every
file but the SPEF files, which S12R extracted again. The
folder holds 107 files (385 MB), the excerpt among them. The checksums are
the first 16 hex digits of SHA-256.

.. code-block:: text

   9533e8c82f9ed4d2  ./capbuf/capbuf.def
   359387f7b5a10c91  ./capbuf/capbuf.gds
   ef2cc155a3e11510  ./capbuf/capbuf.lef
   5c3d464be196d790  ./capbuf/capbuf.v
   1f31607bfa95aadb  ./capbuf/capbuf_capture.sdc
   106b00b1308c5056  ./capbuf/capbuf_fast.lib
   4ea0a86b322e8b36  ./capbuf/capbuf_fast.spef
   a93ba0973987b858  ./capbuf/capbuf_fe.sdc
   deef82fcfd672c31  ./capbuf/capbuf_gbe.sdc
   2510e22b26fce99d  ./capbuf/capbuf_shift.sdc
   dd4d18a1048f80f3  ./capbuf/capbuf_slow.lib
   159549ce81040dba  ./capbuf/capbuf_slow.spef
   2a4093f77640ef2e  ./capbuf/capbuf_typ.lib
   149c73c9e978e1b3  ./capbuf/capbuf_typ.spef
   da2bcbbf8b22781e  ./capbuf_port/capbuf_port.def
   a0475cc1d68c9777  ./capbuf_port/capbuf_port.gds
   61663e8875443861  ./capbuf_port/capbuf_port.lef
   e8a2c4708afb78ba  ./capbuf_port/capbuf_port.v
   b1ae94ddf77596a6  ./capbuf_port/capbuf_port_capture.sdc
   d8d5ed6ed1f03012  ./capbuf_port/capbuf_port_fast.lib
   4881c31388c65a30  ./capbuf_port/capbuf_port_fast.spef
   52c042543515637b  ./capbuf_port/capbuf_port_fe.sdc
   900bc1d4db02e8c6  ./capbuf_port/capbuf_port_gbe.sdc
   7681b63bbcd1e053  ./capbuf_port/capbuf_port_shift.sdc
   17a38ee1a2283e9b  ./capbuf_port/capbuf_port_slow.lib
   b6082dccab9db281  ./capbuf_port/capbuf_port_slow.spef
   9782778101147a55  ./capbuf_port/capbuf_port_typ.lib
   a406f0898f443a87  ./capbuf_port/capbuf_port_typ.spef

``make check-handoff`` read each of the eight SDCs with the hand-off LEF,
Liberty and netlists in a fresh timing session, and checked the scan arcs of
each level's models at the three corners. ``check-handoff-case`` and
``check-handoff-scan-case`` failed on their bad inputs as they must.

.. code-block:: text

   PASS  capbuf_port capbuf_port_gbe.sdc: 2 clocks, 310 ports, 262 budgets, 1 idle in this mode
   PASS  capbuf_port capbuf_port_fe.sdc: 2 clocks, 310 ports, 262 budgets, 1 idle in this mode
   PASS  capbuf_port capbuf_port_shift.sdc: 2 clocks, 310 ports, 302 budgets, 1 idle in this mode
   PASS  capbuf_port capbuf_port_capture.sdc: 2 clocks, 310 ports, 302 budgets, 1 idle in this mode
   PASS  capbuf capbuf_gbe.sdc: 9 clocks, 247 ports, 189 budgets, 3 idle in this mode
   PASS  capbuf capbuf_fe.sdc: 9 clocks, 247 ports, 189 budgets, 3 idle in this mode
   PASS  capbuf capbuf_shift.sdc: 2 clocks, 247 ports, 229 budgets, 6 idle in this mode
   PASS  capbuf capbuf_capture.sdc: 2 clocks, 247 ports, 230 budgets, 6 idle in this mode
   PASS  check-handoff fails on a broken pin path
   PASS  check-handoff fails capbuf_port in shift on a partition model without scan arcs
   PASS  check-handoff fails capbuf in shift on a partition model without scan arcs

``make handoff-excerpt`` gives the top's sign-off figures from the hand-off
reports (the typical corner's rows are left out here).

.. code-block:: text

   capbuf  sign-off verdict PASS

   mode    corner              setup ns   hold ns
   gbe     slow_1p08V_125C        0.234     0.190
   gbe     fast_1p32V_m40C        1.725     0.089
   fe      slow_1p08V_125C        1.885     0.190
   fe      fast_1p32V_m40C        3.190     0.089
   shift   slow_1p08V_125C        0.731     0.190
   shift   fast_1p32V_m40C        2.500     0.089
   capture slow_1p08V_125C        0.123     0.190
   capture fast_1p32V_m40C        2.347     0.089

7 Not run
=========

``signoff run --release`` was not run on S12's layouts. No fourth attempt
on the core skew across both levels was made. The pictures
``doc/images/capbuf_s12_route.png`` and ``doc/images/capbuf_port_s12_route.png``
were drawn from S12's DEFs by ``make image-route-top image-route-port``.

.. image:: ../doc/images/capbuf_s12_route.png

.. image:: ../doc/images/capbuf_port_s12_route.png

8 Continuous integration
========================

``.ci/run`` ran on a clean clone of commit a1d9603 with an empty home
folder, with the hand-off build of section 6 running beside it for its
first minutes. It took 846 s, the check of the Debian packages included, and
every step passed. The later commits change documents and run records only.

.. code-block:: text

   PASS  lock  (1 s)
   PASS  bench  (706 s)
   PASS  flow-port  (14 s)
   PASS  check-floorplan  (2 s)
   PASS  equiv-port  (4 s)
   PASS  early-port  (28 s)
   PASS  abstract-port  (45 s)
   PASS  early-top  (46 s)
   8 passed, 0 failed
