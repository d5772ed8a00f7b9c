Lane run 30: first whole sign-off
=================================

The routed lane of run ``lane-29`` was run through the whole sign-off
(``signoff run signoff/kkr_lane.toml --out build/signoff/kkr_lane_full``). The run was stopped
at the end of the session after drc, so clocks, routing, sdc, constrained, exceptions, levels,
goals and record did not report. What did report::

    PASS  size, design, bench, coverage, gatesim, mutants, lvs, grid, macros, corners, drc
    FAIL  structure    unread_input: apb_pwdata[24] to [31]
    FAIL  equiv        macros: 64 of 6024 macro inputs differ (u_tile7/scan_in[0] ...)
    FAIL  crossings    unlisted/func: 498 crossings with no [[crossing]] entry
    FAIL  rtl          macros, and 549 registers undecided
    ERROR placement    legal: check_placement gave no verdict (vector range check)
    ERROR power, ir    the parasitics do not fit the layout (scan_out\[8\]_buffer:A not found)
    FAIL  parasitics   18 of 72063 loaded nets have no or partial parasitics
    FAIL  electrical   slew/func/SS: 60 pins over; worst ...u_gate.u_icg/SE 0.7869 ns (at most 0.32)
    FAIL  slack        setup/func/SS: -0.007461 ns, adc_data[162] to u_adc_input.port_data[162]

Four of these were configuration. We added [[crossing]] entries for the two reset synchronizers,
the handshake synchronizers and the two held bundles, an [[allow]] entry for the eight write-data
bits that no register has, and held the tiles' scan inputs at the RTL's tie in the functional
comparison. Rerun with ``--only``:

.. list-table::
   :header-rows: 1

   * - check
     - lane-30
     - after the entries (``--only``)
   * - structure
     - FAIL, 8 unread inputs
     - pass
   * - crossings
     - FAIL, 498 unlisted
     - pass
   * - equiv
     - FAIL, 64 macro inputs
     - pass
   * - rtl
     - FAIL, 64 macro inputs, 549 undecided
     - pass, 549 of 26,858 points on 20,000 random cycles

The other misses stand in ``signoff/pending``. The setup miss is at the ADC port registers, which
the tree clocks before the mean arrival that the input budget counts from. The slew miss is on the
scan-enable nets that reach the exchange's clock gates along the band. The power and IR runs stop
on the port buffer names ``scan_out[N]_buffer``, which need a rename in the stitch stage, and
``check_placement`` stops on the guide regions, which the final stage now drops.
