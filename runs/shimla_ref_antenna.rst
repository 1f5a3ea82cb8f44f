Strict antenna check of the top
===============================

The partition's abstract carries no diffusion on its output pins, so the top's router sees no driver on a net that
leaves a partition, and the kit's antenna deck counts a driver's diffusion as protection even where only a higher
metal joins it. A gate at the top on such a net could then break the antenna rule in the GDS while both checks
pass. The partitions' inputs carry a diode beside each pin since round three (runs/shimla_ref_layout.rst), but the
top's gates that a partition drives carry none.

``make antenna-strict`` runs a copy of the kit's antenna deck in which a diode protects a gate only on the layers
from the one that joins them upwards, on the top's merged GDS. ``flow/common/antenna_strict.py`` writes the copy and
fails if the kit's deck no longer has the lines that it edits.

.. list-table::
   :header-rows: 1

   * - layout
     - kit's deck
     - strict copy
     - time
   * - planted fault: a gate on 100 um2 of Metal1, its driver's diffusion joined on Metal2 only
     - 0 violations
     - 7 (``Ant.b`` on Metal1 to TopMetal2)
     - 6 s
   * - run 27, top GDS of the flow at 315e3b8 (make antenna-strict at beb6cda)
     - not run here (sign-off's antenna check passes, top_full10)
     - 0 violations (``ANTENNA STRICT PASS: no violation``)
     - 5,973 s on one core
   * - run 31, top GDS of the flow at 4b4601e (make antenna-strict at 3dc5b2a)
     - not run here (sign-off's antenna check passes, top_full14)
     - 0 violations (``ANTENNA STRICT PASS: no violation``)
     - 4,248 s on one core
   * - run 34, top GDS of the flow at c2db014 (make antenna-strict at c2db014, records uncommitted)
     - not run here (sign-off's antenna check passes, top_full18)
     - 0 violations (``ANTENNA STRICT PASS: no violation``)
     - 4,614 s on one core, beside the kit's extra DRC rules and the landing check

``make antenna-strict-fault`` repeats the planted fault and fails unless the strict copy reports it. The check runs
in ``make signoff`` and not in CI, for its time. It was not run on the partition's GDS, whose nets all have their
drivers and diodes inside the partition and pass the partition's own antenna check.
