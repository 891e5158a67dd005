.. ----------------------------------------------------------------------------
.. port_rules.rst  Partition size and the number of rules
.. ----------------------------------------------------------------------------

=======================================
Run P1 and P2: partition size and rules
=======================================

1 Cause
=======

The number of match rules sets most of the partition's size. It is chosen,
between 12 and 20, to bring the placed partition nearest 17,000 cells. Run
P1 synthesized and placed the partition at 16 rules, and the synthesis
counts at 12 and 20 rules were taken from the same script.

The first placement also missed ``rx_clk`` by 7.7 ns on the time bus's
Gray-to-binary conversion. Synthesis had rebuilt the prefix XOR as a chain
of 31 XORs, and plain placement spread that chain over 300 um.

2 Fix
=====

Placement adds about 26% in buffers and resized cells, so even 12 rules
give about 20,500 placed cells. Twelve rules are therefore the setting
nearest 17,000, and the outline was derived again from the 12-rule
synthesis (``flow/capbuf_port/config.mk``): 663,915 um2 of cells and SRAM
at 52% gives a core of 798.72 x 1,598.94 um. Timing-driven global placement
keeps the XOR chain together.

The counts are given below.

======================  ========  ========  ========
Figure                  12 rules  16 rules  20 rules
======================  ========  ========  ========
synthesized cells       16,306    17,792    19,530
registers               5,370     5,886     n/a
placed cells            20,663    22,373    n/a
placed buffers          3,608     3,848     n/a
======================  ========  ========  ========

3 Result
========

The placed timing of P2 at the slow corner is shown below (report
``timing.rpt`` of the placement export).

.. code-block:: text

   clock            period        wns        tns endpoints
   rx_clk            8.000      1.054      0.000         0
   core_clk          8.695      0.517      0.000         0

Scan chains 0 and 1 hold 1,760 flops each on the receive tree, and 2 and 3
hold 925 and 926 on the core tree. The floorplan check and the equivalence
proof of the placed netlist against the RTL passed. The proof needed the
resets named as its starting state, since without them it could not pair
the registers.

4 Not checked
=============

The clocks are ideal, so hold, insertion delay and skew are not known. The
Gray-to-binary chain still rests on placement rather than on the logic
structure.
