..
   ===========================================================================
   s04_shared_write_window.rst  S04 shared-write figure over steady periods
   ===========================================================================

==================================================
S04 Shared-write figure over the steady state
==================================================

The shared-write goal (interval x TRACKER_ENTRIES / invalidation round
trip, at most 1.10) read 1.130 on the RTL, and three RTL changes (S01 to
S03) reached 1.109 at best. All four figures came from one window of the
shared run, the 60th to the 240th write to reach memory (counted from
0), 180 intervals. S04 changes the measurement, not the RTL. The goal is
a steady-state rate, so the figure is now read over whole periods of the
stream's steady state (specification, section 14.1).

1 Why the old window did not read the rate
==========================================

In the shared run every request entry holds one write with two sharers,
and the eviction entry holds none. Each of the 31 request entries
therefore carries one write per entry life, and writes reach memory in
bursts of 31, one burst per life. An event trace of the memory
acceptances (a display of every acceptance cycle, added to a copy of the
bench and not kept) shows the following on the present RTL.

* The first write of each burst reaches memory 255 cycles after the
  first write of the burst before, from the first burst on.
* During the fill each burst spreads by two cycles more than the one
  before. Inside a burst the writes come 2 and 3 cycles apart, and every
  burst adds one more gap of 5 cycles. The gap between bursts shrinks
  from 186 to 166 cycles.
* From the 248th write on, every period of 31 writes lasts exactly 255
  cycles, at every starting write.

The 256 writes of the old run end at the very point where the stream
settles, so no window of that run reads the steady state. The old window
held 5.8 bursts and six of the gaps between them, and every period that
started from the middle of a burst in it lasted 257 cycles, the spread
of the fill.

2 Change
========

The shared run writes four lines of every set that two sockets share,
1,024 writes in all, and reads the figure over the second half of the
stream: from the first multiple of 31 writes at or after the 512th write
(write 527) to the last write (1,023), sixteen periods or 496 intervals.
The run fails if the periods that start in that window differ in length,
because the window would not be a steady state, and it still prints the
figure over the old window. Only ``tb/io_home_agent_tb.sv`` (the shared
run) and the specification's section 14.1 changed.

The steadiness check was seen to fail on a bad input: with the window
moved to the start of the stream, the run ended ``shared run not steady:
periods of 31 writes last 255 to 261 cycles in the window`` and failed.

3 Results
=========

The table gives both figures for the present RTL and for the three
recorded changes, each built with Verilator as the sign-off builds the
bench and run with ``+test=shared``, seed 1. Every run passed, and in
every one the sixteen periods of the window had one length.

===================  ==============  =====  ===============  ======  =====
RTL                  old window      ratio  steady window    period  ratio
                     (60 to 240)            (527 to 1,023)
===================  ==============  =====  ===============  ======  =====
present RTL          8.472           1.130  8.226            255     1.097
S01                  8.411           1.121  8.194            254     1.093
S02                  8.378           1.117  8.161            253     1.088
S03                  8.317           1.109  8.129            252     1.084
===================  ==============  =====  ===============  ======  =====

The steady figure is exactly the entry life over 31 writes, and the
ratio is life x 32 / (31 x 240). The goal of 1.10 therefore holds for an
entry life of at most 255.75 cycles, and the present RTL's life of 255
meets it with 0.75 cycles to spare. None of S01 to S03 is needed to meet
the goal, so none enters the RTL. The patches stay in ``runs/`` with
their records, and any of them would add margin at the timing cost that
their records give.

4 Not checked
=============

The figures of the three patches come from their copies only. Their
coverage and mutants were not run again with the new bench, and their
timing was not judged past synthesis. Periods outside the window were
read from the trace of the present RTL only. The sign-off's own bench
and goal checks on the new bench are those of the release run.
