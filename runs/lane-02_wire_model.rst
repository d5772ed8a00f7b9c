Lane runs 02 and 03: placement and the wire model
=================================================

Both runs placed the lane on the tile's views of 127.44 x 63.72 um (``make place-lane``), with
the floorplan, grid and scan stitching of the floorplan notes.

``lane-02`` estimated wires with the platform's average RC and ended at -81.3 ps. The worst path
runs from tile 0's ``fld_data`` to the pair registers of decimator outputs 0 and 1, which sit
above tile 7::

    95.5 v u_tile0/fld_data[36] (kkr_tile)
    ... 15 repeaters, 640 ps
    953.9 ^ u_decimator.g_output[0].u_halfband.g_part[1].pair_q[38]$_DFF_P_/D
    -81.3 slack (VIOLATED)

The next are tile 0's ``bsum_data`` to the bias loop's quarter sums (-65.6 ps). About 870 um of
repeated wire is two thirds of the period. The average RC is that of blocks of short nets,
32 ohm per um, while the top's buses run for hundreds of um in the bands and are routed on M4 to
M7 (12 to 20 ohm per um). ``lane-03`` estimates signal wires on M4 to M7 and ends at +60.1 ps.

.. list-table::
   :header-rows: 1

   * - run
     - WNS
     - TNS
     - cells
   * - ``lane-02``
     - -81.3 ps
     - -1,910.6 ps
     - 56,645
   * - ``lane-03``
     - +60.1 ps
     - 0
     - 52,984

The decimator's wrap is an RTL path of one cycle across the row and is reported for a relay
stage. The wire model has to be confirmed at global routing, where long nets must be kept on the
upper layers. Hold, the clock tree and routing were not run.
