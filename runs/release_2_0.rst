.. ----------------------------------------------------------------------------
.. release_2_0.rst  Deciding runs and hand-off of release 2.0
.. ----------------------------------------------------------------------------

===========================
Capture buffer: release 2.0
===========================

1 Run S5
========

Run S5 was ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of
commit 18a62d1 with an empty build folder, at 8 threads for both levels.
It started at 00:35:14 UTC on 2026-12-27, took 4,823 s and ended with exit
code 2. A start a minute earlier from the same commit had been made with an
emptied environment, lost the kit's paths and stopped in synthesis after
20 s. It built nothing and is not counted.

S5 built the partition (layout P17, byte-identical to the trial of that
name) and the top (layout T28). Detailed routing of the top took 11
minutes, against 2.5 hours for T18, and started with 13,839 violations.
``capbuf_port`` passed, and ``capbuf`` failed its timing and clock checks.
The verdict lines follow.

.. code-block:: text

   capbuf_port  SIGNOFF PASS capbuf_port: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   capbuf       FAIL  slack        98 of 99 items passed, 378 s
                  fail setup/gbe/slow_1p08V_125C: -0.088837 ns (at least 0), u_apb.request_address[7]$_DFF_PP0_/Q
                       to u_registers.response_rdata[3]$_DFF_PP0_/D; 2 of 8569 endpoints miss, by 0.1103 ns in all
   capbuf       FAIL  clocks       22 of 26 items passed, 599 s
                  fail slew/gbe/typ_1p20V_25C: 336.23 ps (at most 150), u_record.hits_line[28]$_DFF_PP0_/CLK; 9 of 3157 pins over
                  (the same in fe, shift and capture)
   capbuf       PASS  drc          3 of 3 items passed, 2703 s
   capbuf       SIGNOFF FAIL capbuf (not signed off): 28 passed; failed: slack, clocks; not applicable: lock, frozen, rebuilt, record

Every other check of the top passed, among them lvs, drc, equiv, rtl,
crossings, gatesim, mutants (29 of 30 and 17 of 20) and coverage. Of the
project's own checks, the scan, reset, mode-switch and bench netlist runs,
the proofs of the mux and their failing cases, the time-bus, TopMetal2 and
utilization checks passed, and three failed.

.. code-block:: text

   FAIL  gbe   core across both levels skew  0.855 ns, limit 0.8 (u_port2/u_buffer_low.u_macro/A_BIST_CLK to u_record.hits_line[28]$_DFF_PP0_/CLK)
   FAIL  shift u_port2 pin window: scan_clk up to 1.086 ns after core_clk (limit 0.70), core_clk up to -0.047 ns after scan_clk (limit 0.70)
   FAIL  gbe    setup rx_clk0  WNS -0.297 ns  2 of 10704 endpoints failing  worst at u_port0/u_stamp.u_sync.meta[11]$_DFF_PN0_/D
   ERROR capbuf reference pattern random2: u_port1.u_regs.cfg_rdata[12]$_DFF_PP0_ (chain 7, cell 345, register u_port1.u_regs.cfg_rdata[12]) unknown with known read data

The table gives the main figures of S5.

==============================  ===================  ===================
Figure                          ``capbuf_port``      ``capbuf``
==============================  ===================  ===================
setup slack, slow corner        +0.418 ns            -0.089 ns
hold slack                      +0.070 ns            +0.061 ns
power, functional workload      10.65 mW             58.58 mW
synthesized cells               16,437               12,918
utilization                     52.28% (synthesis)   89.4% (routed)
bench self-test figure          12,345 cycles        12,345 cycles
==============================  ===================  ===================

Static IR drop, functional workload, against 1.5% per level: partition
0.061% (VDD) and 0.061% (VSS), top 0.091% and 0.076%. The partition's
sign-off report read as follows.

.. code-block:: text

   capbuf_port  PASS  electrical   37 of 37 items passed, 377 s
   capbuf_port  PASS  slack        75 of 75 items passed, 382 s
   capbuf_port  PASS  lvs          10 of 10 items passed, 390 s
   capbuf_port  PASS  clocks       32 of 32 items passed, 725 s
   capbuf_port  PASS  mutants      2 of 2 items passed, 1008 s
   capbuf_port  PASS  ir           2 of 2 items passed, 1157 s
   capbuf_port  PASS  drc          3 of 3 items passed, 1160 s
   capbuf       PASS  ir           2 of 2 items passed, 772 s
                  drop/VDD 0.091083 % (at most 1.5), 1.09 mV at clkbuf_leaf_91_m_axis_aclk

