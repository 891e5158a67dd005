.. ----------------------------------------------------------------------------
.. flow_timing.rst  Flow timing against sign-off on runs P6 and T7
.. ----------------------------------------------------------------------------

==================================================
Flow timing against sign-off: runs P6 and T7
==================================================

1 Cause
=======

The flow and sign-off time the same routed layouts of runs P6 and T7 with
the same Liberty views, the same 5% OCV derates, the same clock
uncertainties, propagated clocks and on-chip variation with pessimism
removal. The routed repair of the top loads both corners. They differ in
four ways:

* Sign-off scales the extracted capacitance by corner, 1.12 at the slow
  corner and 0.88 at the fast corner. The flow reads its own extraction
  unscaled at both corners.
* The two extractors differ. Both take the kit's rules file and the cut
  resistances of the technology LEF.
* The flow times one layout SDC, gigabit mode with the shift clock beside
  the functional clocks. Sign-off times each mode's SDC alone. In the
  layout SDC the gigabit mode's bound and hold exception on the scan inputs
  also cover the shift clock, so the flow never times their hold.
* at_mean_arrival picks the reference register of the port budgets again in
  each sign-off session, while the layout SDC carries the register picked
  after the clock tree. The router and sign-off's timer can also pick
  different registers for the same clock.

The repair margins had been set from the worst slack of one sign-off run.
This record measures the difference on both levels, splits it into these
parts and sets each margin from the part that the flow cannot remove.

2 Method
========

Every figure below was timed by the router's timer on the routed database
(``6_final.odb``) at 4 threads, with one setting changed at a time. The
sign-off settings were timed with sign-off's own SPEF files of runs P6 and
T7 and the constraints of the commit that those runs were judged on. Timed
this way, the router gives sign-off's worst slack to 0.001 ns in every
mode, corner and check, except in the two places given in section 5.
Per-endpoint differences take the worst slack of each endpoint over its
clocks. Setup is compared on the endpoints within 1.0 ns of the flow's
worst at the slow corner, and hold on those within 0.3 ns at the fast
corner.

3 Flow and sign-off figures
===========================

The table below gives the worst slack of the partition (P6) in ns. The
flow column is the flow's final report with the layout SDC. The next
column times the flow's own extraction with each mode's SDC. The last
column is sign-off's figure on the layout built after the changes of
section 5 and of the closing runs (P7 and T12, judged in run S1).

=====  ======  =====  ========  ======  ============  ===================
Mode   Corner  Check  Sign-off  Flow    Flow, mode's  Sign-off, S1
                                        SDC
=====  ======  =====  ========  ======  ============  ===================
gbe    slow    setup  +0.805    +0.822  +0.819        +0.877
gbe    slow    hold   +0.234    +0.129  +0.201        +0.147
gbe    fast    setup  +1.311    +1.310  +1.310        +1.315
gbe    fast    hold   +0.074    +0.030  +0.096        +0.059
fe     slow    setup  +1.021    +0.822  +1.028        +1.029
fe     slow    hold   +0.234    +0.129  +0.201        +0.147
fe     fast    setup  +1.311    +1.310  +1.310        +1.315
fe     fast    hold   +0.074    +0.030  +0.096        +0.059
shift  slow    setup  +0.754    +0.822  +0.833        +1.029
shift  slow    hold   +0.160    +0.129  +0.157        +0.147
shift  fast    setup  +1.311    +1.310  +1.310        +1.315
shift  fast    hold   +0.014    +0.030  +0.029        +0.039
=====  ======  =====  ========  ======  ============  ===================

The same figures of the top (T7) follow.

=====  ======  =====  ========  ======  ============  ===================
Mode   Corner  Check  Sign-off  Flow    Flow, mode's  Sign-off, S1
                                        SDC
=====  ======  =====  ========  ======  ============  ===================
gbe    slow    setup  +0.237    +0.331  +0.331        +0.249
gbe    slow    hold   +0.305    +0.275  +0.275        +0.295
gbe    fast    setup  +1.748    +1.765  +1.765        +1.801
gbe    fast    hold   +0.085    +0.102  +0.102        +0.085
fe     slow    setup  +2.077    +0.331  +2.317        +1.732
fe     slow    hold   +0.305    +0.275  +0.275        +0.295
fe     fast    setup  +2.992    +1.765  +3.040        +2.861
fe     fast    hold   +0.085    +0.102  +0.102        +0.085
shift  slow    setup  +1.035    +0.331  +1.103        +1.064
shift  slow    hold   +0.207    +0.275  +0.209        +0.295
shift  fast    setup  +2.712    +1.765  +2.503        +3.163
shift  fast    hold   +0.004    +0.102  +0.034        +0.085
=====  ======  =====  ========  ======  ============  ===================

