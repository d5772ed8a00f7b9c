Tile run 02: pass-through pins on an M6 strap
=============================================

After the RTL grew from 24,651 to 25,961 cells the outline moved from 123.66 x 61.83 um to
127.44 x 63.72 um, and the power grid stage stopped on its own check::

    pin frm_in[25] overlaps an M6 strap
    pin frm_out[25] overlaps an M6 strap
    2 pins overlap M6 straps

Cause
-----

The pins stage places the M6 pins of the pass-through band between the M6 straps, from the grid's
settings, before the grid exists. It took the grid offset as the lower edge of the strap pair. The
straps as built show that the offset is to the centre of the first strap: with an offset of
0.513 um and a width of 0.288 um the pair starts 0.369 um above the row origin (VSS at
55.449 to 55.737 um, VDD at 55.833 to 56.121 um on the larger outline). On the first outline the
error happened to leave every pin clear.

Fix
---

The clearance test in ``flow/tile/pins.tcl`` now shifts by half a strap width. The grid stage keeps
its check of every M6 pin against the straps as built.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - M6 pins on a strap
     - 2
     - 0
   * - pass-through pin span (um)
     - 
     - 62.604 to 45.708
