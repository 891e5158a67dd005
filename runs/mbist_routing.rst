.. ----------------------------------------------------------------------------
.. mbist_routing.rst  Routing of the self-test top and own checks on T18
.. ----------------------------------------------------------------------------

===========================================================================
Capture buffer: runs P16, P17 and T22 to T27, routing of the self-test top
===========================================================================

1 Summary
=========

The project's own checks were run on trial T18 for the first time, and
they failed on the capture simulation, the clock check and flat timing.
Each miss got a fix in the constraints, the routed ECO or the capture
script. The top's slow detailed routing was traced to the TopMetal1 tracks,
which stood at the LEF's pitch of 2.28 um while a wire and its spacing take
3.28 um. At 3.28 um the first passes of detailed routing fall as they did in
release 1.2. The partition now gets the routed timing repair of the top.
All trials were made in scratch clones at 8 threads for the partition and
4 to 8 for the top. None is a sign-off run.

2 Own checks on T18
===================

``make own-checks`` ran on the routed partition P15 and top T18 (commit
371a6b4, whose RTL equals that of T18). The scan, reset and mode-switch
netlist simulations, the bench netlist runs, the proofs of the mux, the
cases that must fail, the time-bus, TopMetal2, utilization and clock-mux
checks passed. The following failed.

.. code-block:: text

   capture_cells.py: scan flop u_clock_mux.slow_enable$_SDFF_NP0_ has no register name with a synthesis suffix
   FAIL  shift u_port2 pin window: scan_clk up to 0.355 ns after core_clk (limit 0.70), core_clk up to 0.569 ns after scan_clk (limit 0.55)
   FAIL  gbe    setup rx_clk0  WNS -0.046 ns  3 of 10704 endpoints failing  worst at u_port0/u_gmii.rx_data[5]$_DFF_PN0_/D
   FAIL  gbe    setup rx_clk3  WNS -0.195 ns  1 of 10704 endpoints failing  worst at u_port3/u_stamp.u_sync.meta[15]$_DFF_PN0_/D
   FAIL  shift  setup scan_clk WNS -0.103 ns 29 of 77829 endpoints failing  worst at u_port3/u_stream.pin_data[6]$_DFF_PP0_/RESET_B

The causes and fixes are these.

* The clock mux's enable flops are synthesized with a synchronous reset,
  whose cell type the capture script did not read. It now reads it, and the
  capture run on T18 then compares all five patterns without a mismatch.
* In shift, core_clk reached three partitions up to 0.569 ns after
  scan_clk, against the partition's window of 0.55 ns. The window is now
  0.70 ns on both sides, and the partition repairs its hold across it.
* The time-bus bit 15 to ``u_port3`` left a ``sg13g2_buf_2`` on 453 fF of
  routed wire and reached the pin with 1.37 ns of slew, so the partition's
  input buffer took 1.28 ns. A slew limit cannot be set on an instance's
  pin in the layout constraints, so the routed ECO makes every buffer that
  drives a time pin at least ``sg13g2_buf_8``. On T18's database it resized
  36 of them.
* In shift the core reset pin reaches every core flop of a partition, and
  the wire from the west edge to ``u_port3`` took 4.62 ns of the 8.0 ns
  bound. Layout now holds the top's part to 3.5 ns.
* The GMII path of ``gmii0_rxd[5]`` carries four ``sg13g2_dlygate4sd3_1`` at
  the top, which the partition view's hold at its pin asks for (0.15 ns of
  hold slack at the fast corner with all four, 0.57 ns at the slow one).
  Taking one out would break the top's own hold, so this miss has no fix
  yet and stays a risk of the deciding run.

The routed ECO with its new steps ran on T18's database before the ECO and
ended with ``Routed ECO: 20 delay cells, 36 time-bus drivers resized, 107 nets
routed again``. Sign-off of T18 had read hold 0.0005 ns short at
``u_port0/scan_in[1]`` in shift and capture, so every partition scan input
now gets a delay cell.

3 Partition
===========

P16 is the partition with the 0.70 ns shift window. Its final report read
hold 0.005 ns short at ``B_ADDR[6]`` of ``u_buffer_high`` at the fast corner,
after every repair before routing had passed it. P17 adds the routed timing
repair that the top has, with the partition's setup margin of 0.05 ns.

======  ==========  ==========  =======  ==============================================
Run     setup (ns)  hold (ns)   cells    note
======  ==========  ==========  =======  ==============================================
P16     +0.054      -0.005      22,384   flow's final report, shift window 0.70 ns
P17     +0.421      +0.091      23,096   P16 with the routed repair; hold in shift and
                                         capture +0.064 ns
======  ==========  ==========  =======  ==============================================

P16 is shown below. P17 is the partition of run S5, whose picture stands
in Capture buffer: release 2.0.

.. image:: ../doc/images/capbuf_port_p16_route.png
   :width: 40%

4 Top
=====

Release 1.2's top used 44% of its TopMetal1 tracks at global routing, and
the self-test's top 58 to 62%. TopMetal1 wires are 1.64 um wide with
1.64 um of spacing, so two neighbouring tracks at the LEF's pitch of 2.28 um
can never both hold a wire. The global router counts them all, and the
detailed router then spends its passes on TopMetal1 spacing and on the
Metal5 shorts where those nets come down. The first-pass markers of T22
were 12,385 on Metal5 and 2,262 on TopMetal1 of 19,195 sampled, and those
of T24 6,592 on Metal5 and 6,677 on TopMetal1 of 15,618, mostly over bank
row 1 and its gaps. T26 and T27 set the TopMetal1 tracks to 3.28 um.

The table gives the global route (tracks over the adjusted capacity, and
gcell edges with more wires than free tracks), the violations after each of
the first passes of detailed routing, and the worst setup slack at global
routing.

======  ===========================================  ========  =====  ========  =========  ========  =======
Run     change                                       overflow  edges  pass 1    pass 2     pass 3    WNS ns
======  ===========================================  ========  =====  ========  =========  ========  =======
T22     main at 349e2f2 on P16                       42,915    83     48,028    268,726    stopped   -2.072
T23     T22 with the self-test pins of the           46,347    32     not run                        -0.028
        partition left to the pin placer
T24     T22 with the bank results read through       41,216    9      62,469    stopped              -0.384
        the sequencer
T25     T24 with the test regions against the        45,639    11     not run                        +0.185
        pin edge
T26     T24 with TopMetal1 tracks at 3.28 um         38,530    0      42,128    18,142     10,264    -0.200
T27     T22 with TopMetal1 tracks at 3.28 um         35,704    8      46,041    22,124     11,627    -1.065
======  ===========================================  ========  =====  ========  =========  ========  =======

T26 went on to 8,478, 7,193 and 5,782 in its next passes and was then
stopped so that the deciding run had the machine. Its configuration is that
of the deciding run. The wide spread of setup at global routing (from
-2.07 ns to +0.19 ns between neighbouring trials) is the merge's expiry
path (``time_count`` through a 48-bit difference into ``last_valid``) and the
register read path, both of which cross the band; they are read again on
the routed layouts.

T26 after global routing, the last stage it finished, is shown below. The
first routed top with the new tracks is that of run S5 (Capture buffer:
release 2.0).

.. image:: ../doc/images/capbuf_t26_place.png
   :width: 100%

Reading the banks' first failing addresses through the sequencer cut the
nets that cross bank row 1 at global placement from 660 (T18) to 595
(T24), against 449 in release 1.2, and it stays in the RTL. The partition's
self-test pins and the regions of the bank ends made no difference that
global routing could show.
