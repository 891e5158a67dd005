.. ----------------------------------------------------------------------------
.. top_place.rst  Top floorplan and placement
.. ----------------------------------------------------------------------------

=====================================
Run T1: top floorplan and placement
=====================================

1 Cause
=======

The top was floorplanned from the partition's placed abstract and placed.
Without a setup repair after detailed placement, ``core_clk`` missed by
3.6 ns, because synthesis leaves the sizing of the merge's 32-bit compare
and the 48-bit time count to layout. The receive inputs were buffered at
the ports, and those buffers were placed in the logic band about 1.6 mm
above their pins.

2 Fix
=====

A ``repair_timing -setup`` step follows detailed placement
(``flow/capbuf/place_repair.tcl``). Port buffering is switched off, because
each ``gmii`` pin lies straight under its partition pin. The outline follows
the partition's abstract: a die of 3,408.96 x 2,324.70 um, with 38.40 um
channels between the partitions, a 151.2 um logic band and a 122 um bank
channel.

3 Result
========

The placed timing at the slow corner is shown below.

.. code-block:: text

   clock            period        wns        tns endpoints
   rx_clk0           8.000      2.637      0.000         0
   ref_fast          8.695      3.384      0.000         0
   ref_slow         40.000     18.444      0.000         0
   pclk             20.000     10.273      0.000         0
   core_clk          8.695      0.101      0.000         0
   m_axis_aclk       8.695      1.644      0.000         0

The top holds 15,080 standard cells of its own, 3,120 of them buffers.

4 Not checked
=============

These figures rest on the partition's placement-stage abstract, which has
no clock tree, so they are estimates. Hold, the clock tree, routing and the
top's equivalence proof were not run. The merge's compare is built as a
ripple chain, and earlier placements of it ranged from -0.13 to -1.27 ns.
