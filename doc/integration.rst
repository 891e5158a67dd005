.. ----------------------------------------------------------------------------
.. integration.rst  Notes for placing the capture buffer on the chip
.. ----------------------------------------------------------------------------

==================================
Capture buffer: integration notes
==================================

1 Block
=======

The capture buffer (``capbuf``) takes four GMII receive streams and hands
time-ordered records to the host DMA engine over a 64-bit AXI4-Stream, with
control on APB3. It is a hard block in IHP SG13G2 of about 82,000 placed cells
and 16 SRAM macros, with an outline of 3,408.96 x 2,343.60 um. Signals use Metal1 to TopMetal1 and power uses TopMetal2, so no
chip signal may be routed across the block.

The ports and their behaviour are defined in Capture buffer: interface
description, and the design in Capture buffer: specification.

2 Hand-off views
================

The Makefile of the block builds the following views from a checkout, and
``make handoff`` collects them in ``build/handoff``. None of them is kept in
the repository. The SDC files take their mean clock arrival from the sign-off
tool's helper script, which the chip's timing session must also source.

===========  ============================================================  ============================================
View         Content                                                       Variants
===========  ============================================================  ============================================
GDS          the block with its four partitions and SRAMs, merged          one
LEF          outline, pins, obstructions and TopMetal2 supply pins         one
Liberty      timing model of the block ports                               ``slow``, ``typ`` and ``fast``, each written
                                                                           in a session of its own
netlist      Verilog with the partition as a module and scan stitched      one
SPEF         parasitics of the top level and of the partition              nominal RC from the layout flow
SDC          clocks, port budgets and exceptions, each with its reason     ``gbe``, ``fe``, ``shift``
===========  ============================================================  ============================================

3 Pins
======

The pins are grouped by interface on three edges, as listed below. The north
edge has no pins. Names, widths and functions are in Capture buffer: interface
description, sections 2.1 and 2.2.

=======  =======================================================  =================================================
Edge     Pins                                                     Placement
=======  =======================================================  =================================================
south    ``gmii{n}_rx_clk``, ``gmii{n}_rx_rst_n``,                under partition n, ports 0 to 3 from west to east
         ``gmii{n}_rxd``, ``gmii{n}_rx_dv``, ``gmii{n}_rx_er``
east     ``m_axis_aclk``, ``m_axis_tdata``, ``m_axis_tvalid``,    together, at the height of the bank channel
         ``m_axis_tlast``, ``m_axis_tready``
east     ``apb_*``, ``irq``                                       at the east end of the logic band, below the
                                                                  readout pins
west     ``ref_fast_clk``, ``ref_slow_clk``, ``core_clk_sel``,    along the logic band
         ``core_rst_n``, ``scan_clk``, ``scan_en``,
         ``test_mode``, ``scan_in``, ``scan_out``
=======  =======================================================  =================================================

4 Clocks
========

The chip must supply the clocks below. They are asynchronous to each other,
and no phase relation between them is needed.

====================  =============  ==========================  ==================================================
Pin                   Frequency      Source                      Requirement
====================  =============  ==========================  ==================================================
``ref_fast_clk``      115 MHz        chip clock generator        50% duty, running in both functional modes
``ref_slow_clk``      25 MHz         chip clock generator        50% duty, running in both functional modes
``gmii{n}_rx_clk``    125 or 25 MHz  PHY of port n               gigabit or fast Ethernet, as the link runs
``apb_pclk``          50 MHz         chip control clock
``scan_clk``          20 MHz         tester                      used only with ``test_mode`` at 1
====================  =============  ==========================  ==================================================

``core_clk_sel`` selects the core clock. At 0 it is taken from
``ref_fast_clk`` for gigabit operation, and at 1 from ``ref_slow_clk`` for fast
Ethernet. The pin is asynchronous and may change at any time, but both
references must run while it changes. The core clock then stops for at most
195 ns and resumes at the new period, and it never has a phase shorter than
the shorter phase of the references. The core is timed with 50% references,
so a reference with a distorted duty cycle eats into the core timing.

5 Resets
========

``gmii{n}_rx_rst_n``, ``core_rst_n`` and ``apb_presetn`` are active low. Each
must be held low for at least 1 us. They may be asserted in any order, may
overlap, and need no relation to any clock, because each is synchronized
inside the block.

