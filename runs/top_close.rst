.. ----------------------------------------------------------------------------
.. top_close.rst  Shift-mode balance, receive strip and merge compare
.. ----------------------------------------------------------------------------

================================================
Runs T5 to T7: closing the top
================================================

1 Cause
=======

Run T3's sign-off left six open items at the top: setup on the merge, hold
and output hold in shift mode, the port skew of shift mode, seven ports
without a buffer, and a lockup latch behind a synchronizer's first stage.
Flat timing also missed the receive inputs by 0.34 ns. Their causes were
read from the reports and the layout.

* In shift mode ``scan_clk`` enters every tree at its test mux, and the tree
  builder balances the ``scan_clk`` net only up to those inputs. Measured on
  the routed layouts, the core tree reached the top's registers at 7.36 ns,
  the APB and reference trees at 4.90 and 5.01 ns, and the partitions'
  receive trees at about 6.0 ns. That spread broke the port skew of shift
  mode (2.147 ns against 1.5) and made every crossing between trees a hold
  path.
* The stitcher kept a chain's end off a synchronizer's first stage, but not
  the end of each run of a chain on one tree, where the lockup latch reads
  the last flop.
* The receive pins lie under their partitions, with no row between, so
  their buffers, hold delay and antenna diodes stood in the logic band,
  1.6 mm away, or had no buffer at all.
* The merge's 32-bit stamp differences were ripple borrows. A balanced
  synthesis built the pick path about 3 ns over the core period with ideal
  clocks, and layout results swung by up to 2 ns between runs of almost the
  same input, since repair had to win all of it back.

.. code-block:: text

   T3  FAIL  slack  setup/gbe/slow_1p08V_125C: -0.251 ns, u_port1/cfg_done to u_registers.response_rdata[8]
   T3  FAIL  clocks port_skew/shift/slow_1p08V_125C/scan_clk: 2.147 ns (at most 1.5)
   T5  u_port0/head_desc[1] (capbuf_port)  2.444  3.951  (partition clock to output)
       ... 22 stages of a22oi_1 and o21ai_1 ...  the borrow chain, 3.951 to 12.560

2 Fix
=====

Run T5 took these changes:

* Delay cells on the ``scan_clk`` inputs of the early trees, after the tree
  is built: three at the APB mux, three at each reference mux, and one at
  each partition's ``scan_clk`` pin (``flow/capbuf/cts_forward.tcl``). They
  act in shift mode alone. The trees then reach their registers between
  5.39 and 6.60 ns at the slow corner.
* Every run of a chain on one tree ends on a flop that is not a
  synchronizer's first stage (``flow/capbuf/scan_stitch.tcl``).
* A receive strip of five rows under the partitions holds the receive pins'
  buffers. It is kept empty during global placement, or the placer fills it
  with band logic.
* The merge builds each stamp difference with a parallel-prefix borrow of
  five levels, and the top is synthesized for speed, keeping the best of
  eight draws. The pick path then starts layout within 1 ns of the period.
* Layout keeps every slew under 0.8 ns, since single-drive gates on 1 mm of
  band wire stayed inside the kit's 2.5 ns and cost 1.5 ns each, and the
  routed repair keeps 0.6 ns of setup in hand.

T5's sign-off passed setup (+0.292 ns), the port skew, the port buffers and
the crossings, and left two items. Two hold buffers on receive nets were
4% over their capacitance limit, and shift-mode hold missed by 0.049 ns at
the fast corner on 11 paths from the APB access registers into the register
block, where the APB tree runs 0.54 ns ahead of the core tree. A last repair
of the routed top in shift mode at the fast corner alone was tried for the
latter. Its own extraction read those paths 0.37 ns better than sign-off, so
it changed nothing that mattered, and it was dropped. A repair of gigabit
mode at the slow corner for the capacitance added 5,000 cells and took
setup from +0.592 to +0.053 ns by the flow, and was dropped as well.

