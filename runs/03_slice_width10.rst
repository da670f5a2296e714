Slice, retimed rotator and PHASE_WIDTH 10
=========================================

Commit ``b13e85b``, ``make place LEVEL=pjc_slice``, SS libraries, ideal
clocks.

With the direction bits taken from flops, two chained 15-bit adders per
CORDIC stage still missed by 10 to 38 ps, worst in the late stages where
most of the second operand waits for the sign of the first sum. Stages 1 and
up now form both iterations as one carry-save sum and one carry-propagate
adder. The ramp's 18 by 6 product became a running sum of the slope. At
width 12 the slice then placed with a worst slack of +3.0 ps.

The first synthesis of each width set the parameter:

.. list-table::
   :header-rows: 1

   * - PHASE_WIDTH
     - Cells after synthesis
   * - 10
     - 25,269
   * - 11
     - 27,025
   * - 12
     - 28,912

Width 10 is nearest the estimate of 24,000 and stays 5% above it. With
width 10 the slice placed at 150.12 by 51.03 um:

.. code-block:: text

   tns max 0.0
   wns max 0.0
   worst slack max 2.4

The worst path is the slope input port into its first register through the
port buffer, within the 40% input budget. The utilization check then failed
at 47.8%, because the floorplan had counted the SRAM halos as macro area.
The floorplan now sizes the core with the SRAMs alone, which gives 150.12 by
47.25 um and 52.02% (CI run of commit ``eab7487``).
