.. ----------------------------------------------------------------------------
.. release_1_2.rst  Release 1.2 of the capture buffer
.. ----------------------------------------------------------------------------

===========================
Capture buffer: release 1.2
===========================

1 Source
========

Release 1.2 takes its layouts and figures from commit be8c5a9. Run S4 was
``make signoff SIGNOFF_ARGS=--record`` on a clean clone of that commit with
an empty build folder. It started at 14:41:26 UTC on 2026-12-26, took
3,238 s and ended with exit code 0. It rebuilt the partition (layout P11)
and the top (layout T16), ran the clock-mux ECO on T16 (layout E3), signed
off ``capbuf_port``, ``capbuf`` and ``capbuf_eco`` in the four modes
``gbe``, ``fe``, ``shift`` and ``capture``, and ran every project check on
the ECO layout. Its three DEFs are byte-identical to those of P11, T16 and
E3 built earlier in the working tree. Later commits of the release change
only documents and records. The verdict lines follow.

.. code-block:: text

   capbuf_port  PASS  crossings    14 of 14 items passed, 226 s
   capbuf_port  PASS  slack        75 of 75 items passed, 244 s
   capbuf_port  PASS  lvs          10 of 10 items passed, 387 s
   capbuf_port  PASS  mutants      2 of 2 items passed, 679 s
   capbuf_port  PASS  drc          3 of 3 items passed, 952 s
   capbuf_port  SIGNOFF PASS capbuf_port: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   capbuf       PASS  slack        99 of 99 items passed, 429 s
   capbuf       PASS  lvs          11 of 11 items passed, 882 s
   capbuf       PASS  mutants      2 of 2 items passed, 1029 s
   capbuf       PASS  drc          3 of 3 items passed, 1970 s
   capbuf       PASS  levels       1 of 1 items passed, 0 s
   capbuf       SIGNOFF PASS capbuf: 30 passed; not applicable: lock, frozen, rebuilt, record
   capbuf_eco   PASS  crossings    15 of 15 items passed, 171 s
   capbuf_eco   PASS  equiv        6 of 6 items passed, 241 s
   capbuf_eco   PASS  frozen       6 of 6 items passed, 297 s
   capbuf_eco   PASS  slack        99 of 99 items passed, 414 s
   capbuf_eco   PASS  lvs          11 of 11 items passed, 918 s
   capbuf_eco   PASS  mutants      2 of 2 items passed, 999 s
   capbuf_eco   PASS  drc          3 of 3 items passed, 2052 s
   capbuf_eco   PASS  levels       1 of 1 items passed, 0 s
   capbuf_eco   PASS  goals        6 of 6 items passed, 0 s
   capbuf_eco   SIGNOFF PASS capbuf_eco: 30 passed; not applicable: lock, rebuilt, faults, record
   check_utilization: all items passed
   check_topmetal2: all items passed
   check_timebus: PASS at corners slow fast
   check_clock_mux: PASS at corners slow fast
   check_flat: PASS at corners slow fast
   check_clocks: PASS at corners slow fast
   PASS scan_port_tb
   PASS scan_top_tb
   PASS capture_port_tb
   PASS capture_top_tb
   PASS reset_port_tb
   PASS reset_tb
   PASS mode_switch_tb
   PASS bench select
   PASS  clock_mux_free: exclusive proven
   PASS equiv-eco finds release 1.1's RTL not equal to the ECO netlist
   PASS  clock_mux_case: exclusive failed at step 9
   PASS select run failed as expected on the release 1.1 mux
   PASS mode_switch_tb failed as expected on the bad input

The lock check reads N/A in the clone, which has no locked limits beside
it; ``signoff lock`` passes in the working tree. The record check reads N/A
because ``--record`` wrote the run's figures to ``runs/signoff.csv``, with
the rows of ``capbuf_eco`` added. The project's own checks ran on the ECO
layout and its netlist, with the RTL runs on the patched copy. The frozen
check of ``capbuf_eco`` against T16's DEF gave the figures below.

.. code-block:: text

   figures: cells_added=26 cells_removed=12 cells_resized=0 cells_moved=0 nets_rerouted=112
   note: placement: frozen.except allows 12 changes

The mode-switch simulation on the ECO netlist gave these lines.