The routed top and partition of S5 are shown below.

.. image:: ../doc/images/capbuf_s5_route.png
   :width: 100%

.. image:: ../doc/images/capbuf_port_s5_route.png
   :width: 40%

2 Causes and fixes
==================

* Register read. The held APB address ran through the whole read
  multiplexer inside the crossing's bound of one core period, behind a
  ``sg13g2_buf_1`` and a ``sg13g2_dlygate4sd3_1`` (0.92 ns) that layout
  added for hold in the scan clock. A read now loads its word address into
  a core register when the access is seen and answers a cycle later
  (commit f21d9b1), so the multiplexer is a core-clock path.
* Clock slew and skew across the levels. The tree builder put
  ``u_record.hits_line[28]`` of the logic band on one leaf with seven
  registers of the bank channel 215 um above it. The leaf's wire over bank
  row 1 gave 336 ps of slew at the typical corner, and the same register
  set the 0.855 ns of core skew across both levels. A leaf cluster of the
  top now spans at most 100 um (commit 300e544).
* Shift window. The core tree reached the partitions about 0.5 ns sooner
  than on the congested trials, and scan_clk came up to 1.09 ns late at
  their pins. The two shorter delay cells at the partitions' scan_clk pins
  are gone and the partition's window takes core_clk up to 1.10 ns late
  (commit adfcfe5).
* Time bus. In shift the bus is a hold path into the partitions' receive
  trees, which came late. The top put a ``sg13g2_dlygate4sd3_1`` (0.64 ns)
  on bit 11, and the flat path reached 3.47 ns against 3.17 ns. The earlier
  scan_clk of the fix above takes most of that hold need away.
* Capture reference. The random2 pattern loaded the partition's read
  select with a rule number past the table of 12, which the RTL read as X.
  Such a number now reads 0 (commit c4a45a7).

3 Run S6
========

Run S6 was ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of
commit 8176c4c, which holds the fixes above, with an empty build folder, at
8 threads for both levels. It started at 01:56:50 UTC on 2026-12-27. Its
partition (P18) and top (T30) are byte-for-byte the trial of the same
commit that was stopped for it. The partition passed its sign-off run.

.. code-block:: text

   capbuf_port  PASS  electrical   37 of 37 items passed, 371 s
   capbuf_port  PASS  slack        75 of 75 items passed, 376 s
   capbuf_port  PASS  lvs          10 of 10 items passed, 589 s
   capbuf_port  PASS  clocks       32 of 32 items passed, 825 s
   capbuf_port  PASS  ir           2 of 2 items passed, 1375 s
                  drop/VDD 0.0695 % (at most 1.5), 0.834 mV at clkbuf_3_4_0_core_clk
   capbuf_port  PASS  drc          3 of 3 items passed, 1435 s
   capbuf_port  figures: setup_slack_ns=0.23326 hold_slack_ns=0.038794 power_mw=10.515 synth_cells=16416
   capbuf_port  SIGNOFF PASS capbuf_port: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The routed partition of S6 and the top of S6 after global routing, the
last stage it finished, are shown below.

.. image:: ../doc/images/capbuf_port_s6_route.png
   :width: 40%

.. image:: ../doc/images/capbuf_s6_place.png
   :width: 100%

The top's global routing came out better than S5's (32,389 tracks over
the adjusted capacity against 42,114, setup +0.011 ns against -0.885 ns),
but its detailed routing started with 69,523 violations against 13,839 and
fell slowly, mostly Metal5 shorts in the band over the east part of
``u_port1`` (the register-bus pins) and over ``u_port2``.

=========  ============  ==========
Minutes    violations    pass
=========  ============  ==========
0          69,523        1
10         39,080        2
30         14,616        6
64         9,070         11
94         5,026         16
=========  ============  ==========

The minutes are the router's wall time at about the end of each pass. At that
rate the top would not have reached sign-off within the session, so S6 was
stopped after 6,494 s, in the top's detailed routing, and has no verdict
for ``capbuf``. None of the fixes made after S5 at the top has therefore
been through a routed layout.