The binding endpoints are these, as sign-off reports them.

.. code-block:: text

   capbuf       setup/gbe/slow_1p08V_125C  0.23677 ns, m_axis_tready to u_output_fifo.m_axis_tdata[47]$_DFFE_PP0P_/D
   capbuf       hold/gbe/fast_1p32V_m40C   0.084879 ns, u_memory.bank_wdata[0]$_DFF_PP0_/Q to u_memory.g_bank[0].u_bank.u_macro/A_DIN[0]
   capbuf       hold/shift/fast_1p32V_m40C 0.004151 ns, scan_in[18] to u_memory.bank_wdata[23]$_DFF_PP0_/SCD
   capbuf_port  hold/shift/fast_1p32V_m40C 0.013741 ns, scan_in[1] to u_queue.g_entry[14].stored[4]$_DFF_PP0_/SCD

4 Decomposition
===============

4.1 Worst slack
---------------

The table below takes the flow's worst slack to sign-off's in steps, each
changing one setting. The last step before sign-off is the router's own
timing with all sign-off settings.

=========================================  =============  ============  =============  ============
Step                                       Top setup,     Top hold,     Partition      Partition
                                           slow           fast          setup, slow    hold, fast
=========================================  =============  ============  =============  ============
Flow (own extraction, layout SDC)          +0.331         +0.102        +0.822         +0.030
Sign-off's extraction, no corner factor    +0.311         +0.051        +0.797         +0.035
Sign-off's extraction of the corner        +0.237         +0.085        +0.705         +0.031
Each mode's SDC (worst mode)               +0.237 gbe     +0.005 shift  +0.709 gbe     +0.014 shift
Sign-off                                   +0.237         +0.004        +0.754 shift   +0.014
=========================================  =============  ============  =============  ============

The settings that are equal in both were checked the same way. The 5%
derates move the top's setup from +0.453 to +0.331 and the uncertainties
from +0.592 to +0.331, equally in both. The SRAM views have the same content
in both (the fast one at -55 C), and the partition views are the same files
at each corner.

4.2 Single endpoints
--------------------

The worst slack hides how far single endpoints move. The table below gives
sign-off's slack less the flow's at each endpoint in ns, as the mean, the
first percentile and the worst, for each part of the difference.

================================  =====  ========================  ========================
Level, check                      Ends   Extractors                Corner capacitance
================================  =====  ========================  ========================
Top, setup, slow                  529    -0.003 / -0.163 / -0.236  -0.079 / -0.450 / -0.472
Top, hold, fast                   4643   -0.004 / -0.057 / -0.074  -0.005 / -0.046 / -0.064
Partition, setup, slow            3602   -0.012 / -0.045 / -0.061  -0.042 / -0.103 / -0.343
Partition, hold, fast             6961   -0.002 / -0.024 / -0.035  -0.003 / -0.019 / -0.039
================================  =====  ========================  ========================

Together the two parts give these differences.

================================  ========  ================  ========  ==============================================
Level, check                      Mean      First percentile  Worst     Worst endpoint
================================  ========  ================  ========  ==============================================
Top, setup, slow                  -0.081    -0.453            -0.598    u_registers.response_rdata[0]$_DFF_PP0_/D
Top, hold, fast                   -0.010    -0.054            -0.074    u_apb.apb_prdata[14]$_DFF_PP0_/D
Partition, setup, slow            -0.053    -0.116            -0.348    u_head.head_held[6]$_DFF_PP0_/D
Partition, hold, fast             -0.005    -0.027            -0.058    u_buffer_high.u_macro/B_ADDR[3]
================================  ========  ================  ========  ==============================================

On the top the largest differences are on the merge and register paths
that leave the partition pins and cross the band, where the wire carries
most of the load. u_registers.response_rdata[0] reads +1.300 ns in the
flow, +1.154 ns on sign-off's extraction and +0.702 ns with the slow
corner's capacitance. u_merge.last_valid reads +0.651, +0.484 and
+0.242 ns.

The repairs before routing work on estimates, so their margins are set
from the estimate's difference at the same endpoints. For the partition
the estimate of global routing is compared with sign-off, since no repair
follows it. For the top it is compared with the flow's final timing, since
the routed repair follows.

