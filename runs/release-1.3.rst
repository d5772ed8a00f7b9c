Release 1.3
===========

Release 1.3 is release 1.2 with spare cells at both levels and one functional change,
``STATUS.BIAS_RAIL``, made after the base was signed off as a metal-only ECO of the top. It is not
yet signed off: the patched lane's release run ``lane-59`` passed every check of the design and
failed ``levels`` and ``record`` (``runs/release-1.3-eco.rst``).

.. list-table::
   :header-rows: 1

   * - step
     - commits
     - runs
     - record
   * - spare cells at both levels, the tile's inputs' hold repaired on the routes, the lane's tree
       chosen from four trials
     - ``c73f0eb``, ``753199f``
     - ``tile-21``, ``lane-55`` (``--record``), ``tile-22`` (``--release``)
     - ``runs/release-1.3-base.rst``
   * - ``STATUS.BIAS_RAIL``: specification, RTL, model, bench
     - ``d6b801a``, ``f585a22``
     - the function checks of the lane's sign-off
     - ``runs/rtl-freeze.rst``
   * - the metal-only ECO on the base lane, and its sign-off configuration
     - ``81ef4e2``, ``620647e``, ``3ba5792``, ``67554ba``, ``0bcdbfa``
     - ``lane-56`` to ``lane-58`` (stopped), ``lane-59`` (``--release``: 29 passed, ``levels`` and
       ``record`` failed)
     - ``runs/release-1.3-eco.rst``
   * - the clock-only power as a make target
     - ``6aa17b6``
     - ``make clock-power`` on the released layouts
     - this record

The released tile is ``tile-21``'s layout, signed off again with ``--release`` as ``tile-22``. The
released lane is the patched lane of ``lane-59``. Both were built in the working tree: the base by
the flow at ``753199f``, the patch by ``make lane-patch eco-lane`` at ``0bcdbfa``. A clean ``make
signoff`` of the release was not run; the base's layouts come from the flow as committed, and
``make lane-patch`` writes the committed patch again (``patch_connections.tcl``, ``patch.v`` and
``spare_assignment.csv`` equal; only the report's run times differ).

Clock-only power
----------------

``make clock-power`` on ``tile-21`` and the patched lane with ``lane-59``'s TT extraction (the
same figures as on ``lane-58``'s):

.. list-table::
   :header-rows: 1

   * - part
     - tile (each)
     - top
     - lane (8 x tile + top)
     - release 1.2 by the same target
   * - clock network
     - 4.03 mW
     - 5.99 mW
     - 38.25 mW
     - 38.17 mW
   * - registers
     - 5.34 mW
     - 7.67 mW
     - 50.42 mW
     - 50.14 mW
   * - pass-through registers
     - 0.67 mW
     - 0
     - 5.34 mW
     - 5.34 mW
   * - total
     - 10.05 mW
     - 13.66 mW
     - 94.06 mW
     - 93.70 mW

The data nets are held still at a duty of 0.5, and every clock gate counts as open. The sessions
run by hand for release 1.2 held each net at its value in the virus run and gave 94.6 mW.

Sign-off and checks
-------------------

``runs/release-1.3-base.rst`` gives the base's sign-off and ``runs/release-1.3-eco.rst`` the
patched lane's. CI passed on a clean clone of ``3a2a899`` with an empty HOME, 7 steps in 13.6
minutes.
