.. ----------------------------------------------------------------------------
.. top_route.rst  Clock trees, routing and sign-off of the top
.. ----------------------------------------------------------------------------

===========================================
Runs T2 to T4: top clock tree and route
===========================================

1 Cause
=======

Run T2 built the top on the routed partition's views, with the antenna
diodes at the partition boundary, and ran the whole sign-off. DRC, LVS,
routing and the clocks passed. It failed on these items:

* setup by 0.680 ns at the slow corner, on the merge's compare of the four
  heads, and hold in shift mode by up to 0.623 ns,
* one antenna net (a ratio of 1,781 against 200), a receive net that the
  repair of global routing had buffered in the band, 1.6 mm above its pin,
* capacitance on three pins by up to 5%, and 121 ports without a buffer.

.. code-block:: text

   FAIL  antenna      0 of 1 items passed
         fail nets: 1 nets break an antenna rule: net9220 on Metal4 at u_port2/gmii_rx_er (ratio 1781.33, at most 200.00)
   FAIL  electrical   24 of 28 items passed
         fail capacitance/gbe/slow_1p08V_125C: 3 pins over; worst max_cap1732/X 621.9 fF (at most 600)
         fail port_buffers: 121 ports meet logic with no buffer or pad between
   FAIL  slack        68 of 75 items passed
         fail setup/gbe/slow_1p08V_125C: -0.67994 ns (at least 0), u_port3/head_desc[2] to u_merge.u_grant_gate.u_cell/GATE

The setup misses come from three causes. The repair stopped where a step
cost more area than its default price allowed, and left cells of drive 1 on
wires of 0.2 pF. The forwarded m_axis_aclk left from the core root, 2.9 ns
ahead of the readout registers that it goes with. And a maximum output
delay of shift mode on the scan outputs added to their functional bound, so
that the repair on the routed wires found a miss of 4 ns that it could not
reach and changed nothing. Sign-off also read setup about 0.47 ns below the
flow's own extraction, because it extracts with 12% more capacitance.

2 Fix
=====

Run T3 took these changes:

* m_axis_aclk is driven from the tree net one level above the readout
  registers (``flow/capbuf/cts_forward.tcl``), and the root net is renamed,
  so that a flat netlist does not join it to the port.
* The repair prices area at 20% for 1% of period, since the band is about a
  third full, and the routed database is repaired once more on its
  extracted wires.
* Every signal port but the receive pins gets a buffer beside its pin.
* The boundary diodes are placed after the repairs of global routing.
* Repairs keep 15% of the capacitance and slew limits in hand.
* The shift maximum on the outputs is gone; only their hold budget stays.

Run T4 added what T3's sign-off showed. scan_clk had stopped at the core
root, where core_clk is a generated clock, so the flow never timed the
shift paths from the APB tree into the core tree, which is 2.8 ns later. A
second generated clock on the root carries scan_clk once the tree is built.
The port buffers are kept by dont_touch, since setup repair had taken out
three of them, and repairs keep 0.3 ns of setup in hand.

3 Result
========

The table gives the runs at the slow corner for setup and the worst corner
and mode for hold. T4 has no sign-off run yet, so its figures are the
flow's own extraction.

===========================  ===========  ===========  ===========
Figure                       T2           T3           T4
===========================  ===========  ===========  ===========
setup slack, flow (ns)       -0.351       +0.223       +0.337
hold slack, flow (ns)        +0.102       +0.101       +0.101
setup slack, sign-off (ns)   -0.680       -0.251       not run
hold slack, sign-off (ns)    -0.623       -1.344       not run
antenna nets                 1            0            not run
ports without a buffer       121          7            not run
port skew in shift (ns)      met          2.147        not run
router violations            0            0            0
cells of the top             18,104       17,784       18,529
utilization                  88.5%        88.5%        88.7%
===========================  ===========  ===========  ===========

In T3 the merged GDS passed DRC and LVS, and power, IR drop, antenna,
routing, equivalence and the netlist simulations passed as well. The setup
miss is a single endpoint (u_port1/cfg_done to
u_registers.response_rdata[8]). The hold misses are all in shift mode,
between the APB and core trees and on the APB outputs, which T4 repairs in
the flow. T3 also failed the port skew of shift mode (2.147 ns against 1.5), since
in shift the APB and reference trees reach their port registers about 2 ns
before the core tree. A delay on the scan_clk inputs of those trees' test
muxes would act in shift alone, and was not tried. The core tree reaches
the top's registers within 4.55 ns at the
slow corner, inside the 5.1 ns bound. Global routing left no edge without
free tracks; the fullest area lies at the top of the logic band under bank
row 1, at 128% of what detailed routing can fill, and detailed routing
ended with no violation.

4 Not checked
=============

T4 was built in a folder of its own while T3's sign-off ran, and has not
been judged by sign-off. The receive resets still reach their partitions
without a port buffer, because each pin lies 30 um under its partition pin
with no row between. The top's synthesis misses its clock by over 3 ns at
ideal clocks, and the merge's compare is built as a ripple chain, so the
core_clk margin rests on layout repair. Flat timing across the levels was
not run, and the stricter antenna deck was not run on the merged GDS.