==========================================  =====  ========  ================  ========
Estimate of global routing against          Ends   Mean      First percentile  Worst
==========================================  =====  ========  ================  ========
Partition sign-off, setup, slow             3112   +0.014    -0.046            -0.381
Partition sign-off, hold, fast              7222   -0.006    -0.057            -0.090
Top flow final, setup, slow                 374    +0.415    -0.230            -0.291
Top flow final, hold, fast                  3449   +0.018    -0.045            -0.106
==========================================  =====  ========  ================  ========

The partition's worst setup difference is on the clock gate enables of
u_head from rec_grant, which keep more than 0.8 ns at sign-off.

5 Fix
=====

The flow takes sign-off's corner factors for the capacitance of its
extracted wires, and each corner of the final report reads the flow's SPEF
with them. With this the final report of T7 reads +0.262 ns setup and
+0.065 ns hold, against sign-off's +0.237 and +0.004 (+0.085 in the
functional modes). That of P6 reads +0.722 and +0.026, against +0.754 and
+0.014. The report now also gives the worst slack of each corner.

The settings changed are these.

====================================  =====================================================
Setting                               Change
====================================  =====================================================
Corner factors of wire capacitance    1.12 slow and 0.88 fast, set once beside the derates
Final report of each level            reads a copy of the SPEF with the corner's factor in
                                      its capacitance unit, and fails on a file without one
Final report lines                    worst setup and hold of each corner
Margin reasons                        restated from the measurements, values unchanged
====================================  =====================================================

The routed repair extracts afresh in every round with one model for both
corners and no factor, so the slow corner's capacitance stays in its setup
margin. What is left after the corner factors is the difference of the
extractors.

Two settings lay outside this change. Sign-off's worst hold at both levels
was a scan input in shift mode (scan_in[18] of the top at +0.004 ns,
scan_in[1] of the partition at +0.014 ns), and neither path was timed by
the flow. Each layout SDC sets the shift-mode input delays of the scan
inputs, but the gigabit mode's set_false_path -hold from scan_in* removed
them again, so no hold repair had seen these paths. The exception now names
only the clocks defined before it (``-to [all_clocks]``), which leaves each
sign-off mode as it was and keeps the shift clocks that the layout SDCs add
later. reset_path would have done the same in the router, but synthesis
reads the layout SDCs too and does not know it. From runs P7 and T9 on the
partition's layout SDC also counts each scan input from the shift clock of
its chain's tree.

Second, at_mean_arrival picks another reference register of core_clk in
the router than in sign-off's timer for the partition in gigabit mode, so
the router reads head_desc[15] 0.114 ns below sign-off. The router also times the bound on the time bus in shift
mode (+0.876 ns at the slow corner), which sign-off does not report. Neither
of the last two sets a margin.

On those layouts the flow's final report, with the corner factors, reads
the partition at +0.936 ns setup and +0.034 ns hold against sign-off's
+0.877 and +0.039, and the top at +0.289 and +0.076 against +0.249 and
+0.085. The top's worst hold is no longer a scan input.

6 Margins
=========

The margins are set from the differences that remain, as in the table
below. A margin must cover the worst endpoint, since any endpoint can be
the one that a repair stops at its margin.

=========================  ======  =============================================================
Margin                     Value   Reason
=========================  ======  =============================================================
Top, routed repair, setup  0.60    worst endpoint 0.598 ns below the flow at the slow corner, up
                                   to 0.472 ns of it from the corner capacitance and 0.236 ns
                                   from the extractors (first percentile 0.453 ns)
Top, routed repair, hold   0.10    worst endpoint 0.074 ns below the flow at the fast corner
                                   (0.080 ns within 1.0 ns of the worst)
Top, pre-route setup       0.30    routed timing up to 0.291 ns below the global-route estimate,
                                   and the routed repair follows
Top, pre-route hold        0.10    up to 0.106 ns below the estimate, mended by the routed repair
Partition, setup           0.05    not binding, the global-route estimate reads +0.667 ns
Partition, hold            0.10    sign-off up to 0.090 ns below the global-route estimate
=========================  ======  =============================================================

A trial build of the partition with a setup margin of 0.40 ns, which
would cover the clock gate enables of section 4.2, added 239 cells and
read +0.553 ns setup against +0.723 ns on the same settings with 0.05 ns
(each mode's SDC and the flow's SPEF with the corner factors), so the
margin stays.

7 Not checked
=============

* Sign-off was not run on the trial build, which was timed by the router.
* The typical corner was not compared.
* Each level was measured on one layout, so the spread between builds is
  not in these figures.
* The top's estimate was compared with timing after the routed repair,
  which also changed some of the endpoints that it counts.
