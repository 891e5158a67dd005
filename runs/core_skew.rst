.. ----------------------------------------------------------------------------
.. core_skew.rst  Core clock skew across both levels, trials and run S13
.. ----------------------------------------------------------------------------

=====================================================
Capture buffer: core clock skew across both levels
=====================================================

1 Cause
=======

Run S12 of release 2.2 met every target but the core clock skew across both
levels, which read 1.054 ns against 0.8 ns. Run S11, of the same flow and
nearly the same top netlist, read 0.481 ns. The tree stage logs of the two
runs differ in one message, which only S12 shows.

.. code-block:: text

   [INFO CTS-0934] Sign-off wants the ways from a clock to its registers alike, so the tree keeps to the families of sg13g2_buf_1. -buf_list names other cells.
   [WARNING CTS-0946] These families add 17 % to the latency of the tree.

The tree builder chose its cells on its own and, for S12's netlist, kept to
buffers alone. S11's tree cells are 839 inverters and 361 buffers, S12's
1,075 buffers. The tree of ``ref_fast_clk``, which holds the core tree,
reached its sinks 2.10 to 3.76 ns after the pin in S11 and 2.52 to 4.36 ns in
S12 at the tree stage. The partitions' sinks lie 1.16 to 1.45 ns behind their
``core_clk`` pins by the views, which no choice of the top changes, so the
17% fell almost wholly on the top's own, deeper branches.

To follow the balance through the stages, ``flow/capbuf/check_tree_balance.tcl``
estimates the skew across both levels from one layout database: the middle of
the early and late arrival at every top core sink, and each partition pin's
arrival plus the view's spread of its core sinks, at the slow corner. On the
extracted wires of trial T58 it gives 0.654 ns where the flat check gives
0.655 ns. On S11 and S12 it reads the following.

==========  ============  =============  ===============
Run         After tree    Global route   Flat, routed
==========  ============  =============  ===============
S11         0.346 ns      0.547 ns       0.481 ns
S12         0.649 ns      1.042 ns       1.054 ns
==========  ============  =============  ===============

Even S11 lost 0.2 ns between the tree and the global routes, so a fixed cell
list alone would not hold the skew from run to run.

2 Trials on S12's placement
===========================

Each trial below starts from S12's placed top and S12's partition views, and
runs the tree and global routing (T56, T58 and T60 also detailed routing and
the routed repair and ECO). The trials ran in scratch clones of commit
f0aaf26 with the settings changed by hand, and T58's settings are those of
commit 23d67c8. Every trial keeps the cell list of T48.

======  ==========================================================  ==========  ============  ===========
Trial   Change                                                      After tree  Global route  Flat
======  ==========================================================  ==========  ============  ===========
T48     fixed list of buffers and inverters                         0.335 ns    1.010 ns      not routed
T49     trunks on Metal4 to TopMetal1                               0.312 ns    0.855 ns      not routed
T50     trunks on Metal3 to Metal5                                  0.443 ns    1.704 ns      not routed
T51     a length bound on every clock net in global routing         0.335 ns    1.010 ns      not routed
T52     no wider routing rule on the tree                           0.335 ns    1.031 ns      not routed
T53     Metal4 and Metal5 asked for on the clock source nets alone  0.335 ns    1.087 ns      not routed
T54     Metal5 and TopMetal1 asked for on the source nets alone     0.335 ns    1.062 ns      not routed
T55     gcell-centre wire estimates                                 0.333 ns    0.810 ns      not routed
T56     trunks on Metal5 and TopMetal1                              0.403 ns    0.415 ns      0.437 ns
T57     T56 with no wider routing rule                              not read    0.415 ns      not routed
T58     T56 with the wider rule on the root nets alone, and two     not read    0.391 ns      0.655 ns
        delay cells at the partitions' ``scan_clk`` pins
T60     T56 with two delay cells at the partitions' ``scan_clk``    not read    0.386 ns      0.445 ns
        pins
======  ==========================================================  ==========  ============  ===========

The fixed list (T48) gives back S11's kind of tree, but its balance fell
apart on the global routes. Along the path to the latest top register every
stage came out slower on the global routes, and a trunk net of 970 um
estimated at 0.098 pF read 0.219 pF. The estimate prices the trunks as on the
upper layers, while the global router put much of them on Metal2 to Metal4.
Neither a length bound (T51) nor a layer range asked for on the source nets
(T53, T54) changed the routes, and Metal3 to Metal5 made it worse (T50).