The partition's pin order moved with its layout. The pin script places each
group of the north edge by the partition's own placement, and the wider
shift window of P18 added 871 hold buffers and moved 296 of its 312 pins
against P17, whose top S5 had routed in 11 minutes. A trial that placed the
pins of P19 in P17's order from a fixed file (every pin at P17's place, P19
at +0.038 ns setup and +0.050 ns hold in the flow's final report) gave a
top (T32) whose global routing failed: 45,497 tracks over the adjusted
capacity, and 1,857 nets across the bank channel between banks 1 and 2
against 1,438 tracks. The pin order alone therefore does not explain the
difference between S5 and S6, and the fixed order was not kept. The top's
routability changes with small changes of its own netlist and tree as well.

A last trial (T33) took S6's partition and top without the 100 um limit on
the leaf clusters. Its global routing read 30,984 tracks over the adjusted
capacity and +0.363 ns of setup, and its detailed routing went 59,295,
28,306, 18,628, 16,076 and 14,176 in its first five passes, close to S6's
69,523, 39,080, 25,403, 20,892 and 17,767. It was stopped there. The limit
on the leaf clusters is therefore not what slows S6's routing.

Trial T34 put S6's top on S5's own partition P17, views and pins
unchanged. Its global routing read 45,268 tracks over the adjusted capacity
(113 gcell edges short of free tracks) and its detailed routing went 68,756
and 44,916 in its first two passes, like S6. The slow start therefore comes
from the top's own changes since S5, of which the register read pipeline
is the only one in the netlist, and S5's fast route is better read as one
good draw of a layout that sits near its routing limit than as the norm.

4 Trials T40 to T44
===================

The trials below took S6's partition unchanged and built the top to global
routing at 8 threads. Each was read at global routing and at the first
passes of detailed routing with the end iteration set to 1, which writes the
router's violation markers. The same reading on S5's and S6's global routes
gave the scale for the table at the end of this section.

S6's nets across bank row 1 were counted from its placed database: 1,132,
of which about 150 were the APB pins' nets and about 210 ran from the
partitions to merge registers in the bank channel. The APB and readout port
buffers had been put at their pins but could not enter the fences there
(APB logic and stream outputs), and the legalizer moved 150 of the 204 port
buffers more than 100 um, up to 1.4 mm, most of them into the rows above
bank row 2. Their nets crossed one or both bank rows twice. A new check
(``flow/capbuf/check_port_buffers.tcl``) fails when a cell on a signal
port's net lies over 150 um from its pin. On S6's placement it failed with
151 of 196 cells.

T40 put each port buffer into the fence beside its pin, used a buffer that
synthesis had left on a pin as the port buffer, held the pin nets from
repair and blocked the rows above bank row 2. All port cells then lay
within 65.5 um of their pins, and 971 nets crossed bank row 1. The global
route was no better than S6's, and detailed routing left 11,788 violations
after three passes. Of its 10,172 markers, 7,009 lay over bank row 1 and
most of the rest over the partitions' north edge, between x 1,000 and
2,200 um, 4,188 of them TopMetal1 shorts and 4,597 on Metal5.

.. code-block:: text

   Violations left: 4647 Short on TopMetal1, 2782 Short on Metal5,
   2494 Metal Spacing on Metal5, 658 Metal Spacing on TopMetal1, ...
     243 at ( 1514.26 1655.64 ) - ( 1536.10 1669.78 ): more nets than tracks
     151 at ( 1499.78 1782.92 ) - ( 1517.82 1823.20 ): more nets than tracks

T41 raised the placement density of T40 from 0.55 to 0.62, so that the
band's logic would spill less into the channel. Its global route was worse
(115 gcell edges short of tracks), and it was not routed further. T42 held
the merge's and the record builder's registers in an inclusive region over
the band. The placer treated the region as exclusive and moved the rest of
the band's logic out of it, so the wire length doubled and global routing
failed. Neither change was kept.

Over a bank only TopMetal1 runs north and south, and the crossings lie near
the centre. T43 kept T40 and moved the outer banks of both rows to the
core's edges, with 40.32 um to their neighbours, which widened the middle
gap from 60 um to 128.96 um. T44 added TopMetal1 straps 151.2 um apart
instead of 75.6 um, which frees a share of the only vertical layer over the
banks. The static IR drop of the top was 0.091% with the denser straps
(run S5).

The table gives the violations after each pass of detailed routing.

