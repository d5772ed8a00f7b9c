Hand-off runs 01 and 02: views of both levels and their read-back
=================================================================

``make handoff-from-build`` (4 threads) made every view of ``make handoff`` from the files in
``build/`` and read each one back. The lane was ``lane-40`` (``12_final`` and GDS of 13:30) and
the tile ``tile-14`` (``13_final`` of 13:14, views and sign-off's extraction of 13:14 to 13:15).
All inputs were copied into ``build/handoff`` within 20 s at the start. The run took 20.0 min of
wall time (28.9 min of user CPU), most of it in 37 timing sessions, 21 of them on the lane.

Two earlier runs on ``lane-36`` and ``tile-13`` were not kept. The flows wrote the tile's views
anew during the first, so that the lane's sessions with the project's SDC and those with the
stand-alone SDC read different tile models, and the SDC comparison failed on ``frm_in`` and
``frm_out`` by 10 to 17 ps. Every session now reads the copies, and the copies are taken first.

Cause and fix
-------------

The tile's models, read back without derates, gave clock-to-output delays 13.8 to 21.5 ps off the
netlist's at SS, late ones early and early ones late, while their setup and hold figures matched
within 0.2 ps.
The clock-to-output arcs are written without the 5% derates and the check tables with them. The
read-back therefore sets the SDC's derates on the models too, as a chip session must, and the
tile's figures then agree within 0.7 ps.

The lane's models were first written, as the tile's are, from the project's SDC without driving
cell and uncertainty. They are now written from the same SDC as their read-back, with every port
delay 0 and no port exception, so that the resets get hold arcs as well. On ``lane-40`` the two
models read back the same figures to 0.01 ps on every port, and only the first lacks the resets'
hold arcs. An earlier comparison
that had seemed to show up to 168 ps between the two had read a model and a netlist of two
different lane runs.

A port that reaches no register (``apb_pwdata[24]`` to ``[31]``) reads a slack of 0 and not an
infinite one, so the timing script now looks for its paths before it writes the port's figures.

Read-back
---------

LEF against GDS, positions within 1 nm (``build/handoff/layout_lane.rpt``)::

    die (um)                                           1100.000 x 150.000       1100.000 x 150.000  ok
    pin names                                                        1324                     1324  ok
    pin shapes on M9                                                  132                      132  ok
    labels on their pin's shape                                      1454                     1454  ok
    metals obstructed / drawn                    M1 M2 M3 M4 M5 M6 M7 M8 M9 M1 M2 M3 M4 M5 M6 M7 M8 M9  ok
    handoff layout PASS

.. list-table::
   :header-rows: 1

   * - comparison
     - tile
     - lane
   * - LEF against GDS (die, pin names, shapes by layer, labels, obstructed metals)
     - PASS, 1,212 pins, M3, M4 and M6
     - PASS, 1,324 pins, M4, M5, M6 and supply on M9
   * - Liberty against the netlist with SPEF, port figures at SS and FF, 5 ps
     - PASS, 0.65 ps at most
     - FAIL, 62 of 68 rows within 5 ps
   * - stand-alone SDC against the project's SDC, port slacks, both modes, three corners, 5 ps
     - PASS, 0.01 ps at most
     - PASS, 0.01 ps at most

The lane's Liberty rows over the tolerance (``build/handoff/liberty_lane.rpt``)::

    corner     ports        figure                 count  netlist_ps       model_ps max_diff_ps  result
    ss         apb_pwdata   hold                      24      104.54         104.89       14.73  MISMATCH
    ss         frm_out      clock to output, max     288      832.79         835.17       36.19  MISMATCH
    ss         frm_out      clock to output, min     288      639.04         650.80       24.84  MISMATCH
    ff         apb_pwdata   hold                      24       59.15          59.30        7.62  MISMATCH
    ff         frm_out      clock to output, max     288      449.42         450.75       14.67  MISMATCH
    ff         frm_out      clock to output, min     288      357.16         362.83       11.93  MISMATCH
    ss: frm_out[45] clock to output, max 777.63 against 813.82 ps
    handoff timing FAIL

The ``frm_out`` rows come from the tile's models, not the lane's. The lane timed with the tile's
models in the same timer reads 812.8 ps on ``frm_out[45]`` at SS, 1.0 ps from the lane's model,
where the whole netlist reads 777.6 ps. Under the lane's load the tile's model gives its
``frm_out[45]`` pin an edge of 155.7 ps and an arrival of 730.9 ps, where the netlist gives
101.0 ps and 704.3 ps at the driving inverter. The ``apb_pwdata`` rows come from the layout tool,
which wrote the lane's models. On early paths it takes a faster arc of the ``AO32`` cells in the
APB register file than the timer (24.1 against 38.2 ps on ``u_apb_regs._409_`` in ``lane-36``),
so the models ask for more hold there.

Run 02 on lane-44
-----------------

``make handoff-from-build`` (3 threads, 23.4 min) made the views again from ``lane-44`` and
``tile-14``, beside the lane's sign-off run. The results are those of run 01: both LEF files
match their GDS, the tile's models match its netlist within 0.9 ps, the stand-alone SDC match
the project's, and the lane's models miss on the same two groups::

    ss: apb_pwdata[4] hold 25.92 against 44.14 ps
    ss: frm_out[45] clock to output, max 806.48 against 842.17 ps
    ss: frm_out[45] clock to output, min 687.47 against 711.91 ps
    ff: apb_pwdata[4] hold 21.33 against 30.53 ps
    ff: frm_out[45] clock to output, max 435.05 against 449.62 ps
    ff: frm_out[45] clock to output, min 377.65 against 389.51 ps
    handoff timing FAIL

``scan_en`` in shift mode: setup 1,847.8 ps and hold 383.4 ps at SS, 890.8 and 215.9 ps at FF.
``make handoff`` therefore ends with a failure. The lane's models put the late ``frm_out`` edge
36 ps later than the whole netlist at SS, which is pessimistic, and the early edge 24 ps later,
which is optimistic for the hold of a next lane's ``frm_in``. The integration notes state both.

Figures for the integration notes
---------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - ``clk`` clock tree paths of the model, earliest and latest
     - 460.8, 525.4 ps
     - 335.3, 387.0 ps
     - 263.0, 310.1 ps
   * - ``clk`` mean arrival at the lane's registers
     - 519.5 ps
     - 375.2 ps
     - 294.0 ps
   * - ``pclk`` clock tree paths of the model, earliest and latest
     - 144.0, 155.1 ps
     - 102.7, 109.7 ps
     - 79.2, 84.5 ps
   * - ``pclk`` mean arrival at the lane's registers
     - 167.8 ps
     - 117.5 ps
     - 89.1 ps
   * - ``scan_en`` in shift mode, setup and hold at the port
     - 1,691.7, 287.4 ps
     -
     - 828.6, 177.3 ps

The ``scan_en`` figures come from the whole netlist in shift mode with the case analysis lifted,
``scan_en`` timed from both clocks, and the bounds on the clock crossings left out.

Not checked
-----------

* The TT models are written but not read back.
* The LEF's implant obstructions (``LVTN``, ``LVTP``, ``RVTN``, ``RVTP``) are not compared, as the
  platform's layer map has no GDS layer for them.
* The tile inside the lane's GDS is not compared with the tile's own GDS.
* ``tests/test_handoff.py`` (20 tests, each script on ``tests/cases/handoff`` and on bad inputs)
  passes and runs in CI's test step.