After a receive reset the port stays down until a record that the merge had
already granted has been streamed, which can take up to 2.3 us in gigabit
operation and 10.4 us in fast Ethernet. A frame that starts before the port is
live again is ignored and not counted. An APB access may start in the first
``apb_pclk`` cycle after ``apb_presetn`` rises, and it waits in ``apb_pready``
= 0 until the core side is out of reset.

With ``test_mode`` at 1 the reset pins act directly on the flops, so they must
be held high while the chains shift.

6 Readout stream
================

``m_axis_aclk`` is the core clock, taken from the core clock tree at the
readout registers and driven out on the east edge beside the stream pins. The
DMA engine must sample ``m_axis_tdata``, ``m_axis_tvalid`` and
``m_axis_tlast`` on the rising edge of ``m_axis_aclk``, and must drive
``m_axis_tready`` from that edge. A word is transferred on a rising edge with
``m_axis_tvalid`` and ``m_axis_tready`` both 1. ``m_axis_aclk`` must be routed
beside the stream bundle to the DMA engine, so that the relation between clock
and data at the pins holds at the DMA registers.

The block is timed with the budgets below outside it, measured from the clock
edge at the pin. The stream outputs are ``m_axis_tdata``, ``m_axis_tvalid``
and ``m_axis_tlast``, and the receive inputs are ``gmii{n}_rxd``,
``gmii{n}_rx_dv`` and ``gmii{n}_rx_er``. The hold budget is 0 ns on all
inputs and outputs.

==================  =========  ==========================  ==========  ==========
Group               Direction  Reference clock             ``gbe``     ``fe``
==================  =========  ==========================  ==========  ==========
stream outputs      out        ``m_axis_aclk``, 65%        5.652 ns    26.0 ns
``m_axis_tready``   in         ``m_axis_aclk``, 65%        5.652 ns    26.0 ns
receive inputs      in         ``gmii{n}_rx_clk``, 45%     3.6 ns      18.0 ns
APB inputs          in         ``apb_pclk``, 40%           8.0 ns      8.0 ns
APB outputs         out        ``apb_pclk``, 40%           8.0 ns      8.0 ns
==================  =========  ==========================  ==========  ==========

For the stream outputs, the budget is the time that the chip wiring and the
DMA setup may take before the next rising edge. For ``m_axis_tready`` it is
the time after the edge by which the DMA engine must have settled the pin.

``m_axis_aclk`` follows the core clock. It changes period at a mode switch,
pauses for up to 195 ns while it switches, runs during a core reset (with
``m_axis_tvalid`` at 0) and carries ``scan_clk`` in test mode. The DMA logic
on this clock must accept both periods.

7 Supply and IR drop
====================

The block has one supply pair, ``VDD`` and ``VSS``, brought out as TopMetal2
straps. The SRAM array supplies are joined to them inside the block. The chip
grid must join these straps on TopMetal2 and keep the kit's spacing rule
TM2.bR towards them. Wide TopMetal2 lines (over 5 um) must stay 5 um apart
where they run side by side for more than 50 um.

The block is allowed a static IR drop of 3% per rail, shared as 1.5% for the
top level and 1.5% for the partition, measured from its TopMetal2 pins. The
drop of the chip grid up to those pins adds to it and must be budgeted by the
chip.

8 Scan
======

Scan is full, with 20 chains from ``scan_in[i]`` to ``scan_out[i]``. Chains 4n
to 4n+3 belong to partition n and chains 16 to 19 to the top level. For test,
``test_mode`` is held at 1, which puts ``scan_clk`` on every clock root and
hands the resets to their pins. ``scan_en`` at 1 shifts the chains at up to
20 MHz, and at 0 the flops capture. Clock gates pass the clock while
``scan_en`` is 1, so gated registers shift too. The chain lengths and order come
with the netlist once the chains are stitched.

The SRAM BIST ports are tied inactive, so the memories are tested neither by
scan nor by BIST.

9 Status
========

The block is not signed off. Both levels are routed and streamed to GDS,
and the views of section 2 are built from the routed partition. The
partition passes every sign-off check but its mutant figure, which the
latest bench meets. The top still misses setup on one path and hold in shift
mode, and 7 of its ports have no buffer. The open items are listed in the
repository's pending list and its README. The timing checks of the clock mux
enables without case analysis are not run yet.
