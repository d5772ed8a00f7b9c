Hand-off run 05: the models against a complete netlist, shift models and lane loads
===================================================================================

Run ``handoff-05`` is ``make handoff-from-build`` on the release 1.0 layouts (``tile-15`` and
``lane-47``, the same ``13_final.def`` and ``12_final.def`` as ``tile-14`` and ``lane-46``) at commit
``421f70e``, 4 threads a session. Every comparison passed. It differs from ``handoff-04`` in how
the netlist side of the read-back reads the tile's SPEF, in the shift-mode models, in a
comparison of the tile's models at the lane's loads, and in the listed ``apb_pwdata`` difference.

Cause of the ``frm_out`` difference
-----------------------------------

On ``handoff-04`` the lane's model put ``frm_out`` 35.5 ps later than the netlist at SS on the
late edge and 25.0 ps later on the early edge. The lane timed with the tile's models gives the
same figure as the lane's model, so the difference sat between the tile's model and the tile's
netlist under the lane's load. ``frm_out[45]`` leaves ``u_tile7`` from an ``INVx1`` through 0.34 kOhm
of the tile's own wire, and the lane's wire to its output buffer adds 3.87 fF.

The lane with the tile's models (``report_net``, ``report_checks`` at SS)::

    Driver pins
     u_tile7/frm_out[45] output (kkr_tile) 5.0097
     Wire capacitance: 3.8678-3.8678
     Total capacitance: 9.2383-9.3840
         1    9.38  152.99  429.36  765.82 ^ u_tile7/frm_out[45] (kkr_tile)
                                   848.12   data arrival time

The whole netlist with each tile's SPEF read under its instance (``read_spef -path``)::

     u_tile7/_1577_/Y output (INVx1_ASAP7_75t_R)
     Wire capacitance: 5.4604-5.4604
         1    5.97   98.40   66.51  739.27 ^ u_tile7/_1577_/Y (INVx1_ASAP7_75t_R)
                                   813.05   data arrival time

The tile's SPEF gives the net 5.010 fF, of which 3.97 fF are coupling capacitors, 3.42 fF of them
on the port node ``frm_out[45]`` itself (to the nets of the neighbouring pins). The model holds
the whole 5.010 fF as the pin's capacitance. Read under an instance, OpenSTA keeps the ground
capacitors and the coupling capacitors of the internal nodes, but drops those that touch the
port node: 5.010 - 3.42 = 1.59 fF of the tile plus the lane's 3.87 fF make the 5.46 fF above. The
models were right and the netlist side was 3.4 fF light on every such pin, which made it early
on both edges.

``scripts/spef_ground.py`` writes the SPEF with every coupling capacitor grounded on the node of
the net that lists it, which is what the timer does itself with a reduction factor of 1. Read
under the instances, the grounded SPEF gives the full load::

     Wire capacitance: 8.8775-8.8775
         1    9.38  148.28   88.72  761.48 ^ u_tile7/_1577_/Y (INVx1_ASAP7_75t_R)
                                   846.00   data arrival time

and the early edge reads 716.7 ps against the model's 718.1 ps. The tile read alone gives the same
port figures with either file, to the last digit (``func`` at SS). The netlist sessions of the hand-off and of the flat timing check
(``make flat-timing``) now read both levels' SPEF grounded.

.. list-table:: ``frm_out`` in the lane's read-back, largest difference over the 288 bits
   :header-rows: 1

   * - figure
     - ``handoff-04``
     - ``handoff-05``
   * - clock to output, max, SS
     - 35.48 ps
     - 3.42 ps
   * - clock to output, min, SS
     - 24.95 ps
     - 1.76 ps
   * - clock to output, max, FF
     - 14.56 ps
     - 1.72 ps
   * - clock to output, min, FF
     - 11.95 ps
     - 0.92 ps

The tile's models against its netlist at the lane's loads
---------------------------------------------------------