With the trunks on Metal5 and TopMetal1 (``set_routing_layers -clock``), the
layers they are priced on, the estimate held from the tree to the global
routes (T56). T56's flat layout read 0.437 ns. Its sign-off timing failed one
item, a shift-mode recovery path from ``core_rst_n`` to ``u_registers`` at
-0.171 ns, on a reset net that the global-route repair had led through the
bank channel. The trunks with the wider rule on half the levels crowded the
band's Metal5, which read 160% of its tracks at the worst gcell with 5,225
tracks over 115%. The faster core tree also put the partitions' ``scan_clk``
pins up to 0.769 ns after their ``core_clk`` pins at the slow corner, past
the 0.70 ns of the window that the partition was signed off with.

.. code-block:: text

   FAIL  slack        98 of 99 items passed, 50 s
           fail recovery/shift/slow_1p08V_125C: -0.17113 ns (at least 0), core_rst_n to u_registers.post_count[3]$_DFF_PP0_/RESET_B; 18 of 3108 endpoints miss, by 2.288 ns in all
   PASS  clocks       26 of 26 items passed, 103 s
   FAIL  shift u_port3 pin window: scan_clk up to 0.769 ns after core_clk (limit 0.70), core_clk up to 0.148 ns after scan_clk (limit 1.10)

T56's routed top is drawn below.

.. image:: ../doc/images/capbuf_t56_route.png

T58 keeps the wider rule on the root nets alone, which left 3,960 tracks over
115% and a worst gcell at 146%, and takes two delay cells at the partitions'
``scan_clk`` pins in place of three. Its global routes read 0.391 ns, and its
flat layout 0.655 ns, because the trunks' extracted capacitance is about a
third above the global routes' estimate (11.2 pF estimated and 15.0 pF
extracted over the 457 trunk nets), which makes the top's registers later
once routed. The sign-off command's slack, electrical and clock checks
passed on T58.

.. code-block:: text

   PASS  electrical   37 of 37 items passed, 43 s
   PASS  slack        99 of 99 items passed, 44 s
   PASS  clocks       26 of 26 items passed, 114 s
   figures: period_ns=8.695 setup_slack_ns=0.12369 hold_slack_ns=0.07604

T60 keeps the wider rule on half the levels with the two delay cells. Its
flat layout read 0.445 ns and its shift-mode recovery passed, but the top's
setup failed by 5 ps at the merge, whose paths from the partitions gain setup
when the top is clocked later than the partitions.

.. code-block:: text

   fail setup/gbe/slow_1p08V_125C: -0.004898 ns (at least 0), u_port1/head_desc[2] to u_merge.u_grant_gate.u_cell/GATE; 1 of 8726 endpoints miss, by 0.004898 ns in all

T60's routed top is drawn below.

.. image:: ../doc/images/capbuf_t60_route.png

The flow takes T58's settings. The balance check at global routing keeps
0.30 ns below the limit for the gap that T58 showed between its global routes
and its flat layout, so it passes at 0.50 ns or less. It failed on S12's
global routes (1.042 ns) and passed on T58's (0.391 ns).

A trial T59 with the capacitance of Metal5 and TopMetal1 raised in the top's
estimates to the extracted values did not count: a copied script moved the
partition's trunks too, and its rebuilt partition view had no clock tree
tables, which the balance check refused.

3 Run S13
=========

Run S13 was ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of
commit 23d67c8 with an empty build folder, at 8 threads for both levels. It
started at 03:24:27 UTC on 2026-12-28 and ended at 04:12:48 with no failed
step. A first start from commit bf04242, a minute earlier, stopped at the
top's tree stage, because the flow clears ``MIN_ROUTING_LAYER`` and
``MAX_ROUTING_LAYER`` there, and commit 23d67c8 gives the range under a name
of its own. The partition's DEF is byte-identical to S12's, and the top's DEF
to T58's. The top's global route left 3 gcell edges short of tracks and
passed the balance check, detailed routing started with 6,577 violations
and ended with none, and the routed ECO added 20 delay cells and resized 145
cells of the time bus chains.

.. code-block:: text

   PASS  core skew across both levels on the global routes 0.391 ns, at most 0.50 (limit 0.8 less 0.30 for routing)
   SIGNOFF PASS capbuf_port: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS capbuf: 30 passed; not applicable: lock, frozen, rebuilt, record

The sign-off report's main checks read as follows, the partition first.

.. code-block:: text

   capbuf_port  PASS  slack        75 of 75 items passed, 323 s
   capbuf_port  PASS  clocks       32 of 32 items passed, 374 s
   capbuf_port  PASS  mutants      2 of 2 items passed, 543 s
   capbuf_port  PASS  drc          3 of 3 items passed, 746 s
   capbuf_port  PASS  lvs          10 of 10 items passed, 264 s
   capbuf_port  figures: power_mw=10.74 setup_slack_ns=0.11783 hold_slack_ns=0.063435
   capbuf       PASS  slack        99 of 99 items passed, 289 s
   capbuf       PASS  clocks       26 of 26 items passed, 411 s
   capbuf       PASS  mutants      2 of 2 items passed, 896 s
   capbuf       PASS  drc          3 of 3 items passed, 1943 s
   capbuf       PASS  lvs          11 of 11 items passed, 711 s
   capbuf       figures: power_mw=58.4 setup_slack_ns=0.12369 hold_slack_ns=0.07604

