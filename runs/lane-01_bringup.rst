Lane run 01: flow bring-up
==========================

Before the tile's views existed, the lane's stages ran on a placeholder view of the planned
outline, with the tile's ports and M6 straps and flat timing arcs, from a lane netlist that
synthesis made against that view. Its timing says nothing about the design. Three faults were
found and fixed on the way.

* pdngen dropped one rail of the M9 straps when the pairs of a bump column stood 1.0 to 2.0 um
  apart, with no error. The bump check then found a single strap under each VDD pad::

      VDD 25.0 25.0 1

  Spacing of 2.2 um keeps both rails, so each column now has two pairs of 1.9 um straps.
* ``check_setup`` after stitching reported ``rst_n`` and ``presetn`` without an input delay and the
  synchronizers' first stages as unconstrained. The SDC now gives both resets a zero input delay
  on their own clock, under the existing max delay.
* With the tile's real abstract, ``check_setup`` reported
  ``STA-3792 a model cannot know that these pins switch as one: u_tile0/adc_data[0] ...
  u_tile0/scan_in[3]``. The last western flop of chains 3 and 4 was an ADC input register whose
  output also feeds tile 0. The stitch now ends each western share on a flop that feeds no tile,
  and a tile's scan input gets its own buffer where the chain net carries function.

The floorplan check also stopped one run as it should, when the tile's outline grew to 127.44 um
after ``m7_landings.tcl`` had been set for 123.66 um. The landings were set again for the new
outline.

Not checked here: hold (no clock tree), and the stitched chains in simulation.
