.. ----------------------------------------------------------------------------
.. release.rst  Release 1.0 of the capture buffer
.. ----------------------------------------------------------------------------

===========================
Capture buffer: release 1.0
===========================

1 Source
========

Release 1.0 takes its layouts and figures from commit af22594, which run S1
built and signed off (see Runs P7 and T8 to T12: closing both levels,
section 4). Later commits of the release change only documents, records and
the hand-off rule, which writes the top's timing views before it copies the
views. Run S1 was ``make signoff SIGNOFF_ARGS=--record`` on a clean clone
with an empty build folder. It took 5,305 s and ended in SIGNOFF PASS at
both levels in all three modes, with every project check passing.

2 Release bars
==============

``signoff run --release`` was run on each level in the clone of run S1,
each with its own output folder, after run S1 had renewed
``runs/signoff.csv``. The release bars leave out the kit's extra DRC rules
at over 10,000 cells, and the record check compares each run's figures
with those of run S1. The clone still held the row of ``check_flat`` in
``signoff/pending``, a project check that the command does not judge. The
verdict lines follow.

.. code-block:: text

   capbuf_port  PASS  lvs          10 of 10 items passed, 531 s
   capbuf_port  PASS  drc          3 of 3 items passed, 553 s
   capbuf_port  PASS  slack        60 of 60 items passed, 991 s
   capbuf_port  PASS  mutants      2 of 2 items passed, 1384 s
   capbuf_port  PASS  record       16 of 16 items passed, 0 s
   capbuf_port  SIGNOFF PASS capbuf_port: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   capbuf       PASS  slack        75 of 75 items passed, 193 s
   capbuf       PASS  lvs          11 of 11 items passed, 1023 s
   capbuf       PASS  drc          3 of 3 items passed, 1059 s
   capbuf       PASS  mutants      2 of 2 items passed, 2026 s
   capbuf       PASS  faults       1 of 1 items passed, 858 s
   capbuf       PASS  record       16 of 16 items passed, 0 s
   capbuf       SIGNOFF PASS capbuf: 31 passed; not applicable: lock, frozen, rebuilt

3 Hand-off views
================

``make handoff`` in the same clone wrote the views below into
``build/handoff`` from the routed levels of run S1 and its sign-off
outputs, without another layout run. The folder holds 92 files (352 MB)
with the routed reports of both levels under ``reports/``. The checksums
are the first 16 hex digits of SHA-256.

.. code-block:: text

   d62d6a165178e4d1  ./capbuf/capbuf.def
   f4470e0fbad1a561  ./capbuf/capbuf.gds
   2ab82454b01dfd94  ./capbuf/capbuf.lef
   09ffaaca1af0c5b4  ./capbuf/capbuf.v
   bd254809d0ae2f68  ./capbuf/capbuf_fast.lib
   8870f920dd43fa0d  ./capbuf/capbuf_fast.spef
   6019c97371294bc2  ./capbuf/capbuf_fe.sdc
   4e0de5d13419c5b2  ./capbuf/capbuf_gbe.sdc
   c7a5e6f22c0cdafb  ./capbuf/capbuf_shift.sdc
   c505aad99f966556  ./capbuf/capbuf_slow.lib
   a46d38d9b6931782  ./capbuf/capbuf_slow.spef
   050c2f87617a3028  ./capbuf/capbuf_typ.lib
   49c33b08f225add9  ./capbuf/capbuf_typ.spef
   7467803220376fbe  ./capbuf_port/capbuf_port.def
   8fcda907bcf5a9e0  ./capbuf_port/capbuf_port.gds
   43c4dd9c079fc1fc  ./capbuf_port/capbuf_port.lef
   6cf45814a0822747  ./capbuf_port/capbuf_port.v
   3f8594aa138b213b  ./capbuf_port/capbuf_port_fast.lib
   84f8212236efc3c8  ./capbuf_port/capbuf_port_fast.spef
   c01881a59871f363  ./capbuf_port/capbuf_port_fe.sdc
   f3dc9a73fe62e9ce  ./capbuf_port/capbuf_port_gbe.sdc
   e979d099f9e9b96e  ./capbuf_port/capbuf_port_shift.sdc
   ca8b06d924f8b23f  ./capbuf_port/capbuf_port_slow.lib
   5242d2bfc3d31c29  ./capbuf_port/capbuf_port_slow.spef
   3fa998ac91df6748  ./capbuf_port/capbuf_port_typ.lib
   ee8898f77e4473de  ./capbuf_port/capbuf_port_typ.spef

