.. ----------------------------------------------------------------------------
.. models.rst  Protocol models of the release and merge
.. ----------------------------------------------------------------------------

=====================================
Capture buffer: protocol models
=====================================

1 Models
========

Two Murphi models check the record order of the capture buffer before the
merge RTL is written. The release model treats the descriptor queue crossings
as messages with delay and checks the release rule, disable, clock loss,
resets and stale removal. The merge model runs the head registers, the pick
register and the record stream cycle by cycle and checks the grant round trip
of the Capture buffer: interface description, section 9.2.

Both models are run with rumur by ``make model``, which builds
``build/model/release.log`` and ``build/model/merge.log``. The target fails
when a model reports an error or does not finish within 300 s.

2 Release model
===============

2.1 Scope
---------

The model (``model/release.m``) holds two ports with a receive half and a
core half each. The receive half stamps a frame at its start, writes the
entry into the shared queue storage and advances its allocate pointer. At the
frame end it writes the descriptor and advances its complete pointer. Every
pointer and every level that crosses (allocate, complete, ``ACTIVE``, flush
request and acknowledge, reset request and release) arrives after a
nondeterministic delay. The merge picks one head per step by the release rule
of section 5.1 of the interface description and streams one record at a
time.

The disturbing events are a write of ``PORT_CTRL.ENABLE`` (0 or 1), a stop of
the receive clock, a receive reset and a core reset. A stopped clock may start
again at any time.

2.2 Checks
----------

The checks below are made in every reachable state or step.

==========================================  ==================================================
Check                                       Form
==========================================  ==================================================
records leave in stamp order, ties by port  assertion at each grant
no record removed as stale                  assertion at the stale pop
no record granted twice                     assertion at each grant
no queued frame without its entry           invariant over frame state and queue storage
a message that a state does not expect      assertion in the receiving rule
every complete entry can leave              liveness: a state with no complete entry queued,
                                            in flight or streaming is reachable from every state
==========================================  ==================================================

A frame may leave the model only as a released record, a popped discard
marker or an entry discarded by a reset. A stale record is an error here,
because the model has no time count write and no mode switch.

2.3 Sizes
---------

Time is kept as the stamps themselves, and after every step each gap between
two stamps, the last released stamp and the time count is clamped to
MARGIN + 1 ticks. This keeps every comparison that the protocol makes and
bounds the time values.

The sizes of the run are listed below.

==========================  ======  ==========================================
Parameter                   Value   Meaning
==========================  ======  ==========================================
``PORTS``                   2
``FRAMES``                  2       frames per port and run
``DEPTH``                   2       queue entries per port
``DELAY``                   0       ticks from stamp to allocate at the core
``MARGIN``                  1       release margin in ticks
``EVENTS``                  1       disturbing events per run
``DISTURBED``               0       the only port that is disturbed
==========================  ======  ==========================================

Port 0 wins stamp ties, so a late record of it shows as a tie released in the
wrong order as well as a stale record.

3 Merge model
=============

3.1 Scope
---------

The model (``model/merge.m``) advances every register at one core clock
edge. Each of two ports has a three-entry FIFO whose position 0 is the head
register and position 1 the next register. At each edge the receive side of
a port can append an entry stamped with the previous cycle and complete its
entry in progress as a discard marker or as a record of 1 to 3 words.

The merge reads the head registers of the current cycle, finds the oldest
head and its releasability, and loads the pick register (grant, pop or idle).
A pick register that is 1 in cycle e is sampled by the port at edge e + 1,
which replaces the head at that edge and streams the record in cycles e + 3 to
e + 3 + w. The merge loads a pick only when the pick register is 0 in the
current cycle, and a grant only when the last stream ends no later than three
cycles after the current one.

3.2 Checks
----------

The checks below are made at every edge.

==========================================  ==================================================
Check                                       Form
==========================================  ==================================================
no stale head                               the sampled head is the entry that was picked
no grant of a marker, no pop of a record    assertion at sampling
no overlap of two streams                   assertion when a word is placed on the stream
records leave in stamp order                assertion at each grant
no entry lost or granted twice              frame state invariant and grant assertion
no gap behind a stream of two words or      if the oldest head is a releasable record in
more                                        cycle t, the pick register is 0 and the last
                                            stream ends in cycle t + 3, a descriptor is on
                                            the stream in cycle t + 4
every entry leaves                          liveness
==========================================  ==================================================

3.3 Sizes
---------

The sizes of the run are listed below.

==========================  ======  ==========================================
Parameter                   Value   Meaning
==========================  ======  ==========================================
``PORTS``                   2
``FRAMES``                  2       frames per port and run
``DEPTH``                   3       head, next and one queue entry
``MARGIN``                  1       release margin in cycles
``WORDS``                   3       longest record in words
==========================  ======  ==========================================

4 Results
=========

The figures below were produced by ``make model`` with two threads.

========  =========  =============  ==========  ==============
Model     States     Rules fired    Run time    Result
========  =========  =============  ==========  ==============
release   3,430,182  16,975,124     217 s       no error found
merge     52,569     229,485        20 s        no error found
========  =========  =============  ==========  ==============

