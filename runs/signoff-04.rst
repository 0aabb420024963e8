signoff-04: flow-10 route after the patch and stream fixes
==========================================================

This run checked the signoff-03 fixes on the flow-10 routed database before the next global
route was finished: the ECO stage read the SPEF from its own extraction stage (the database
kept its 124,381 router patches), and the stream passed the patches through. It is the
build of commit 5f802df with the stream fix of the commit after it, in a second checkout,
and took 21 minutes at ``-j 6`` while the next detailed route ran on 8 threads.

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 282 s
           fail slew/func/SS: 1 pins over; worst _082404_/A 0.4138 ns (at most 0.32)
   SIGNOFF FAIL rendezvous_engine (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Routing (0 violations, 0 opens, 0 shorts), DRC (0 markers beyond the 19 rules that stock
blocks break too, 258 rules run on 77 of the 384 windows) and LVS (7 of 7) now pass. The
only miss is the ``test_mode`` slew, whose fix in the global-route stage was then being
routed (run flow-11). Timing was as in signoff-03: setup +23.8 ps at SS, hold +4.4 ps at SS
and +4.6 ps at FF. IR drop 1.26% (VDD) and 1.18% (VSS), 126.4 mW at TT.

The hand-off views (``make views``) were also built on this database for the first time:
Liberty at SS and FF, each from a session of its own, an abstract LEF, the netlist, SDC and
SPEF.
