Top, clock tree on routed slice views
=====================================

A trial of the top's back end on views of the routed slice (clock
insertion 168.7 ps at SS and 95.2 ps at FF, written one corner per session
from the final database and its SPEF) and provisional estimator views from
its clock-tree database. Nothing of this run is committed.

The top's tree was balanced so that each partition clock pin arrives
earlier than the top's registers by the partition's insertion (design
review finding R11). After the clock tree, within 9.4 ps at SS:

.. list-table::
   :header-rows: 1

   * - After clock tree
     - SS setup WNS / TNS
     - SS hold WNS / TNS
     - FF hold WNS / TNS
   * - before repair
     - -53.5 / -1,167.8 ps
     - -110.8 / -54,725 ps
     - -76.2 / -47,563 ps
   * - after repair
     - +8.0 / 0 ps
     - -105.0 / -576.4 ps
     - -74.5 / -603.1 ps

The remaining hold misses are ``cfg_in_data[28..31]`` into the opcode
register, whose flops in the north strip are clocked about 125 ps after the
mean. Global route then had no overflow, but the register tree's stages,
estimated at 25 to 40 ps, took 100 to 135 ps each once their wires
detoured round the partitions. The register mean moved from 640 to about
1,050 ps while the partition pins stayed at 480 to 790 ps:

.. code-block:: text

   SS setup -468.0 ps, TNS -107,302 ps; SS hold -364.7 ps
   FF setup -190.3 ps; FF hold -358.5 ps

Balancing again on the global route made it worse. The top needs a clock
trunk of its own through the strips and channels on M6 and M7, with the
partition feeds taken from the same trunk, before it can route. The
estimator's own back end was also stopped: its clock tree ended at
-49.8 ps SS setup, and global-route repair had not finished after 25
minutes.
