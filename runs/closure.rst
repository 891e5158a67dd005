.. ----------------------------------------------------------------------------
.. closure.rst  Runs P7 and T8 to T12, and the deciding sign-off run
.. ----------------------------------------------------------------------------

==================================================
Runs P7 and T8 to T12: closing both levels
==================================================

1 Cause
=======

Runs P6 and T7 each passed the sign-off command, but the block was not
signed off. Flat shift-mode hold missed by 0.031 ns inside two partitions,
the top passed hold by 0.004 ns, a core reset could cut a phase of the core
clock, and ``make signoff`` had never run from an empty build folder. The
causes were read from the reports, the layouts and the clock paths.

* The partition was signed off with its ``scan_clk`` and ``core_clk`` pins
  arriving together. The top feeds them through two trees, and its delay
  cell at each ``scan_clk`` pin put that pin up to 0.53 ns (slow corner,
  late against early) after ``core_clk``.
* The functional hold exception on ``scan_in`` also covered the shift
  clocks that the layout constraints add, so no repair ever saw the hold of
  the scan inputs. These gave sign-off's worst hold at both levels
  (``scan_in[18]`` of the top at +0.004 ns, ``scan_in[1]`` of the partition
  at +0.014 ns). See also Flow timing against sign-off: runs P6 and T7.
* The clock mux enables were reset asynchronously (review case F1).

Three further causes showed on the way, each in one run.

* A bank output net read 64.07 fF at sign-off against its 64 fF limit
  (T9). The global-route estimate of that net was 26.8 fF and the router's
  extraction gave it no wire at all, so no repair acted.
* The tree builder balances each reference net against the core tree
  behind the mux gates. On T10 it put 3.4 to 3.8 ns of buffers ahead of the
  mux's own flops, and the fast enable changed 0.145 ns after the next
  rising edge at its gate. T7 had passed this check by 0.091 ns only.
* The partition's timing view times its ``time_gray`` pins from its clock
  pin while the bus is bounded without clock latency. On T10 the flat path
  to one synchronizer ran 0.062 ns over its 3.5 ns while the top passed.

.. code-block:: text

   T7   FAIL  check_flat  shift hold scan_clk WNS -0.031 ns, 40 endpoints (fast)
   T9   FAIL  electrical  capacitance/gbe/slow_1p08V_125C: u_memory.g_bank[3].u_bank.u_macro/A_DOUT[18] 64.07 fF (at most 64)
   T10  FAIL  check_clock_mux  gbe gating setup at u_clock_mux.u_fast_gate -0.145 ns
   T10  FAIL  check_flat  gbe setup rx_clk0 WNS -0.062 ns at u_port0/u_stamp.u_sync.meta[26]
   T11  global route: core_clk -1.630 ns, scan_core hold -2.400 ns (scan_clk reached the core
        root through the reference muxes and their gates in the layout constraints)

2 Fix
=====

The fixes below were made in this order. Each is described where it lives.

==================================================  ===========================================  =========
Fix                                                 Place                                        From run
==================================================  ===========================================  =========
Clock mux enables fall only at their reference's    ``rtl/top/capbuf_clock_mux.sv``              T8
falling edge (RTL change after freeze)
Shift-mode window of 0.70 and 0.55 ns between the   partition constraints, ``check-clocks``      P7, T8
partition's two clock pins, timed as ``scan_clk``
and ``scan_core``
Scan-input hold exception names only the clocks     interface constraints of both levels         P7, T9
defined before it
Flow reports scale the extracted capacitance as     ``flow/common/report_stage.tcl``             P7, T9
sign-off does (1.12 slow, 0.88 fast)
Bank output pins held to 30 fF by estimate          top layout constraints                       T10
Clock mux flops driven from their test mux          ``flow/capbuf/cts_forward.tcl``              T11
outputs after the tree is built, six more shift
delay cells at each reference mux
Time bus held to 3.2 ns at the partition pins       top layout constraints                       T11
in layout
``scan_clk`` stopped at the mux gates in the        top layout constraints                       T12
layout constraints
==================================================  ===========================================  =========

A margin of 20% instead of 15% on capacitance and slew in the routed repair
left T9's layout unchanged to the byte, because the router's extraction saw
no wire on the failing net. It was kept, and the bank output limit above
was added.

3 Results
=========

The table gives the flow's final report (capacitance scaled as sign-off
does from T9 on) and the sign-off figures of each layout. T8 reached global
routing only: its detailed routing had not converged after 52 minutes (971
shorts in the last pass) and was stopped, and T9 followed. T11 was stopped
at global routing.

=====  =================  ================  =======================  ========================================
Run    Flow setup, hold   Sign-off setup,   Electrical               Own checks
       (ns)               hold (ns)
=====  =================  ================  =======================  ========================================
P7     +0.936, +0.034     +0.877, +0.039    pass                     (partition)
T8     +0.411, +0.079     not run           not run                  not run
       (global route)
T9     +0.298, +0.075     +0.173, +0.073    bank output 64.07 fF     all pass
T10    +0.253, +0.075     +0.275, +0.045    pass                     flat time bus -0.062 ns, mux gating
                                                                     -0.145 ns
