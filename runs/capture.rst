.. ----------------------------------------------------------------------------
.. capture.rst  Runs P8 to P11 and T13 to T16, the capture mode
.. ----------------------------------------------------------------------------

==================================================
Runs P8 to P11 and T13 to T16: the capture mode
==================================================

1 Cause
=======

Release 1.0 timed three modes, and the capture cycle of the scan test
(``test_mode`` 1, ``scan_en`` 0) was timed in none of them (review case G1).
The capture constraints were written first and read on the layouts of run
S1 (P7 and T12) before any layout was built again. The partition then
failed hold in shift and capture on its 32 time-bus synchronizers, because
both test modes now time the bus as an ordinary path across the
partition's 0.70 ns pin window. The top passed in all four modes, since its
partition model had no arcs at the partition's scan pins.

.. code-block:: text

   P7  fail hold/capture/slow_1p08V_125C: -0.92774 ns (at least 0),
       time_gray[28] to u_stamp.u_sync.meta[28]$_DFF_PN0_/D; 32 of 10931 endpoints miss
   T12 capture, all timing checks passed (partition model without scan arcs)

The layout then met one cause after another, each in one run.

* With no minimum delay on the time bus in the test modes, the partition's
  repair spent the whole 1.5 ns bound of operation at the slow corner and
  still missed hold at the fast one (P8). A 0.5 ns minimum met both
  corners, but its delay cells took the flat bus 0.31 ns over its 3.5 ns
  in operation (P9 under T12).
* The partition's north pins were left to placement. Placed again (P10),
  the register bus moved to the west end and the time bus bunched in the
  middle, and the top built on it (T13) reached 97,386 routing violations
  in its 151 um logic band, against 7,693 in the first pass of T12.
* The new partition views give the partition's ``scan_clk`` pin the
  insertion of the receive tree behind it. In the functional modes the
  top's sign-off then read those pins as register clocks without a clock,
  and the tree builder set them up to 1.50 ns before the ``core_clk`` pins
  at the slow corner, outside the 0.55 ns of the window (T14).
* The partition's antenna diodes on the time bus counted as a second
  register per bit in the time-bus check (T14).
* Sign-off read hold 0.031, 0.026 and 0.019 ns short at three endpoints of
  bank 7 that the layout's own extraction showed above 0.10 ns (T15). All
  three are captured behind one drive-1 inverter of the core tree
  (``clkbuf_4_1_0_m_axis_aclk``). Sign-off extracts its input wire with
  1,787 ohm against the layout's 734 ohm, and the inverter then reads
  0.10 ns slower.

.. code-block:: text

   P8   flow final  scan_clk hold -0.335 ns (fast), 32 endpoints; time-bus bound +0.052 ns (slow)
   P9   check_flat  gbe setup rx_clk3 WNS -0.307 ns at u_port3/u_stamp.u_sync.meta[28] (with T12)
   T13  detailed route  66,585 violations, then 97,386 after the first pass (stopped)
   T14  fail clock/gbe: 4 register clock pins have no clock: u_port0/scan_clk, ...
   T14  FAIL  shift u_port3 pin window: scan_clk up to -0.901 ns after core_clk (limit 0.70),
        core_clk up to 1.504 ns after scan_clk (limit 0.55)
   T15  fail hold/gbe/fast_1p32V_m40C: -0.03135 ns (at least 0), u_memory.bank_enable[7]$_DFF_PP0_/Q
        to u_memory.g_bank[7].u_bank.u_macro/A_MEN; 3 of 5957 endpoints miss

2 Fix
=====

The fixes below were made in this order. Each is described where it lives.

==================================================  ============================================  =========
Fix                                                 Place                                         From run
==================================================  ============================================  =========
Capture mode at both levels, reset pins held        ``constraints/*_capture.sdc``, interface      P8, T13
inactive, tester budgets, no exception              files, ``signoff/*.toml``
Time bus timed in both test modes, the top          ``constraints/capbuf_port_interface.tcl``     P8 to P10
delivering it at least 1.0 ns after the core
clock (``time_bus_min``)
Layout repairs the bus and the clock select         ``flow/*/capbuf*.sdc``                        P8, T13
against the scan clocks, and reports each
sign-off mode at global route and after routing
Views with the scan arcs                            ``flow/common/view_sdc.py``                   P10
Register bus on the east part of the partition's    ``flow/capbuf_port/pins.tcl``                 P11
north edge, head, stream and time bus west of it
``scan_clk`` held low in the functional modes       ``constraints/capbuf_gbe.sdc``, ``_fe.sdc``   T15
Three delay cells at each partition ``scan_clk``    ``flow/capbuf/cts_forward.tcl``               T15
pin in place of one
Antenna diodes skipped in the time-bus check        ``scripts/check_timebus.tcl``                 T15
Delay cell ahead of four bank 7 endpoints, by a     ``flow/capbuf/eco/hold.tcl``                  T16
scripted ECO on the routed top
==================================================  ============================================  =========

The ECO runs in the top's routing stage after the routed repair, so
``make signoff`` builds it. It locks every placed cell, inserts the delay
cells, legalizes them alone and routes the eight touched nets again with no
violation. The endpoints keep 6.7 ns or more of setup at the slow corner. A
fourth endpoint on the same inverter passed by 0.002 ns once the first
three were mended, and was added. The layout's extraction of clock nets
still reads less resistance than sign-off's, so a weak tree cell on a long
wire can again show at sign-off alone.

3 Results
=========

The table compares the runs. Sign-off figures come from ``signoff run
--only timing`` on each layout, and the pin window from ``make
check-clocks`` (largest lag at the slow corner).

==========================================  ===========  ===========  ===========  ===========
Figure                                      P7 / T12     P11 / T14    P11 / T15    P11 / T16
==========================================  ===========  ===========  ===========  ===========
partition setup, all modes (ns)             +0.877       +0.307       +0.307       +0.307
partition hold, all modes (ns)              -0.928       +0.016       +0.016       +0.016
top setup, all modes (ns)                   +0.249       +0.162       +0.197       +0.197
top hold, all modes (ns)                    +0.085       +0.025       -0.031       +0.024
top constrained check                       pass         fail         pass         pass
core_clk pin after scan_clk pin (ns)        0.265        1.504        0.537        0.537
scan_clk pin after core_clk pin (ns)        0.505        -0.766       0.377        0.377
==========================================  ===========  ===========  ===========  ===========

The partition figures of P7 are read under the capture constraints, which
release 1.0 did not have. T14 was timed before and after the functional
constraints held ``scan_clk`` low, with the same slack. The top's setup
margin fell from +0.249 ns in run S1 to +0.197 ns, on the same readout
and merge paths.

4 Not checked
=============

Each run was judged by the sign-off command's timing checks and the
project's checks alone. The full sign-off of both levels, with DRC, LVS,
power, IR drop, equivalence and the netlist simulations, ran once on P11
and T16 in the deciding run (Capture buffer: release 1.1).