A fault was seeded once in each model, on a copy in ``build/model``, to see
the checks fail. These copies were run with one thread, and the results are
listed below.

=======  =============================================  =========  ===========================================
Model    Seeded fault                                   States     Reported
=======  =============================================  =========  ===========================================
release  falling ``ACTIVE`` not held behind pointers    398,746    record out of stamp order
merge    pick register loaded in consecutive cycles     427        record out of stamp order (same head twice)
merge    grant only when the stream ends within two     50,798     gap after a stream of two words or more
=======  =============================================  =========  ===========================================

5 Counterexamples and rules
===========================

The release model failed five times before it passed. Each trace and the rule
that it led to are given below. The merge model found no fault in the
protocol.

5.1 Complete pointer ahead of allocate pointer
----------------------------------------------

A frame of port 0 starts and ends as a discard marker at once. Its complete
pointer crosses before its allocate pointer, and the core side sees a
complete entry that it has not allocated. The core side now takes an advance
of the complete pointer past the allocate pointer as an allocate as well.

5.2 Clock loss declared with pointers in flight
-----------------------------------------------

Port 0 ends two records, its receive clock stops and the loss is declared
while both pointers are still crossing. Port 0 leaves the release condition,
and a record of port 1 with the same stamp is released first. Loss must
therefore be declared only after every pointer written before the last
receive edge has arrived. The 16 core cycles of section 7.4 of the interface
description meet this if the pointer crossing takes fewer.

5.3 Frame in progress at clock loss ends as a record
----------------------------------------------------

Port 0 stops its clock mid-frame, the loss is declared and port 1 releases a
newer record. The clock then runs again and the receive side ends the frame
as a record before the flush request reaches it. The core side now turns every
entry that completes while the port is taken as lost into a discard marker,
counted in ``LOST``.

5.4 Port back in time after a receive reset
-------------------------------------------

Port 0 is reset, port 1 releases a record stamped t while port 0 is out of
the release condition, and port 0 leaves reset and stamps a frame with t. The
tie is released in the wrong order. A record released while a port was not
live can be as new as the current time, less the time bus lag. When a port
becomes live (``ENABLE`` set, flush acknowledged or crossing reset), the core
side must hold the enable, the withdrawal of the flush request and the reset
release towards the receive side for M core cycles. M exceeds the time bus
lag, so the first new stamp is newer than every released one.

5.5 Disable acknowledge ahead of the last entry
-----------------------------------------------

Port 1 ends a record stamped 0 and is disabled. Its falling ``ACTIVE``
reaches the core side before the complete pointer, so ``live`` falls while the
head is incomplete and stops blocking. Port 0 releases its record stamped 2,
and the record of port 1 is then removed as stale. A falling ``ACTIVE`` and a
rising flush acknowledge are now taken only after every pointer update made
before them has arrived. The receive side must change them after its last
pointer update, and their synchronizer must be no faster than the pointers'.

6 Decisions beyond the interface
================================

The models rest on the following rules, which the interface description does
not state. The RTL must keep them.

* ``live`` is 1 while the port is out of reset, its clock is not taken as
  lost, and either the enable sent to the receive side or the received
  ``ACTIVE`` is 1.
* A new ``ENABLE`` value is sent to the receive side only after ``ACTIVE`` has
  followed the previous one, so that writes of 1 and then 0 cannot hide a
  receive side that has started. This rule was set before the first run and
  was not run without it.
* The receive side sets ``ACTIVE`` when it sees the enable and clears it at
  the next frame boundary after the enable falls.
* A new loss is declared only after the flush handshake of the previous one
  has returned to idle.
* A stale discard marker is counted in ``STALE`` like a stale record.
* Two entries of one port never carry the same stamp in hardware. The model
  releases them in queue order.
* The next register is refilled from the flop queue at the edge at which the
  head takes it, and an entry goes straight into the head register when head
  and next are empty. A refill that takes an extra cycle breaks the gap check
  for back-to-back records of one port.

7 Left out
==========

Longer runs of the release model did not finish within 300 s: with two
disturbing events, or with a delay of 1 tick and a margin of 2, more than
17 million states were explored. The cut-down run therefore leaves out the
following.

* Sequences of disturbing events, such as a disable followed by an enable, or
  a clock loss during a reset. A stopped clock restarting is not counted as
  an event.
* Disturbance of port 1, which loses stamp ties.
* The read pointer crossing and ``DROP_FULL``. With two frames per port and
  two entries the queue never fills.
* An allocate pointer in flight across a tick. The allocate arrives within
  the tick of its stamp and the margin is one tick.
* Time count writes, mode switches, and forgetting the last released stamp
  after 2^30 cycles.
* The wait of a clock loss for a complete head to leave (Capture buffer:
  interface description, section 7.4). The model declares the loss whatever
  the head holds and turns each entry that completes while the port is taken
  as lost into a discard marker, where the RTL marks the head at the loss,
  which is then the entry in progress.

The merge model leaves out ports that are not live, stale entries, resets,
more than two frames per port and ports 2 and 3. Every port is live in it.
Its time bus lag is one cycle and its margin one cycle.
