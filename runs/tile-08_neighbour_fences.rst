Tile run 08: overflow at the south pin field
============================================

Run tile-06 left one track of overflow on M2 whatever the capacity cuts. This run found the
cause in the placement of the ``xn_data`` registers and fenced them at their pins. It starts from
the synthesized netlist of ``tile-01``.

Cause
-----

The congestion report points at the east end of lane 1's pin field, where the M5 strap pair at
x = 49.98 um stands, and the router's summary names x = 47.9 to 50.2 um and y = 0 to 2.3 um as
the fullest area of the tile, at 98%::

    comment: capacity:17 usage:18 congestion:1
    bbox = (49.5900, 3.4200) - (50.1600, 3.9900) on Layer -

The nets in that gcell were ``xn_data`` bits of both halves of the edge. Every ``xn_data`` bit has
one register, and in the placed tile 149 of the 360 pin wires were longer than 20 um. By slot, the
odd slots of the west fields and the even slots of the east fields had their registers in the
other half of the tile:

.. list-table::
   :header-rows: 1

   * - slot
     - pin x (um)
     - register x (um)
   * - 0
     - 24.8
     - 23.8
   * - 1
     - 25.7
     - 84.8
   * - 3
     - 27.4
     - 88.5
   * - 22
     - 97.5
     - 53.6
   * - 26
     - 100.9
     - 38.1

The Hilbert taps at even offsets from the centre are zero, so a window value feeds only the
filters of one parity (lanes 0 and 2, or 1 and 3). The placer put the filters at x = 30, 53, 85
and 102 um for lanes 0, 2, 1 and 3, and each register beside its two filters. Since the
registers also stayed within 7 um of the south edge, their pin wires ran along the lowest rows,
and 113 of them crossed x = 50 um there.

Spreading each lane's pins evenly over its quarter was tried first in a scratch build. It moved
the overflow 1.7 um lower at the same strap column (capacity 13, usage 14), so the pin spacing
was not the cause.

Fix
---

``flow/tile/columns.tcl`` now puts the registers of each ``xn_data`` pin field into an exclusive
fence at the south edge, 3 um wider than the field on each side and sized for 60% fill. The pins
are unchanged.

.. list-table::
   :header-rows: 1

   * - fence
     - registers
     - x (um)
     - y (um)
   * - ``neighbour_0``
     - 84
     - 21.438 to 33.372
     - 1.080 to 5.400
   * - ``neighbour_1``
     - 96
     - 39.204 to 52.056
     - 1.080 to 5.670
   * - ``neighbour_2``
     - 84
     - 70.740 to 82.728
     - 1.080 to 5.400
   * - ``neighbour_3``
     - 96
     - 94.068 to 106.920
     - 1.080 to 5.670

.. list-table::
   :header-rows: 1

   * - figure
     - tile-06
     - tile-08
   * - overflow (tracks)
     - 1
     - 0
   * - pin wire to the ``xn_data`` register, mean and longest (um)
     - 
     - 2.1 and 8.3
   * - WNS at placement, ideal clocks
     - 63.5 ps
     - 41.9 ps
   * - WNS at global route
     - 59.3 ps
     - 41.5 ps
   * - cells, taps aside
     - 27,293
     - 27,078
   * - cell area
     - 4,356.8 um2
     - 4,337.2 um2

The worst path at global route now runs from ``u_nco_phase.base`` to ``u_nco_phase.lane_phase``.
The register outputs carry the crossing now, and they climb to the filters. The fences cost
about 20 ps of slack at placement, and the routed tile meets SS with 26.4 ps (run tile-10).

The fences first stood through the clock tree stage as well, and hold repair there stopped at
-62.7 ps with 733 endpoints left, most of them ``xn_data`` (295) and ``frm_in`` (288), because
it found no free row for more hold buffers near these pins. The clock tree stage now drops
the four fences before it builds the tree, and the registers stay where placement put them. The
pass-through column fences stay.