Every project check passed, the clock check among them.

.. code-block:: text

   INFO  gbe   core at top     insertion  4.261 ns, skew  0.398 ns (3137 sinks, latest u_registers.cfg_wdata[27]$_DFF_P_/CLK)
   INFO  gbe   core at u_port2 insertion  3.868 ns, skew  0.280 ns (1927 sinks, latest u_port2/u_head.head_index[3]$_DFFE_PP0P_/CLK)
   PASS  gbe   core across both levels skew       0.655 ns, limit 0.8 (u_port2/u_buffer_low.u_macro/B_CLK to u_registers.cfg_wdata[27]$_DFF_P_/CLK)
   PASS  shift u_port3 pin window: scan_clk up to 0.145 ns after core_clk (limit 0.70), core_clk up to 0.739 ns after scan_clk (limit 1.10)
   check_clocks: PASS at corners slow fast

The table compares S13 with S11 and S12.

====================================  ===================  ===================  ===================
Figure                                S11                  S12                  S13
====================================  ===================  ===================  ===================
partition setup, sign-off             +0.118 ns            +0.118 ns            +0.118 ns
partition hold, sign-off              +0.063 ns            +0.063 ns            +0.063 ns
top setup, sign-off                   +0.138 ns            +0.123 ns            +0.124 ns
top hold, sign-off                    +0.067 ns            +0.089 ns            +0.076 ns
flat setup, core and receive clocks   +0.277, +0.452 ns    +0.331, +0.435 ns    +0.292, +0.454 ns
core insertion, latest sink           3.666 ns             4.607 ns             4.261 ns
core skew across both levels          0.481 ns             1.054 ns             0.655 ns
time bus spread, worst partition      1.20 ns              0.94 ns              0.94 ns
top placed cells                      25,215               24,742               25,377
top power, functional workload        58.19 mW             58.18 mW (S12R)      58.40 mW
top IR drop, functional workload      0.184%               0.149% (S12R)        0.195%
====================================  ===================  ===================  ===================

S13's routed top, the same as T58's, is drawn below. Its partition is S12's,
drawn in release 2.2's record (Capture buffer: release 2.2, section 7).

.. image:: ../doc/images/capbuf_s13_route.png

.. image:: ../doc/images/capbuf_port_s12_route.png

The power and IR figures of S13 come from its own sign-off, whose bench is
that of commit a1d9603 (run S12R). The top's static drop reads 0.195% at an
antenna diode at the band's upper edge, well within its 1.5%.

4 Self-test workload
====================

Power and IR drop with the memory self-test as the workload ran on S13's top
after S13, in its clone, with ``-D workload=mbist --only power,ir`` and an
output folder of its own. The partition's layout is S12's to the byte, so
its self-test figures are those of release 2.2's record (Capture buffer:
release 2.2, section 5) and were not run again.

.. code-block:: text

   capbuf       PASS  power        9 of 9 items passed, 196 s
   capbuf       PASS  ir           2 of 2 items passed, 244 s
   capbuf       figures: power_mw=108.78
   drop/VDD 0.24917 % (at most 1.5), 2.99 mV at _18181_ (2067.21, 1992.31)

The top's run counts each partition with the 10.74 mW of the partition's own
functional run.

==========  =============  ===========  ===========================
Level       Power          IR drop      Functional (S13)
==========  =============  ===========  ===========================
partition   15.31 mW       0.080%       10.74 mW, 0.078%
top         108.78 mW      0.249%       58.40 mW, 0.195%
==========  =============  ===========  ===========================

5 Hand-off views
================

``make handoff PORT_RUN=S13 TOP_RUN=S13`` in the clone of S13, after its
sign-off and the self-test run, wrote the views below into ``build/handoff``:
the GDS, LEF, Liberty of three corners, netlist and DEF of each level, the
sign-off SPEF of each corner, and one SDC per mode and level for the four
modes. With the excerpt, the folder holds 107 files (379 MB). The
partition's DEF, LEF, netlist and Liberty views have the checksums of S12's
views, and its GDS, SPEF and SDC files were written again. The checksums are
the first 16 hex digits of SHA-256.