T12    +0.289, +0.076     +0.249, +0.085    pass                     all pass: mux gating +3.523 ns, pin
                                                                     window 0.505 of 0.70 ns
=====  =================  ================  =======================  ========================================

The sign-off figures of this table come from ``signoff run --only
slack,electrical``. P7 and T12 also passed a full sign-off run each before
run S1, T12's with the bench as it stood before its last three phases.

4 Deciding run S1
=================

``make signoff SIGNOFF_ARGS=--record`` ran once on a clean clone of commit
af22594 with no build folder, at 8 threads for the partition and 4 for the
top. It started at 03:11 and ended at 04:39 UTC (5,305 s). The
partition's sign-off ran beside the top's layout, and the project's own
checks beside the top's sign-off. It rebuilt layouts P7 and T12 to the byte
(section 5), and its verdict lines follow.

.. code-block:: text

   capbuf_port  PASS  electrical   28 of 28 items passed, 146 s
   capbuf_port  PASS  slack        60 of 60 items passed, 152 s
   capbuf_port  PASS  lvs          10 of 10 items passed, 1230 s
   capbuf_port  PASS  drc          3 of 3 items passed, 1580 s
   capbuf_port  PASS  mutants      2 of 2 items passed, 1586 s
   capbuf_port  PASS  power        4 of 4 items passed, 1792 s
   capbuf_port  PASS  ir           2 of 2 items passed, 1856 s
   capbuf_port  SIGNOFF PASS capbuf_port: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   capbuf       PASS  electrical   28 of 28 items passed, 143 s
   capbuf       PASS  slack        75 of 75 items passed, 147 s
   capbuf       PASS  lvs          11 of 11 items passed, 1149 s
   capbuf       PASS  power        9 of 9 items passed, 1155 s
   capbuf       PASS  ir           2 of 2 items passed, 1195 s
   capbuf       PASS  mutants      2 of 2 items passed, 2277 s
   capbuf       PASS  drc          3 of 3 items passed, 2469 s
   capbuf       PASS  levels       1 of 1 items passed, 0 s
   capbuf       SIGNOFF PASS capbuf: 30 passed; not applicable: lock, frozen, rebuilt, record

The project's own checks on the same layouts all passed.

.. code-block:: text

   PASS bench workload
   PASS reset_port_tb
   PASS bench traffic
   PASS reset_tb
   PASS bench fast
   PASS bench release
   PASS bench depth
   PASS bench resets
   PASS bench start
   PASS bench enable
   PASS bench trigger
   PASS bench apb
   PASS mode_switch_tb
   check_timebus: PASS at corners slow fast
   check_clocks: PASS at corners slow fast
   PASS scan_port_tb
   PASS scan_top_tb
   check_clock_mux: PASS at corners slow fast
   check_flat: PASS at corners slow fast
   check_utilization: all items passed
   check_topmetal2: all items passed

The run was made with the row of ``check_flat`` from run T7 still in
``signoff/pending``. That row names a project check, which the sign-off
command does not judge, and ``check_flat`` passed in this run, so the row
was removed after it.

With ``--record`` the record check writes the run's figures to
``runs/signoff.csv`` instead of comparing them, so it is not applicable in
this run. The release runs of section 7 compare them.

The routed layouts of run S1 are shown below, the top (T12) with its four
partitions and eight banks, and the partition (P7) with its two SRAMs at
the south end.

.. image:: ../doc/images/capbuf_route.png
   :width: 600
   :alt: Routed top level, layout T12 of run S1

.. image:: ../doc/images/capbuf_port_route.png
   :width: 200
   :alt: Routed partition, layout P7 of run S1

5 Repeatability
===============

A second clean clone of the same commit under another path
(``other_path/capbuf-second``) built both levels with ``make final-port``
and ``make final-top`` beside run S1. Its netlists and DEFs are identical
to those of S1 and of the trial builds of P7 and T12, as the checksums
below show (SHA-256). The top's GDS differs only in the date fields of
the library and cell headers, and the partition's GDS was identical.

.. code-block:: text

   capbuf_port/synth/capbuf_port.v e3bf932f3a79893782400084df7b5f84aafccef25885fd3706ca640191e51723
   capbuf_port/final/capbuf_port.def 7467803220376fbefca7aadea369304d02f667eec0c5c3168388153ae237498e
   capbuf_port/final/capbuf_port.v 6cf45814a0822747fbb98fde1a273d8cf98079bd63c26ffab2c629fce986dfe5
   capbuf/synth/capbuf.v 6b287b0909616292c19742269bebe198ef50e6bbb6b2046b28fd7fb9752094cf
   capbuf/final/capbuf.def d62d6a165178e4d1f71560f8d825df1c398fcaffb8b2aa6078525c1c51851383
   capbuf/final/capbuf.v 09ffaaca1af0c5b496b5f76df692d3c41322a029476cec5777af1aaf0858c68d

6 Not checked
=============

* The trial layouts T9, T10 and T12 were judged by ``--only
  slack,electrical`` between builds. Only P7 and T12 had full sign-off runs
  before S1, and T12's used the bench before its last three phases.
* Mutant 5 of the top's draw survives since the clock mux change moved the
  traffic run's timing, and no test for it was written.
* The typical corner is timed by sign-off but is not in these tables.
