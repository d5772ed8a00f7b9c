Lane run 50: the top's repeaters cut at their causes
====================================================

The release 1.1 top placed 14,386 flow repeaters (``rebuffer``, ``load_slew``, ``split``,
``input``, ``output``) that drew 25.6 mW of the top's 55.7 mW on the old virus, and about 4,900
hold cells. Each repeater tree was followed from its driver to its loads on lane-46's final
layout.

.. list-table::
   :header-rows: 1

   * - group
     - repeaters
     - mean far end
     - cause
   * - exchange relays to ``xn_data``, source stage and wrap
     - 8,249
     - 227 um
     - relays feed up to four tiles or cross the row for the next and previous copies
   * - tile ``fld_data`` to the decimator
     - 2,745
     - 151 um, outputs 0 and 1 up to 540 um
     - outputs 0 and 1 stood above tile 7 but read tile 0's samples
   * - port buffers
     - 1,624
     - 19 to 41 um
     - one buffer per switching port, which sign-off asks for
   * - NCO
     - 886
     - 130 um
     - relays without a guide, a 24-bit add after a long hop
   * - bias loop
     - 590
     - 140 um
     - partial sums to the quarter sums

What put them there:

- Timed global placement kept its own repair: 10,088 repeaters at ``6_scan_stitch``, added at
  -685 ps on half-spread cells, which no later step took out.
- The estimates missed both ways. Against the final extraction (nets over 50 um, per um of pin
  span) placement read 0.173 fF/um, the global routes 0.236 and the extraction 0.205, so repair
  buffered on placement and again on the routes.
- ``repair_design`` chained BUFx2, BUFx3, INVx1 and INVx2 every 50 to 100 um at slews of 65 to
  200 ps, far under the 320 ps limit.
- Setup repair on placement buffered relay trees that met setup by 350 ps.
- No SDC limit of slew, fanout or length is set, and crosstalk repair was already off.

Changes (commits ``4237207`` and ``581d990``, ``doc/floorplan_lane.rst``): no buffers kept from
timed global placement, estimates from the extraction rules in every stage, nets over 50 um
priced on M4 to M7 through placement and the tree and free from the global route on, x1 to x3
repeaters kept out of placement's slew and load repair, setup repair on placement without
buffering, outputs 0 and 1 above tile 0, guides for the NCO's relays, and output delays timed at
sign-off's edge (below). The trials on the way, each judged at placement and global route:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - repeaters at placement
     - setup at SS, placement / global route before and after repair (ps)
     - outcome
   * - e1
     - placement's buffers not kept
     - 11,827
     - -215.7 / -229.3, -237.3, 1 track of overflow
     - no
   * - e2
     - and long nets on M4 to M7 in every stage
     - 11,833
     - +29.0 / -154.6, -51.6
     - estimate still the average
   * - e4
     - long nets, placement's buffers kept
     - 14,770
     - +33.3 / -152.2, +26.4, 237 tracks of overflow
     - no
   * - e5
     - e2 with outputs 0 and 1 moved
     - 11,733
     - +55.9 / -197.5, -98.0
     - pins kept
   * - e6
     - and setup repair on placement without buffering
     - 9,522
     - +62.6 / -238.9, -69.4
     - kept
   * - e7
     - and estimates from the extraction rules
     - 11,242
     - +22.0 / -7.0, +7.7
     - placement and routes agree; kept
   * - e8
     - and ``-disable_buffer_pruning``
     - 12,169
     - -9.0 / -19.0, +35.3
     - no
   * - e9
     - e7 with x1 to x3 repeaters barred from ``repair_design``
     - 9,244
     - +25.6 / +18.8, +39.5
     - kept
   * - e11
     - long nets held to M4 to M7 on the routes too
     - 9,252
     - \- / -10.1, +20.3
     - 102,033 router violations at the pin fields; not kept
   * - v1
     - only nets over 150 um held up on the routes (233 nets)
     - \-
     - \- / -25.8, +13.4
     - worse than free routing; not kept

Output budgets
--------------

The layout tool takes the early arrival at the port budgets' reference pin for setup and the
late arrival for hold. Sign-off takes the late arrival for setup and the early one for hold, one
corner a session. The flow's sessions now set each such output delay against sign-off's edge.
On the routed trial layout with sign-off's own SPEF, the flow's slacks at six outputs
(``fld_data[0]``, ``[100]``, ``[383]``, ``fld_valid``, ``frm_out[34]``, ``[200]``) agree with
sign-off's within 0.5 ps; before, they were 55 to 68 ps more pessimistic on setup at SS and 29 to
37 ps on hold at FF.

Results
-------

lane-50 is this flow on the lane-49 netlist and grid, built at 4 threads
(``make LANE_BUILD=build/lane50 PNR_THREADS=4``, 4.1 minutes from the floorplan). Sign-off's power
check (``--only power -j 3``, the tiles at tile-17's 28.78 mW) and slack check ran on it.

.. list-table::
   :header-rows: 1

   * - figure
     - lane-49
     - lane-50
   * - top cells placed
     - 46,217
     - 40,957
   * - flow repeaters
     - 14,883
     - 11,967
   * - hold cells (named by hold repair)
     - 5,704
     - 3,690
   * - flow setup at SS / hold at SS and FF (ps)
     - +15.8 / +32.6, +11.5
     - +20.6 / +28.6, +9.8
   * - sign-off setup / hold at SS, TT, FF (ps)
     - +20.0 / +32.5, +20.5, +11.4
     - +26.5 / +26.8, +17.7, +10.4 (shift mode +366.8 / +26.8, +17.7, +10.4)
   * - top's own power at TT on the virus
     - 59.80 mW
     - 56.26 mW
   * - top's repeaters
     - 27.50 mW
     - 22.77 mW
   * - top's datapath logic
     - 12.65 mW
     - 13.89 mW
   * - lane power
     - 290.02 mW
     - 286.49 mW

Most repeater power is the switching of the long wires, which moves to the driver when a
repeater goes: the datapath logic rose by 1.2 mW while the repeaters fell by 4.7 mW. Larger cuts
need shorter wires, and the exchange's reach is set by the RTL. A trial build of the same flow on
the release 1.1 grid gave 38,166 cells, 9,572 repeaters and 2,872 hold cells, with sign-off's
slack check passing (+36.4 ps setup, hold +29.6, +17.2 and +9.4 ps) and the top at 53.1 mW on the
old virus: the route stage's results move with small changes upstream, as before. The route
stage needed three of its four annealing rounds on that trial. Not run on lane-50: the whole
sign-off, the hand-off and the scan and four-state checks.
