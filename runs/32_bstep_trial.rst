Run 32: B-step ECO with minimum-area landings, on run 30's hand-off
===================================================================

What was run
------------

The B-step ECO and its final stage with the B-step ECO script of commit
``cc1b82f`` (the same file, run from a scratch clone of ``61ce770`` with it),
with an empty build folder:
``make LEVEL=pjc_estimator NUM_THREADS=8 bstep-synth bstep-final
ASTEP_RELEASE=PATH`` with PATH run 30's revision a hand-off, every view
checked against its ``SHA256SUMS``. Then ``make bstep-xor`` and the B-step
estimator's sign-off run on that build. This is a trial of one stage on a
released A-step, not a release run: the B-step top, its checks and the
hand-off of revision b were not run.

The first start of the ECO was stopped by the kernel for memory during its
whole-die recheck (37 GB, beside run 31); it was started again alone.

The change
----------

In run 30 the recheck after each routed attempt marked M2 minimum area on
landing pads that the router reached from M3, and the script's answer, an
M3 blockage over the marker, made the next attempt run the wire on M2 into
a neighbour. Now a minimum-area marker on a via landing's own pad marks
that landing, and the next attempt lengthens the pad along its track to
M2's minimum area (666 square nm, 37 nm at the pad's 18 nm), to the right
or else to the left, where that brings no corner and no end of another net
closer than the pad already had them. The lengthened pad is the landing's
pin in the route session and M2 wire of the net afterwards, as a pad
lengthened for a corner already was. Other markers still get their
blockage.

Result
------

``32_bstep_trial/bstep_route_attempts.txt``:

.. code-block:: text

   route attempt 1: 57 nets, 0 violations
   route attempt 1: the recheck marks 3 spots on routed nets
   route attempt 1: minimum area on the pad of _28857_ spare_204_oai22xp5 B1, lengthened in the next attempt
   route attempt 1: minimum area on the pad of lane_commit _43624_ Y, lengthened in the next attempt
   route attempt 1: 1 blockages added, 1 in all
   route attempt 2: landing lengthened for minimum area to 97735 57276 97772 57294: lane_commit _43624_ Y via 97749 57285
   route attempt 2: landing lengthened for minimum area to 44455 63054 44492 63072: _28857_ spare_204_oai22xp5 B1 via 44469 63063
   route attempt 2: 57 nets, 0 violations
   route attempt 2: the recheck marks 0 spots on routed nets
   57 nets routed in 648 s, 1 rounds of freed neighbours

The third marker of attempt 1 was an M4 corner spacing between
``bstep_spare_79_nor2xp33`` and ``spare_78_tie_net``, which its blockage
mended. The route took 648 s against run 30's 2,231 s, with no violation
left.

The base-layer XOR of the estimator passed (``XOR PASS pjc_estimator:
base layers equal``). The B-step estimator's sign-off run on this build:

.. code-block:: text

   SIGNOFF FAIL pjc_estimator_b (not signed off): 29 passed; failed: rtl

Routing, LVS, DRC, frozen (0 cells added, removed, resized or moved),
equiv and slack passed: setup +6.9 ps at SS and hold +10.8 ps at FF, as in
run 30. The rtl check fails as in run 30 (460 of 3,941 registers' next
states differ from the B-step RTL), so the B-step estimator is still not
signed off. That cause is not found.

What was not run
----------------

The B-step top, its sign-off, flat timing and scan shift, the top's XOR,
the hand-off of revision b, and a release run with this change.

