Estimator, first synthesis and placement
========================================

Commit ``b064c79``, ``make place LEVEL=pjc_estimator`` with the SS libraries
and ideal clocks.

The estimator synthesized to 55,344 cells against an estimate of 20,000 and
placed at 150.12 by 74.52 um. It missed the period by more than a
nanosecond:

.. code-block:: text

   tns max -1009137.1
   wns max -1194.5

Grouped by endpoint, the synthesized netlist showed the same picture before
placement, so the cause was the RTL and not the placer:

.. list-table::
   :header-rows: 1

   * - Endpoint group
     - Worst slack (ps)
     - Failing endpoints
   * - phase CORDIC
     - -1052
     - 112
   * - demixer products and sums
     - -764
     - 146
   * - tap update
     - -755
     - 551
   * - slope product
     - -750
     - 25
   * - window products and sums
     - -474
     - 165

The phase CORDIC did three vectoring iterations and the half-turn step in
one edge, and several stages rounded and saturated in the same edge as a
four-input sum. The estimator's schedule moved by three cycles (``L``
from 50 to 53 with PHASE_WIDTH 12), cut the phase CORDIC from 15 to 14
iterations, and split every stage to at most about two adders. The model,
the specification, the interface and the vectors moved with it, and all
eleven testbench runs pass on the new schedule. The result of the retimed
RTL is in run 05.
