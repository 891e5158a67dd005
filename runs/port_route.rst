.. ----------------------------------------------------------------------------
.. port_route.rst  Clock trees, routing and sign-off of the partition
.. ----------------------------------------------------------------------------

==============================================
Runs P3 and P4: partition clock tree and route
==============================================

1 Cause
=======

Run P3 took the placed partition through the clock tree, global and
detailed routing, the final extraction, GDS and views, and ran the whole
sign-off. All layout checks passed (DRC, LVS, antenna, routing, grid, IR),
but hold failed in shift mode by up to 0.535 ns at the slow corner, on 46
paths between the two trees and on 152 of the 183 outputs.

.. code-block:: text

   FAIL  slack        54 of 60 items passed, 103 s
         fail hold/shift/slow_1p08V_125C: -0.53539 ns (at least 0), u_head.read_code[2]$_DFFE_PP0P_/Q
              to u_queue.u_read_sync.meta[2]$_DFF_PP0_/D; 46 of 10899 endpoints miss
         fail output_hold/shift/slow_1p08V_125C: -0.37932 ns (at least 0), u_regs.cfg_rdata[30]$_DFF_PP0_/Q
              to cfg_rdata[30]; 152 of 183 endpoints miss

In shift mode scan_clk reaches the core tree through core_clk and the
receive tree through the receive test mux, so the two trees are timed as
one clock. The layout constraints defined no scan_clk, so placement put a
port buffer of drive 1 on the scan_clk pin, which drove the test mux
1.6 mm away at the south edge. The receive tree thus ran 1.1 ns behind the
core tree in shift, and neither the crossings nor the outputs of the core
tree were repaired for it.

2 Fix
=====

The layout constraints now define scan_clk on scan_clk and core_clk, apart
from the functional clocks, with the outputs' hold budget of shift mode.
The tree builder then buffers the scan_clk pin, and hold repair covers the
paths between the trees. The two scan outputs whose chains end on core
registers got a delay cell ahead of their port buffer, because the repair
would not delay a Q pin that also drives a functional output. The timing
views are written from the functional constraints alone, since scan_clk on
core_clk related the receive inputs to the core_clk pin in the views.

A maximum output delay of shift mode on the scan outputs had added to their
functional bound and asked for a path of 0 ns. Only the hold budget is kept.

3 Result
========

The table compares the two runs at sign-off (slow corner for setup, worst
corner and mode for hold).

========================  ==========  ==========
Figure                    P3          P4
========================  ==========  ==========
setup slack (ns)          +0.882      +0.754
hold slack (ns)           -0.535      +0.014
clock latency (ns)        2.12        1.93
register skew (ns)        0.995       0.247
port register skew (ns)   0.629       0.139
clock slew (ps)           60.7        61.4
router violations         0           0
placed cells              21,824      22,040
utilization               63.7%       64.1%
power (mW)                10.53       not run
IR drop                   0.08%       not run
========================  ==========  ==========

In P4 every layout, timing and logic check passed. A sign-off run between
the two, on the same layout but for the shift-mode output bound, read
10.15 mW and 0.08% IR drop.

The trees were built with clusters of 8 and a skew bound of 0.30 ns. The
receive tree has 1.70 to 1.99 ns of latency behind its test mux and the
core tree 1.38 to 1.68 ns, both within 2.7 ns. Global routing left no
edge without free tracks, and detailed routing ended with no violation.

4 Not checked
=============

The sign-off runs failed on the bench alone: test=resets failed before an
RTL change to the receive framing, and after it the mutation score was
76.7% against 85%. The power and IR checks of the last run could not start,
because the workload named in the sign-off configuration carries a seed
that the partition's bench runs do not. Density was not checked. The
partition's equivalence proof in the flow was run on the placed netlist
only.

5 Runs P5 and P6
================

The partition was built again from an empty build folder with the flow of
the RTL freeze, and gave the layout of P4 but for one filler cell. Run P5
ran the whole sign-off on it with the final bench, and every check passed
but record, since the power figure had not been recorded. Run P6 ran it
again with ``--record`` and gave SIGNOFF PASS.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2160 s
   PASS  power        4 of 4 items passed, 2442 s
   PASS  ir           2 of 2 items passed, 2497 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS capbuf_port: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Its figures stand in ``runs/signoff.csv``: setup +0.754 ns, hold
+0.014 ns, 10.06 mW on the workload, and 0.08% of static IR drop. The
mutants survived by the partition's draw are listed in the README.
