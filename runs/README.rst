.. ----------------------------------------------------------------------------
.. README.rst  Table of layout runs
.. ----------------------------------------------------------------------------

=========================
Capture buffer: run table
=========================

1 Runs
======

Each run below was made from the commit named in its record, at 8 threads
for the partition and 4 for the top. Slack is at the slow corner
(1.08 V, 125 C) with 5% OCV and 3% setup uncertainty. Before the clock tree
the clocks are ideal, so hold is not given. Areas count standard cells and
macros, and utilization is over the core.

.. table:: Layout runs
   :widths: auto

   ========  ===========  ===========  ========  ========  ========  ======  ========  =====  ===========  ======
   Run       Level        Stage        Clock     WNS ns    TNS ns    Hold    Overflow  DRC    Cells        Util.
   ========  ===========  ===========  ========  ========  ========  ======  ========  =====  ===========  ======
   P1        capbuf_port  placement    rx_clk    +0.954    0         n/a     0.099     n/a    22,373       62%
   P1        capbuf_port  placement    core_clk  +0.527    0         n/a     0.099     n/a    22,373       62%
   P2        capbuf_port  placement    rx_clk    +1.054    0         n/a     0.099     n/a    20,663       62%
   P2        capbuf_port  placement    core_clk  +0.517    0         n/a     0.099     n/a    20,663       62%
   T1        capbuf       placement    core_clk  +0.101    0         n/a     0.099     n/a    15,080       88%
   T1        capbuf       placement    rx_clk*   +2.637    0         n/a     0.099     n/a    15,080       88%
   T1        capbuf       placement    pclk      +10.273   0         n/a     0.099     n/a    15,080       88%
   ========  ===========  ===========  ========  ========  ========  ======  ========  =====  ===========  ======

The top's cell count is its own cells. Its utilization counts the four
partitions and the eight banks as macros.

2 Records
=========

The runs that decided something are described in the following records.

===============================  ==========================================================
Record                           Decision
===============================  ==========================================================
``port_rules.rst``               P1 and P2: the number of rules and the partition outline
``top_place.rst``                T1: the top floorplan and the setup repair after placement
===============================  ==========================================================
