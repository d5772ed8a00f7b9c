Power recovery trials on sizing and power-driven placement (not kept)
=====================================================================

Two levers that trade slack for power were tried on the tile, where setup at SS had 30 to 37 ps in
hand. Neither changed the design, and neither is in the flow.

Power recovery on the routed tile
---------------------------------

A trial session on tile-15's ``11_route.odb`` (the tile's ``common.tcl``, both corners, not
committed) extracted the routes with the platform's rules, then ran the layout tool's power
recovery, ``repair_timing -recover_power 100 -setup_margin 15``, inside an
incremental global route, routed the changed nets and repaired timing on the routes. It was run
three ways: as it stands, with the platform's weak sizes (``*xp33``, ``*xp5``, ``*xp67`` and
``*x1p*``, which the flow bars) allowed for the recovery alone, and with a vectorless power test
(``set_power_test -vectorless``) and ``set_opt_config -spend_slack 1`` before it. Each time the
repair took its changes back::

    [INFO RSZ-9930] The repair is taken back (WNS 30.978, TNS 0.0, area +0.0%): it saved no area, or it cost slack.
    before: cells 29497 area 4630.6 ...
    recovered_extracted: cells 29501 area 4630.4 setup 31.0 hold_ss 26.2 hold_ff 6.3

Of the tile's 29,497 cells, 20,520 are already x1 and 6,218 x2 (sign-off's instance table of
tile-17), so there is little to size down within the allowed cells.

Power-driven placement
----------------------

The same vectorless power test and ``-spend_slack 1`` were set in every stage of the tile's flow
(commit ``4c56021`` otherwise, a scratch build at 3 threads), so that timed placement and setup
repair give slack beyond the target to power. Placement met setup (+26.2 and +28.0 ps in the
placement stages), but none of the tree stage's six trial trees met its limits, and the stage
stopped::

    cluster  buffers                   mean_ps  earliest  hold    setup overflow
    28       BUFx4 BUFx8 BUFx12f         182.2     -37.6   631     12.8        1
    28       BUFx8 BUFx12f               186.9     -32.9   591     10.1        1
    32       BUFx4 BUFx8 BUFx12f         190.0     -38.0   224    -11.2        2
    32       BUFx8 BUFx12f               175.2     -37.4   208      4.9        2
    36       BUFx4 BUFx8 BUFx12f         190.2     -32.7  1193      8.8        2
    36       BUFx8 BUFx12f               190.2     -39.0   791     16.2        0

Five trees overflowed the global route and the sixth needed 791 hold cells (the limit is 700). The
power of that placement was not measured.
