Estimator, retimed RTL and per-module mapping
=============================================

Retimed RTL at commit ``eab7487``, ``make place LEVEL=pjc_estimator``, SS
libraries, ideal clocks.

After the new schedule every stage holds at most about two adders, with
carry-save partial products in the shared multipliers and the window, and
every endpoint group had positive slack before placement, the worst
+13 ps. Placed, the flat flow still missed:

.. code-block:: text

   tns max -82216.0
   wns max -142.5

ABC maps a flat netlist against one delay target. Once the phase CORDIC
could not meet it, the whole block was mapped with relaxed adders, which
ABC's own timing put at 750 ps. The synthesis now keeps the hierarchy until ABC has
mapped each module on its own and flatten after it. Placed:

.. code-block:: text

   tns max -13538.7
   wns max -131.9

The remaining paths are the vectoring CORDIC, two dependent 20-bit adders
per edge, where each iteration's direction is the sign of the previous sum.
These paths are inherent to vectoring mode and sit at the limit of two
adders per edge in LVT. With SLVT cells offered to timing repair (synthesis
still maps to RVT and LVT only):

.. code-block:: text

   tns max -624.6
   wns max -12.7

.. list-table::
   :header-rows: 1

   * - Run
     - Cells after synthesis
     - WNS (ps)
     - TNS (ns)
     - SLVT share
   * - flat mapping
     - 46,389
     - -142.5
     - -82.2
     - 0
   * - per-module mapping
     - 47,710
     - -131.9
     - -13.5
     - 0
   * - per-module mapping, SLVT in repair
     - 47,710
     - -12.7
     - -0.6
     - 1.3% of cells

The estimator stays at more than twice its estimate of 20,000 cells. The
window (32 products of 10 by 8 bits per beat) and the twelve shared 16 by 16
multiplier units take about three quarters of it.