Run T6 took these changes:

* The boundary diode of each south partition pin goes into the receive
  strip. In T5 it stood at the partition's north edge, so each receive net
  carried 1.6 mm of wire to it, which was the load on the two hold buffers
  and 0.6 ns of the flat receive budget.
* Buffers that the routed repair leaves driving nothing are removed, and
  their nets routed again (``flow/common/remove_dangling.tcl``). One build
  had 58 of them.
* Each partition's ``scan_clk`` pin gets the drive-4 buffer that its
  sign-off assumes, and each of its scan inputs a hold delay cell.
* In shift mode, hold from the APB access registers into the register
  block's D pins is not checked, since ``scan_en`` at 1 selects each
  flop's scan input (``constraints/capbuf_shift.sdc``).

T6's sign-off then passed every check but one: shift-mode hold at the fast
corner missed by 0.028 ns on 5 paths from the APB input pins into the APB
access registers. Layout gave the shift-mode inputs no hold budget, only the
outputs. Run T7 gives them one against the shift clock, so hold repair
covers them. The changed constraints drew a different synthesis, and T7's
layout came out with less setup margin by the flow (+0.331 ns against
+0.495), but still inside sign-off's limits.

.. code-block:: text

   T6  FAIL  slack  hold/shift/fast_1p32V_m40C: -0.027599 ns (at least 0), apb_pwdata[19] to
             u_apb.request_wdata[19]$_DFF_PP0_/D; 5 of 5928 endpoints miss
   T7  PASS  slack        75 of 75 items passed
   T7  PASS  electrical   28 of 28 items passed
   T7  PASS  faults       1 of 1 items passed
   T7  SIGNOFF PASS capbuf: 31 passed; not applicable: frozen, rebuilt, record

3 Result
========

T7's sign-off passed every check in all three modes: setup +0.237 ns and
hold +0.004 ns over every mode and corner, 52.3 mW on the workload, 0.09% of
static IR drop, 99.7% of lines and 99.2% of branches covered, 90% of the
mutants and all control mutants caught, and DRC and LVS clean on the merged
GDS. T7 was built by this commit's flow in a second build folder while T6
was judged; a synthesis in the project's own build folder gives the same
netlist.

The table gives sign-off's figures where a run had one and the flow's
otherwise. Slack is the worst over every mode at the slow corner for setup
and at both corners for hold.

===============================  ===========  ===========  ===========  ===========
Figure                           T3           T5           T6           T7
===============================  ===========  ===========  ===========  ===========
setup slack, flow (ns)           +0.223       +0.588       +0.495       +0.331
setup slack, sign-off (ns)       -0.251       +0.292       +0.278       +0.237
hold slack, sign-off (ns)        -1.344       -0.049       -0.028       +0.004
port skew in shift (ns)          2.147        0.496        met          0.193
ports without a buffer           7            0            0            0
pins over capacitance            0            2            0            0
flat receive setup (ns)          -0.342       not run      met          +0.635
flat shift hold (ns)             -1.223       not run      -0.112       -0.031
router violations                0            0            0            0
cells of the top                 17,784       20,783       20,079       20,963
utilization                      88.5%        88.3%        88.2%        88.2%
===============================  ===========  ===========  ===========  ===========

4 Not checked
=============

Flat timing in shift mode still misses hold by up to 0.031 ns at the fast
corner on 40 endpoints, all D pins of synchronizer first stages on
core-to-receive crossings inside partitions 0 and 1, which ``scan_en``
deselects. The top's delay cell at each partition's ``scan_clk`` pin keeps
the receive tree about 0.1 ns behind the partition's core tree at the fast
corner, while the partition was signed off with both pins driven alike.
T6's sign-off run was stopped before its faults and record checks, once T7
was built. Layout results still move by several tenths of a nanosecond
between runs of nearly the same input, so each change to the top's
constraints or scripts needs a new sign-off run.