``flow/handoff/block_loads.tcl`` reads the lane with the tile's models at each corner and takes,
for each tile port over the eight instances, the load that the lane hangs on an output (the net's
capacitance less the tile's pin) and the slew at an input. The largest and the smallest of each
go into two SDC files beside the tile's measuring SDC. At SS the loads run from 0.73 to 21.98 fF
(``xo_data[47]``) and the input slews from 19.7 to 222.1 ps (``frm_in[74]``, driven by the
neighbouring tile's ``frm_out``). The tile's models agree with its netlist at both ends at SS and
FF within 2.40 ps (``bsum_valid`` earliest clock-to-output at SS, smallest loads), against 2.25 ps
at the SDC's 4 fF (``build/handoff/liberty_tile_lane_loads.rpt``).

The ``apb_pwdata`` hold difference
----------------------------------

The models' hold time on ``apb_pwdata`` is up to 18.2 ps higher than the netlist's at SS (9.3 ps at
FF). The path ends in ``u_apb_regs._375_``, an ``AO332x1`` whose ``A2`` and ``A3`` are one net
(``u_apb_regs._057_``). The layout tool, which writes the lane's models, times the inputs of a
gate that carry one signal as switching together. Its early fall there is 22.45 ps against
OpenSTA's 40.15 ps, which is the smallest of the cell's conditional arcs at that slew and load.
With ``set_joint_inputs 0`` in the same session the layout tool gives OpenSTA's figure::

    joint inputs on    0.49   10.71   22.45   92.88 v u_apb_regs._375_/Y (AO332x1_ASAP7_75t_R)
                                              -75.53   slack (VIOLATED)
    joint inputs off   0.49   12.35   40.15  110.57 v u_apb_regs._375_/Y (AO332x1_ASAP7_75t_R)
                                              -57.35   slack (VIOLATED)

(the slacks are the hold times, with every port delay 0). Both inputs always switch together, so
the model's figure is the physical one and OpenSTA's is optimistic for hold by the same amount.
The model was kept. ``flow/handoff/allowances.txt`` lists the group with a bound of 20 ps at SS
and 11 ps at FF in both modes, and the read-back fails if any bit exceeds the bound or if the
model falls short of the netlist by more than the 5 ps tolerance.

Shift-mode models
-----------------

The tile and lane models for ``shift`` at SS and FF are written from the shift SDC with
``scan_en`` free and timed from every clock, so that they hold ``scan_en``'s setup and hold arcs
beside the chains' ``scan_in`` and ``scan_out`` arcs (``pclk`` chain 8 included). The lane's shift
models are written with the tile's. They read back like the functional ones:

.. list-table::
   :header-rows: 1

   * - comparison
     - tile
     - lane
   * - Liberty, ``func`` at SS and FF
     - PASS, 2.25 ps at most
     - PASS, 3.42 ps at most, ``apb_pwdata`` hold allowed (18.21 ps)
   * - Liberty, ``shift`` at SS and FF
     - PASS
     - PASS, ``apb_pwdata`` hold allowed (18.21 ps)
   * - Liberty at the lane's largest and smallest loads and slews
     - PASS, 2.40 ps at most
     - 
   * - stand-alone SDC, both modes, three corners
     - PASS
     - PASS
   * - LEF against GDS
     - PASS
     - PASS
   * - scan description against the scan shift simulation
     - PASS, 8 chains
     - PASS, 9 chains

``scan_en`` in shift mode, from the netlist sessions: tile setup 805.6 ps and hold 195.5 ps at SS
(389.0 and 115.1 ps at FF), lane 1,787.3 and 362.1 ps at SS (853.9 and 229.3 ps at FF). The lane's
shift model gives 1,786.1 and 362.4 ps at SS.

Not run or not checked
----------------------

The scan description here was compared with a scan shift simulation run on the same netlists in
a folder of its own (``build/checks`` held a simulation of an earlier lane). The STIL files have
not been read by a test generator. The typical view (TT) has no read-back, as before.