.. code-block:: text

   676418670e45cf6e  ./capbuf/capbuf.def
   d34992fc7f9bda3a  ./capbuf/capbuf.gds
   134cc856336010cc  ./capbuf/capbuf.lef
   467c7a3c43dcce11  ./capbuf/capbuf.v
   6833d41f73e6a0e4  ./capbuf/capbuf_capture.sdc
   30d8d067aa03732c  ./capbuf/capbuf_fast.lib
   d9fdfb66e65989d9  ./capbuf/capbuf_fast.spef
   d8d2821704174b4f  ./capbuf/capbuf_fe.sdc
   ca0189c3b32dabde  ./capbuf/capbuf_gbe.sdc
   ab5c8de98b4a29c6  ./capbuf/capbuf_shift.sdc
   2df42a357ccd45a1  ./capbuf/capbuf_slow.lib
   c63ada10bb8c0e53  ./capbuf/capbuf_slow.spef
   fd44fbd3511be0ae  ./capbuf/capbuf_typ.lib
   9cd07ae69e135f23  ./capbuf/capbuf_typ.spef
   da2bcbbf8b22781e  ./capbuf_port/capbuf_port.def
   14c5aa4aeae88e14  ./capbuf_port/capbuf_port.gds
   61663e8875443861  ./capbuf_port/capbuf_port.lef
   e8a2c4708afb78ba  ./capbuf_port/capbuf_port.v
   f47e1f709a6dfab5  ./capbuf_port/capbuf_port_capture.sdc
   d8d5ed6ed1f03012  ./capbuf_port/capbuf_port_fast.lib
   269aa2860a4ec3b4  ./capbuf_port/capbuf_port_fast.spef
   06380f57439e11bf  ./capbuf_port/capbuf_port_fe.sdc
   c3b4e96b248b5c28  ./capbuf_port/capbuf_port_gbe.sdc
   fefe6e274d091393  ./capbuf_port/capbuf_port_shift.sdc
   17a38ee1a2283e9b  ./capbuf_port/capbuf_port_slow.lib
   5b1d7e5df554bdaa  ./capbuf_port/capbuf_port_slow.spef
   9782778101147a55  ./capbuf_port/capbuf_port_typ.lib
   576e25c5d94ff143  ./capbuf_port/capbuf_port_typ.spef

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
   gbe     slow_1p08V_125C        0.124     0.257
   gbe     fast_1p32V_m40C        1.801     0.076
   fe      slow_1p08V_125C        1.274     0.257
   fe      fast_1p32V_m40C        2.960     0.076
   shift   slow_1p08V_125C        1.333     0.257
   shift   fast_1p32V_m40C        2.952     0.076
   capture slow_1p08V_125C        1.533     0.257
   capture fast_1p32V_m40C        2.852     0.076

6 Release bars
==============

``signoff run --release`` ran on each level in the clone of S13, each with
its own output folder, once the clone held commit 03ffffe, with the empty
pending list and S13's ``runs/signoff.csv``. The record check compares each run's
figures with S13's. The verdict lines follow.

.. code-block:: text

   capbuf_port  PASS  lvs          10 of 10 items passed, 334 s
   capbuf_port  PASS  slack        75 of 75 items passed, 338 s
   capbuf_port  PASS  drc          3 of 3 items passed, 448 s
   capbuf_port  PASS  mutants      2 of 2 items passed, 884 s
   capbuf_port  PASS  record       17 of 17 items passed, 0 s
   capbuf_port  SIGNOFF PASS capbuf_port: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   capbuf       PASS  slack        99 of 99 items passed, 576 s
   capbuf       PASS  lvs          11 of 11 items passed, 850 s
   capbuf       PASS  drc          3 of 3 items passed, 904 s
   capbuf       PASS  mutants      2 of 2 items passed, 1209 s
   capbuf       PASS  faults       1 of 1 items passed, 170 s
   capbuf       PASS  record       17 of 17 items passed, 0 s
   capbuf       SIGNOFF PASS capbuf: 31 passed; not applicable: lock, frozen, rebuilt

7 Not run
=========

The partition's self-test power and IR drop were not run again, since its
layout is S12's to the byte. No trial after T58 was routed with the
estimate's Metal5 and TopMetal1 capacitance raised to the extracted values
(T59 did not count), so the gap of about 0.26 ns between the global routes
and the flat layout stays as T58 and S13 measured it.

8 CI
====

CI ran ``.ci/run`` on a clean clone of commit 03ffffe with an empty home
folder, beside the two release runs, and passed all eight steps in 1,201 s.
The bench step took 1,043 s of it, against 706 s in
release 2.2's CI run. The later commits change only documents and run
records.

.. code-block:: text

   PASS  lock  (2 s)
   PASS  bench  (1043 s)
   PASS  flow-port  (18 s)
   PASS  check-floorplan  (3 s)
   PASS  equiv-port  (6 s)
   PASS  early-port  (36 s)
   PASS  abstract-port  (47 s)
   PASS  early-top  (45 s)