.. code-block:: text

   RESULT 25 core resets, 76 switches, core root min high 4.350 ns low 4.350 ns, m_axis_aclk min high 4.350 ns low 4.350 ns
   RESULT core clock start after a release, ref_fast 17.835 to 26.100 ns, ref_slow 161.000 to 200.000 ns
   RESULT random select: 3936 changes, 1968 to ref_slow and 1968 to ref_fast, 1.026 to 599.934 ns apart, 922 returns within 10 to 150 ns in hand-overs to ref_slow and 1010 to ref_fast
   RESULT random select: fast_enable rose 1060 times and slow_enable 1585 times, high together 0 times, longest 0.000 ns, 0 unknown
   RESULT random select: 9 captures checked, 4 cut by a core reset, 144 records, 0 record errors, 0.312 Gb/s offered on four ports
   RESULT random select: 763 windows on ref_fast and 807 on ref_slow checked from 240 ns after the last change or release, 37980 edges, 0 settling errors, run on the selected reference from 189.821 ns at most on ref_fast and 219.719 ns on ref_slow

The top's mutant draw on the ECO's sources caught 29 of 30 (96.7%) and 20 of
20 control mutants. Mutant 16 survives as before. Mutant 108 (the busy flag
of a partition stream without its pipeline terms) was proved to change no
output and was replaced.

2 Run S3
========

Run S3 was the same command on a clean clone of commit 62460da, started at
13:16:06 UTC, while CI ran on another clone. It rebuilt the same three
layouts, and ``capbuf_port`` and ``capbuf`` passed. ``capbuf_eco`` failed
three checks, and its other 27 passed:

.. code-block:: text

   ERROR size         0 of 1 items passed, 0 s
           error run: files.synth: there is no file build/capbuf_eco/synth/capbuf.v
   ERROR equiv        0 of 1 items passed, 17 s
   ERROR gatesim      12 of 13 items passed, 1742 s
   SIGNOFF FAIL capbuf_eco (not signed off): 27 passed; failed: gatesim, size, equiv

The patched top's netlist, which ``capbuf_eco`` takes as ``files.synth``,
was built only by the ECO's equivalence target among the own checks, which
ran beside sign-off and wrote it 50 s after sign-off had looked. ``make
eco-final`` now builds it with the ECO layout (commit be8c5a9). In S3 the
proof that replaces mutant 108 ran past its time on the busier machine,
and the mutant counted as a survivor (19 of 20 control mutants, still above
the bar).

3 Hand-off views
================

``make handoff`` in the clone of run S4 wrote the views below into
``build/handoff`` without another layout run: the top's from the ECO layout
E3 and the sign-off outputs of ``capbuf_eco``, the partition's from P11 and
its sign-off outputs, with one SDC per mode and level for the four modes.
The folder holds 106 files (349 MB). The checksums are the first 16 hex
digits of SHA-256.

.. code-block:: text

   c4845921aaf4d455  ./capbuf/capbuf.def
   286e05e20db44235  ./capbuf/capbuf.gds
   54a18438a8910e97  ./capbuf/capbuf.lef
   218001e73e728e24  ./capbuf/capbuf.v
   ffb5bc0392d7874b  ./capbuf/capbuf_capture.sdc
   e45db3a46948cb9c  ./capbuf/capbuf_fast.lib
   aef9332d7b23e2e7  ./capbuf/capbuf_fast.spef
   e856b297f4946c08  ./capbuf/capbuf_fe.sdc
   6528b807f0907b48  ./capbuf/capbuf_gbe.sdc
   7ab58a068af25178  ./capbuf/capbuf_shift.sdc
   331b97a86af7b9bb  ./capbuf/capbuf_slow.lib
   791705683ae76efe  ./capbuf/capbuf_slow.spef
   de4218993d5d4bd6  ./capbuf/capbuf_typ.lib
   4fcb59a573a83547  ./capbuf/capbuf_typ.spef
   ffaecaa300ba2193  ./capbuf_port/capbuf_port.def
   0030ee5dd1c5dd48  ./capbuf_port/capbuf_port.gds
   502e50efd2ef6bc5  ./capbuf_port/capbuf_port.lef
   b07bdf3e1bdb3f1e  ./capbuf_port/capbuf_port.v
   8e3784eb8b2007ac  ./capbuf_port/capbuf_port_capture.sdc
   c39f2bceb4eb716b  ./capbuf_port/capbuf_port_fast.lib
   f2a8271dd16c2a00  ./capbuf_port/capbuf_port_fast.spef
   b59a6ea0b7a2d093  ./capbuf_port/capbuf_port_fe.sdc
   704f35f427616286  ./capbuf_port/capbuf_port_gbe.sdc
   5c475aa61a907dae  ./capbuf_port/capbuf_port_shift.sdc
   478827f9201d0f3d  ./capbuf_port/capbuf_port_slow.lib
   c3cc738557a8ee41  ./capbuf_port/capbuf_port_slow.spef
   e393e0ff76c91da2  ./capbuf_port/capbuf_port_typ.lib
   57735de0d309706a  ./capbuf_port/capbuf_port_typ.spef

