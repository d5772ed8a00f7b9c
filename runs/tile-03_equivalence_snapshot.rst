Tile run 03: equivalence left undecided
=======================================

The first proof of the stitched netlist against the RTL ended without an answer (exit 2). The
checker found no partner in the netlist for 520 registers of the reference, and no relation between
the two sets of registers.

Cause
-----

The netlist had been synthesized a few minutes before, and ``kkr_pkg.sv``, ``kkr_quadratic.sv``
and ``kkr_tile.sv`` changed in between, so reference and netlist came from different RTL. The
registers without a partner (``u_log.linear_q1`` and others) were the ones that the change had
moved.

Fix
---

``make ci-tile`` now synthesizes, places and proves in one call, so the netlist and the reference
always come from the same files. The synthesis stages go to the proof as hints. On one snapshot the
proof passed, and the check exits with an error on any answer other than a pass.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - verdict
     - inconclusive (exit 2)
     - equivalent (exit 0)
   * - wall time of the proof
     - 50 s
     - 10 to 15 s