=========  ========  ========  ========  ========  ========
Pass       S5        S6        T40       T43       T44
=========  ========  ========  ========  ========  ========
1          13,839    58,487    47,704    13,513    9,284
2          12,144    35,293    21,573    14,771    7,366
3          7,429     18,547    11,788    10,660    5,447
6          1,858     n/a       n/a       2,780     1,759
18         1,034     n/a       n/a       n/a       136
=========  ========  ========  ========  ========  ========

S6 rose again after its third pass (21,843 and then 69,143 in a new start)
and was stopped there. T44's setup at global routing was +0.241 ns, with
hold at -0.314 ns at the fast corner, which the routed repair mends. Its
changes were committed as 413a745, and the deciding run S7 started from it.

5 Run S7
========

Run S7 was ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of
commit 413a745, with an empty build folder, at 8 threads for both levels.
It started at 05:48:59 UTC on 2026-12-27 and took 3,566 s. Its top
repeats trial T44, whose first two passes of detailed routing it matched.
Detailed routing went 9,284, 7,366, 3,653, 2,008, 1,323, 32, 13, 8 and 0
violations and took 273 s. The
verdict lines follow.

.. code-block:: text

   SIGNOFF PASS capbuf_port: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL capbuf (not signed off): 28 passed; failed: slack, clocks; not applicable: lock, frozen, rebuilt, record
   FAIL  slack        99 of 100 items passed, 183 s
           fail pending/setup/*: nothing fails under the pending row capbuf:slack:setup/*: remove the row
   FAIL  clocks       26 of 27 items passed, 546 s
           fail pending/slew/*: nothing fails under the pending row capbuf:clocks:slew/*: remove the row

Both failures of ``capbuf`` are the pending rows of S5's setup and clock
slew misses, which S7 no longer has. Every other check of the top passed,
drc (2,029 s) and lvs among them. The project's checks passed the time bus
(spread at most 1.537 ns), flat timing (core setup +0.330 ns and hold
+0.174 ns in gbe), the clock mux, scan, reset and mode switch on the
netlists, and the partitions' shift window. Two failed:

* check-clocks: core skew across both levels 0.940 ns in gbe and fe
  against 0.8 ns, from u_port0's ``A_BIST_CLK`` (3.245 ns, mean of early
  and late) to ``u_record.hits_line[11]`` (4.185 ns). Section 6 gives the
  attempts made on it.
* sim-capture: the capture script stopped on u_port3's receive clock test
  mux, whose select the top's repair had reached through an inverter pair
  from ``test_mode``. The script now follows inverters on the select
  (commit cd98ff9) and passes on S7's netlists.

The table gives the main figures of S7.

==============================  ===================  ===================
Figure                          ``capbuf_port``      ``capbuf``
==============================  ===================  ===================
setup, worst mode, slow corner  +0.233 ns (gbe)      +0.246 ns (gbe)
hold, worst mode and corner     +0.039 ns (shift)    +0.084 ns (gbe)
placed cells                    23,967               24,896
utilization                     66.2%                89.2%
power, functional workload      10.51 mW             57.17 mW
static IR drop (worst rail)     0.070%               0.301%
router violations, DRC, LVS     0, clean, clean      0, clean, clean
==============================  ===================  ===================

The top's power counts the four partitions and the banks. Its IR drop
rose from 0.091% in S5 to 0.301% with TopMetal1 straps at twice the pitch,
against 1.5% per level. The routed top and partition of S7 are shown below.

.. image:: ../doc/images/capbuf_s7_route.png
   :width: 600

.. image:: ../doc/images/capbuf_port_s7_route.png
   :width: 300

6 Core skew across both levels
==============================

The top's tree reaches its own registers from 3.720 to 4.185 ns and the
partitions' sinks from 3.245 to 3.649 ns (S7, gbe, slow corner, mean of
early and late). The earliest partition sinks are the clock pins of the
lower two-port buffer, and the latest top sinks hang on the deepest
branches of the top's tree (seven leaves of ``u_record`` and thirteen
behind the window's clock gate, 112 sinks over 4.045 ns). Three attempts
were made on the 0.8 ns limit.

* Leaf clusters of at most 100 um (commit 300e544, run S6 on), aimed at
  S5's leaf across bank row 1. S5 read 0.855 ns and S7 0.940 ns.
* Every buffer of drive 1, 2 or 4 on the clock paths of the 279 top sinks
  over 3.98 ns made sg13g2_buf_8, in the timing of S7's netlists: 58
  buffers, and the latest top sink came 0.05 ns earlier (skew 0.890 ns).
* One cell ahead of each partition's ``core_clk`` and ``scan_clk`` pin on
  S7's routed top, as a scripted ECO, which moves every partition sink
  later. The cells were inserted and routed (0 violations) and the top was
  extracted again, with sg13g2_dlygate4sd1_1 (trial T45) and sg13g2_buf_2
  (trial T46), and other cells were then put in their place in the flat
  timing of T45. The routed layouts differ from S7's by the eight cells
  alone, so S7's picture shows them.

The table gives the last attempt. Setup is the worst flat path from a
partition output into the top (gbe, slow corner), which S7 had at
+0.421 ns, at the clock gate of the merge's grant.

======================  ==========================  ===========  ===================
Cell at each pin        Partition sinks (ns)        Skew (ns)    Setup via outputs
======================  ==========================  ===========  ===================
none (S7)               3.245 to 3.649              0.940        +0.421 ns
sg13g2_buf_8            3.348 to 3.768              0.841        +0.291 ns
sg13g2_buf_4            3.396 to 3.830              0.793        +0.205 ns
sg13g2_buf_2            3.414 to 3.873              0.775        +0.134 ns
sg13g2_buf_1            3.488 to 4.011              0.701        -0.037 ns
sg13g2_dlygate4sd1_1    3.593 to 4.118              0.596        -0.149 ns
======================  ==========================  ===========  ===================

The setup loss is about 1.7 times the shift of the earliest partition
sink, because a weak cell also slows the edge into the partition's tree.
With sg13g2_buf_2 routed in (T46), the flow's own timing of the top
against the partition views read -0.091 ns at one endpoint, and with the
delay cell (T45) -0.364 ns at ten. T45's own checks read the skew at
0.596 ns and its flat setup at -0.149 ns at the merge's grant gate. No cell gives both limits with a margin, so the ECO was
not kept, and the skew across both levels stays in ``signoff/pending``
with S7's figure. Meeting it needs either a shorter top tree, which the
tree builder sets from the partition views' latency, or a merge path with
more setup than the 0.4 ns that the skew costs it.

7 Run S8
========

Run S8 was ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of
commit cd98ff9, with an empty build folder, at 8 threads for both levels.
It started at 06:50:44 UTC on 2026-12-27 and took 3,624 s. It rebuilt S7's
layouts to the byte (the same DEF and netlist at both levels), and only its
pending rows and the capture script differ from S7. Its verdict lines
follow, with the longest checks of the top.

.. code-block:: text

   SIGNOFF PASS capbuf_port: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS capbuf: 30 passed; not applicable: lock, frozen, rebuilt, record
   PASS  slack        99 of 99 items passed, 352 s
   PASS  clocks       26 of 26 items passed, 579 s
   PASS  lvs          11 of 11 items passed, 769 s
   PASS  mutants      2 of 2 items passed, 1018 s
   PASS  drc          3 of 3 items passed, 2240 s

Both levels are signed off by the sign-off command in ``gbe``, ``fe``,
``shift`` and ``capture``, and ``runs/signoff.csv`` holds S8's figures. The
project's checks all passed but check-clocks, which read S7's 0.940 ns of
core skew across both levels (section 6). The capture cycle matched the RTL
in all five patterns at both levels, with no mismatch (partition 5,361
compared and 64 masked per pattern, top 24,092 to 24,604 compared and 256
to 768 masked). The exit status of ``make signoff`` was 2, from that check.
Release 2.0 is therefore built from commit cd98ff9 and is not signed off,
and the skew stays in ``signoff/pending``.

The figures of S8 are those of S7 (section 5). Power and IR drop with the
self-test as the workload were run on the same layouts (S7's folder, whose
DEF files equal S8's) with ``signoff run signoff/NAME.toml -D
workload=mbist --only power,ir`` and an output folder of their own, at the
typical corner. The table gives both workloads, each drop against 1.5% per
level, the top's power with its partitions and banks.

=================  ==============  ==============  ==============  ==============
Workload           Partition       Partition IR    Top power       Top IR drop
                   power           drop
=================  ==============  ==============  ==============  ==============
functional         10.51 mW        0.070%          57.17 mW        0.301%
self-test          15.22 mW        0.074%          107.87 mW       0.306%
=================  ==============  ==============  ==============  ==============

8 Release bars and hand-off
===========================

``signoff run --release`` was run on both configurations in the clone of
run S8, each with its own output folder, after S8 had renewed
``runs/signoff.csv``, so the record check compares each run's figures with
S8's. Both passed.

.. code-block:: text

   capbuf_port  PASS  record       17 of 17 items passed, 0 s
   capbuf_port  SIGNOFF PASS capbuf_port: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   capbuf       PASS  faults       1 of 1 items passed, 219 s
   capbuf       PASS  record       17 of 17 items passed, 0 s
   capbuf       SIGNOFF PASS capbuf: 31 passed; not applicable: lock, frozen, rebuilt

``make handoff`` in the same clone first stopped in the hand-off
constraints. The writer did not know ``get_fanin``, with which the bank
selects' bound finds its registers, and it wrote a query that starts from
other objects with the session's handles in it. Such a query is now
written as the names that it found (commit 2eb1818). ``make handoff`` then
wrote the views of S8's layouts into ``build/handoff`` without another
layout run, with one SDC per mode and level for the four modes: 106 files
(384 MB). The checksums are the first 16 hex digits of SHA-256. The DEF and
netlist of both levels are those of S7 and S8.

.. code-block:: text

   b57696709737fa2e  ./capbuf/capbuf.def
   2953f9eac43d3dfe  ./capbuf/capbuf.gds
   855d1dbe0cbb82d0  ./capbuf/capbuf.lef
   5502d6ec76e802cb  ./capbuf/capbuf.v
   b21ee1e961bdf3b8  ./capbuf/capbuf_capture.sdc
   8d51097a4d2c7d8f  ./capbuf/capbuf_fast.lib
   ae34f9141f0a8570  ./capbuf/capbuf_fast.spef
   34900bab4d6b8422  ./capbuf/capbuf_fe.sdc
   78c005caaa9d859d  ./capbuf/capbuf_gbe.sdc
   120e11fae922e699  ./capbuf/capbuf_shift.sdc
   a241163f92b4f646  ./capbuf/capbuf_slow.lib
   0e1078292b35e55a  ./capbuf/capbuf_slow.spef
   96a57d5c978976ce  ./capbuf/capbuf_typ.lib
   45a9963a0dabd2dd  ./capbuf/capbuf_typ.spef
   27d9600f2681d9e6  ./capbuf_port/capbuf_port.def
   a2f16e4b10b617b8  ./capbuf_port/capbuf_port.gds
   27ece7abe5aad683  ./capbuf_port/capbuf_port.lef
   76dc77f163d36033  ./capbuf_port/capbuf_port.v
   a80d4910c2fce83e  ./capbuf_port/capbuf_port_capture.sdc
   1dde8e63d871b590  ./capbuf_port/capbuf_port_fast.lib
   96af3c8ae4b1842f  ./capbuf_port/capbuf_port_fast.spef
   2f70dc48ec6eb9c9  ./capbuf_port/capbuf_port_fe.sdc
   b6116356d844d342  ./capbuf_port/capbuf_port_gbe.sdc
   b8940f78ad2bafbc  ./capbuf_port/capbuf_port_shift.sdc
   4b182b0d11c651f1  ./capbuf_port/capbuf_port_slow.lib
   813b7cb1ebc2b98d  ./capbuf_port/capbuf_port_slow.spef
   1723bab156d709c6  ./capbuf_port/capbuf_port_typ.lib
   c6ee819856c19872  ./capbuf_port/capbuf_port_typ.spef

``make check-handoff`` read each of the eight SDCs with the hand-off LEF,
Liberty and netlists in a fresh timing session. It first failed on the
timer's warning that each memory's BIST select is no valid endpoint, from
the select's one-period bound and its hold false path, because the Liberty
gives the select no timing check. That warning alone is now let through
(commit 2eb1818), and every session passed. ``check-handoff-case`` and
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

9 Continuous integration
========================

``.ci/run`` ran on a clean clone of commit 44b05c5 with an empty home
folder on an idle machine, after the hand-off. It took 1,053 s, and every
step passed.

.. code-block:: text

   PASS  lock  (1 s)
   PASS  bench  (865 s)
   PASS  flow-port  (18 s)
   PASS  check-floorplan  (3 s)
   PASS  equiv-port  (5 s)
   PASS  early-port  (35 s)
   PASS  abstract-port  (78 s)
   PASS  early-top  (48 s)