The partition's DEF, LEF, netlist, Liberty and SDCs have the checksums of
release 1.1. Its GDS and SPEF files differ only in the dates that their
writers put in them: the SPEF files are equal but for their ``*DATE`` line,
and the GDS has the same records but for the time stamps of the library and
its cells.

``make check-handoff`` read each of the eight SDCs with the hand-off LEF,
Liberty and netlists in a fresh timing session, and checked the scan arcs
of each level's models at the three corners. ``check-handoff-case`` and
``check-handoff-scan-case`` failed on their bad inputs as they must.

.. code-block:: text

   PASS  capbuf_port capbuf_port_gbe.sdc: 2 clocks, 282 ports, 234 budgets, 1 idle in this mode
   PASS  capbuf_port capbuf_port_fe.sdc: 2 clocks, 282 ports, 234 budgets, 1 idle in this mode
   PASS  capbuf_port capbuf_port_shift.sdc: 2 clocks, 282 ports, 274 budgets, 1 idle in this mode
   PASS  capbuf_port capbuf_port_capture.sdc: 2 clocks, 282 ports, 274 budgets, 1 idle in this mode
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

   capbuf_eco  sign-off verdict PASS

   mode    corner              setup ns   hold ns
   gbe     slow_1p08V_125C        0.190     0.211
   gbe     fast_1p32V_m40C        1.776     0.024
   fe      slow_1p08V_125C        1.709     0.211
   fe      fast_1p32V_m40C        2.762     0.024
   shift   slow_1p08V_125C        0.259     0.211
   shift   fast_1p32V_m40C        3.252     0.024
   capture slow_1p08V_125C        2.828     0.211
   capture fast_1p32V_m40C        3.212     0.024

4 Release bars
==============

``signoff run --release`` was run on each of the three configurations in
the clone of run S4, each with its own output folder, after run S4 had
renewed ``runs/signoff.csv``, so the record check compares each run's
figures with those of S4. The three ran side by side with the hand-off.

.. code-block:: text

   capbuf_port  PASS  record       16 of 16 items passed, 0 s
   capbuf_port  SIGNOFF PASS capbuf_port: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   capbuf       PASS  faults       1 of 1 items passed, 101 s
   capbuf       PASS  record       16 of 16 items passed, 0 s
   capbuf       SIGNOFF PASS capbuf: 31 passed; not applicable: lock, frozen, rebuilt
   capbuf_eco   PASS  frozen       6 of 6 items passed, 320 s
   capbuf_eco   PASS  record       16 of 16 items passed, 0 s
   capbuf_eco   SIGNOFF PASS capbuf_eco: 31 passed; not applicable: lock, rebuilt, faults

5 Continuous integration
========================

``.ci/run`` ran on a clean clone of commit be8c5a9 with an empty home
folder on an idle machine, after run S4. It took 787 s, against 855 s for
release 1.1, and every step passed. The bench step runs the lock and design
checks on the frozen top ``capbuf`` and the lock, design, bench, mutant and
coverage checks on ``capbuf_eco``, whose bench is the ECO's patched copy with
the select run, since the frozen RTL and bench no longer change.

.. code-block:: text

   PASS  lock  (2 s)
   PASS  bench  (599 s)
   PASS  flow-port  (15 s)
   PASS  check-floorplan  (2 s)
   PASS  equiv-port  (62 s)
   PASS  early-port  (24 s)
   PASS  abstract-port  (44 s)
   PASS  early-top  (39 s)
   8 passed, 0 failed

An earlier CI run on the same commit beside run S3 took 921 s.
