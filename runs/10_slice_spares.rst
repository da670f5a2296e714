Slice, spares sized for growth: sign-off passes again
=====================================================

The project's own target check (``make check-targets``) read 2.45% of the
routed slice's cell area in spare gates and flops against the 2.5% target:
the spares stage sized them at exactly 2.5% of the placed area, and the
clock tree and repair then added cells. Spares are now sized at 3% of the
placed area at every level. The slice was rebuilt from its spares stage
(commit ``a6e193d``, then the ECO stage and detailed-routing entry of
``7ab5601``) and signed off with ``signoff run signoff/pjc_slice.toml
--record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 08
     - This run
   * - Spare share of cell area
     - 2.45%
     - 2.93%
   * - Worst distance to a spare of each type
     - 21.9 um
     - 21.9 um
   * - SS setup WNS, sign-off
     - +15.6 ps
     - +26.3 ps
   * - Hold WNS, sign-off
     - +11.4 ps
     - +4.5 ps
   * - Cell area
     - 3,578 um2
     - 3,597 um2
   * - Power
     - 42.5 mW
     - 42.5 mW
   * - Static IR drop
     - 0.93%
     - 1.40%

.. code-block:: text

   SIGNOFF PASS pjc_slice: 27 passed; not applicable: frozen, antenna,
            rebuilt, levels, goals, faults, record

The ECO stage found nothing to repair. The own clock check gives the port
registers 36.0 ps of skew at SS (-11.9 to +24.1 ps from the mean of
196.9 ps) and 25.8 ps at FF, inside the 27 ps limit of the target checks.
Hold margin fell from 11.4 to 4.5 ps, at the FF corner on an input
register, and still passes. The static drop rose from 0.93% to 1.40%
against the partition's 2%; the run does not show why, and the sum with
the top's drop is part of the open IR item.
