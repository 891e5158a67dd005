.. ----------------------------------------------------------------------------
.. release_1_1.rst  Release 1.1 of the capture buffer
.. ----------------------------------------------------------------------------

===========================
Capture buffer: release 1.1
===========================

1 Source
========

Release 1.1 takes its layouts and figures from commit baff4ee. Run S2 was
``make signoff SIGNOFF_ARGS=--record`` on a clean clone of that commit with
an empty build folder. It started at 10:02:29 UTC on 2026-12-26, took
2,597 s and ended with exit code 0. It rebuilt the partition (layout P11)
and the top (layout T16, with the top's hold ECO in its routing stage),
signed both off in the four modes ``gbe``, ``fe``, ``shift`` and
``capture``, and ran every project check on the same routed layouts. Its
DEFs are byte-identical to those of P11 and T16 built earlier in the
working tree. Later commits of the release change only documents, records
and the hand-off rule. The verdict lines follow.

.. code-block:: text

   capbuf_port  PASS  crossings    14 of 14 items passed, 104 s
   capbuf_port  PASS  slack        75 of 75 items passed, 163 s
   capbuf_port  PASS  coverage     3 of 3 items passed, 293 s
   capbuf_port  PASS  lvs          10 of 10 items passed, 329 s
   capbuf_port  PASS  mutants      2 of 2 items passed, 552 s
   capbuf_port  PASS  drc          3 of 3 items passed, 743 s
   capbuf_port  SIGNOFF PASS capbuf_port: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   capbuf       PASS  slack        99 of 99 items passed, 143 s
   capbuf       PASS  mutants      2 of 2 items passed, 753 s
   capbuf       PASS  lvs          11 of 11 items passed, 640 s
   capbuf       PASS  drc          3 of 3 items passed, 1662 s
   capbuf       PASS  levels       1 of 1 items passed, 0 s
   capbuf       PASS  faults       1 of 1 items passed, 101 s
   capbuf       SIGNOFF PASS capbuf: 30 passed; not applicable: lock, frozen, rebuilt, record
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

The lock check reads N/A in the clone, which has no locked limits beside
it; ``signoff lock`` passes in the working tree. The record check reads
N/A because ``--record`` wrote the run's figures to ``runs/signoff.csv``.
The capture simulation gave no mismatch in any of its five patterns.

.. code-block:: text

   RESULT capbuf_port pattern zeros: 5306 compared, 64 masked, 0 mismatches
   RESULT capbuf_port pattern random3: 5306 compared, 64 masked, 0 mismatches
   RESULT capbuf pattern zeros: 23893 compared, 256 masked, 0 mismatches
   RESULT capbuf pattern ones: 23381 compared, 768 masked, 0 mismatches
   RESULT capbuf pattern random3: 23573 compared, 576 masked, 0 mismatches

The top's mutant draw caught 29 of 30 (96.7%) and 20 of 20 control
mutants. Mutant 5 (next-entry select of port 0), which survived in run S1,
is caught by ``+test=backlog``, and mutant 16 survives as before.

2 Hand-off views
================

``make handoff`` in the same clone wrote the views below into
``build/handoff`` from the routed levels of run S2 and its sign-off
outputs, without another layout run, with one SDC per mode and level for
the four modes. The folder holds 107 files (349 MB). The checksums are the
first 16 hex digits of SHA-256.

.. code-block:: text

   ebd4417045203ef9  ./capbuf/capbuf.def
   e5b158f9936e13da  ./capbuf/capbuf.gds
   54a18438a8910e97  ./capbuf/capbuf.lef
   438d767baa6acd0e  ./capbuf/capbuf.v
   0ec51742d388601a  ./capbuf/capbuf_capture.sdc
   e279852357b89c8c  ./capbuf/capbuf_fast.lib
   b1719572e23375f5  ./capbuf/capbuf_fast.spef
   0a0c0fad753076c6  ./capbuf/capbuf_fe.sdc
   657bbff0e2a28aa8  ./capbuf/capbuf_gbe.sdc
   e9f1ea5b9a973902  ./capbuf/capbuf_shift.sdc
   ac0b8320c6effa5f  ./capbuf/capbuf_slow.lib
   d714f579cf1480cf  ./capbuf/capbuf_slow.spef
   fc51f5eeda9a157e  ./capbuf/capbuf_typ.lib
   f0663cc144412faa  ./capbuf/capbuf_typ.spef
   ffaecaa300ba2193  ./capbuf_port/capbuf_port.def
   08f553fd074e4265  ./capbuf_port/capbuf_port.gds
   502e50efd2ef6bc5  ./capbuf_port/capbuf_port.lef
   b07bdf3e1bdb3f1e  ./capbuf_port/capbuf_port.v
   8e3784eb8b2007ac  ./capbuf_port/capbuf_port_capture.sdc
   c39f2bceb4eb716b  ./capbuf_port/capbuf_port_fast.lib
   32602ee71c5bb29a  ./capbuf_port/capbuf_port_fast.spef
   b59a6ea0b7a2d093  ./capbuf_port/capbuf_port_fe.sdc
   704f35f427616286  ./capbuf_port/capbuf_port_gbe.sdc
   5c475aa61a907dae  ./capbuf_port/capbuf_port_shift.sdc
   478827f9201d0f3d  ./capbuf_port/capbuf_port_slow.lib
   13aeb7560b481922  ./capbuf_port/capbuf_port_slow.spef
   e393e0ff76c91da2  ./capbuf_port/capbuf_port_typ.lib
   fffa5c176e1d76db  ./capbuf_port/capbuf_port_typ.spef

``make check-handoff`` read each of the eight SDCs with the hand-off LEF,
Liberty and netlists in a fresh timing session, and checked the scan arcs
of each level's models at the three corners. ``make check-handoff-case``
broke one pin path in a copy of the top's gigabit SDC, and
``make check-handoff-scan-case`` took the arcs of ``scan_clk`` out of the
partition's models. Both must fail the check, and did.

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
   FAIL  capbuf_port capbuf_port_shift.sdc: capbuf_port_slow.lib gives 4 budgeted scan ports no arc
         from a clock of this mode: scan_in[0] (from gmii_rx_clk); ...
   PASS  check-handoff fails capbuf_port in shift on a partition model without scan arcs
   FAIL  capbuf capbuf_shift.sdc: 112 port budgets reach no check: gmii0_rx_dv (setup); ...
   PASS  check-handoff fails capbuf in shift on a partition model without scan arcs

3 Report excerpts
=================

``make handoff-excerpt`` gives the sign-off figures of both levels from the
hand-off reports.

.. code-block:: text

   capbuf_port  sign-off verdict PASS

   mode    corner              setup ns   hold ns
   gbe     slow_1p08V_125C        0.307     0.117
   gbe     fast_1p32V_m40C        1.015     0.016
   fe      slow_1p08V_125C        0.307     0.117
   fe      fast_1p32V_m40C        1.015     0.016
   shift   slow_1p08V_125C        0.367     0.116
   shift   fast_1p32V_m40C        2.502     0.016
   capture slow_1p08V_125C       12.257     0.117
   capture fast_1p32V_m40C       13.066     0.016
   power_mw                       9.906
   ir_drop_pct                  0.09775
   drc_violations                     0

   capbuf  sign-off verdict PASS

   mode    corner              setup ns   hold ns
   gbe     slow_1p08V_125C        0.197     0.211
   gbe     fast_1p32V_m40C        1.777     0.024
   fe      slow_1p08V_125C        1.713     0.211
   fe      fast_1p32V_m40C        2.762     0.024
   shift   slow_1p08V_125C        0.259     0.211
   shift   fast_1p32V_m40C        3.187     0.024
   capture slow_1p08V_125C        1.696     0.211
   capture fast_1p32V_m40C        2.745     0.024
   power_mw                       51.81
   ir_drop_pct                   0.1548
   drc_violations                     0

The typical corner's rows are left out here and stand in
``build/handoff/excerpt.txt``.

4 Release bars
==============

``signoff run --release`` was run on each level in the clone of run S2,
each with its own output folder, after run S2 had renewed
``runs/signoff.csv``, so the record check compares each run's figures with
those of run S2. The verdict lines follow.

.. code-block:: text

   capbuf_port  PASS  slack        75 of 75 items passed, 372 s
   capbuf_port  PASS  lvs          10 of 10 items passed, 508 s
   capbuf_port  PASS  drc          3 of 3 items passed, 523 s
   capbuf_port  PASS  mutants      2 of 2 items passed, 688 s
   capbuf_port  PASS  record       16 of 16 items passed, 0 s
   capbuf_port  SIGNOFF PASS capbuf_port: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   capbuf       PASS  slack        99 of 99 items passed, 289 s
   capbuf       PASS  lvs          11 of 11 items passed, 800 s
   capbuf       PASS  drc          3 of 3 items passed, 815 s
   capbuf       PASS  mutants      2 of 2 items passed, 898 s
   capbuf       PASS  faults       1 of 1 items passed, 114 s
   capbuf       PASS  record       16 of 16 items passed, 0 s
   capbuf       SIGNOFF PASS capbuf: 31 passed; not applicable: lock, frozen, rebuilt

5 Continuous integration
========================

CI (``.ci/run``, which runs ``make ci``) passed on a clean clone of commit
ed5cb94 with an empty home folder, with the machine otherwise idle (load
average under 1 at the start): 8 steps passed and none failed, in 855 s
(14.3 minutes) against 1,596 s for release 1.0. The bench step, with the
sign-off command's bench, mutant and coverage checks at six jobs, took
610 s against 1,345 s, because each test now runs in its own process and
its bench compiles in about a tenth of the time (Capture buffer: design
review, row G3). No run, phase or check was dropped.

.. code-block:: text

   PASS  lock  (1 s)
   PASS  bench  (610 s)
   PASS  flow-port  (17 s)
   PASS  check-floorplan  (3 s)
   PASS  equiv-port  (83 s)
   PASS  early-port  (35 s)
   PASS  abstract-port  (58 s)
   PASS  early-top  (47 s)
   8 passed, 0 failed

6 Not run
=========

Mutants 16 of the top's draw and 19, 24, 98 and 99 of the partition's
survive with the arguments of Capture buffer: design review, row F5, and no
formal proof was run for them.