The netlists and DEFs carry the same checksums as those of run S1's build
folder. ``make check-handoff`` read each hand-off SDC with the hand-off LEF,
Liberty and netlists in a fresh timing session, and
``make check-handoff-case`` broke one pin path in a copy of the top's
gigabit SDC, which the check must fail on.

.. code-block:: text

   PASS  capbuf_port capbuf_port_gbe.sdc: 2 clocks, 282 ports, 1 idle in this mode
   PASS  capbuf_port capbuf_port_fe.sdc: 2 clocks, 282 ports, 1 idle in this mode
   PASS  capbuf_port capbuf_port_shift.sdc: 2 clocks, 282 ports, 1 idle in this mode
   PASS  capbuf capbuf_gbe.sdc: 9 clocks, 247 ports, 1 idle in this mode
   PASS  capbuf capbuf_fe.sdc: 9 clocks, 247 ports, 1 idle in this mode
   PASS  capbuf capbuf_shift.sdc: 2 clocks, 247 ports, 3 idle in this mode
   PASS  capbuf capbuf_gbe.sdc: 9 clocks, 247 ports, 1 idle in this mode
   [WARNING STA-0363] pin 'u_clock_mux.u_fast_gate_0/B' not found.
   PASS  check-handoff fails on a broken pin path

4 Report excerpts
=================

``make handoff-excerpt`` gives the sign-off figures of both levels from the
hand-off reports.

.. code-block:: text

   capbuf_port  sign-off verdict PASS

   mode    corner              setup ns   hold ns
   gbe     slow_1p08V_125C        0.877     0.147
   gbe     typ_1p20V_25C          1.207     0.108
   gbe     fast_1p32V_m40C        1.315     0.059
   fe      slow_1p08V_125C        1.029     0.147
   fe      typ_1p20V_25C          1.207     0.108
   fe      fast_1p32V_m40C        1.315     0.059
   shift   slow_1p08V_125C        1.029     0.147
   shift   typ_1p20V_25C          1.207     0.108
   shift   fast_1p32V_m40C        1.315     0.039
   registers                       5370
   logic_cells                1.488e+04
   cell_area_um2                5.2e+05
   die_area_um2               1.299e+06
   clock_latency_ns               1.933
   clock_skew_ns                 0.1137
   power_mw                        10.2
   ir_drop_pct                  0.05375
   drc_violations                     0

   capbuf  sign-off verdict PASS

   mode    corner              setup ns   hold ns
   gbe     slow_1p08V_125C        0.249     0.295
   gbe     typ_1p20V_25C          1.325     0.168
   gbe     fast_1p32V_m40C        1.801     0.085
   fe      slow_1p08V_125C        1.732     0.295
   fe      typ_1p20V_25C          2.473     0.168
   fe      fast_1p32V_m40C        2.861     0.085
   shift   slow_1p08V_125C        1.064     0.295
   shift   typ_1p20V_25C          3.063     0.168
   shift   fast_1p32V_m40C        3.163     0.085
   registers                       2669
   logic_cells                1.041e+04
   cell_area_um2              3.679e+05
   die_area_um2               7.989e+06
   clock_latency_ns               5.278
   clock_skew_ns                  4.108
   power_mw                       53.29
   ir_drop_pct                  0.08117
   drc_violations                     0

The top's ``clock_latency_ns`` and ``clock_skew_ns`` are sign-off's figures
over the top's own registers in every mode, shift mode included, where
``scan_clk`` reaches the clock mux flops through their delay cells. The
core clock's insertion and skew by level are in the README.

5 Continuous integration
========================

CI (``.ci/run``, which runs ``make ci``) passed on clean clones with an
empty home folder, 8 steps passed and none failed each time. On commit
e5fdd80, beside the top's release run, it took 1,548 s, and on commit
5b26a35, with the machine otherwise idle, 1,596 s. The bench step takes
most of it (1,345 s), since the start, traffic and fast runs gained the
phases that catch the mutants of Capture buffer: design review, row F5, so
CI now runs about 27 minutes against the 20 that it aims at.
