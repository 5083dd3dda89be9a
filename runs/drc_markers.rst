Detailed-route markers against density
======================================

The router writes no marker file for its first pass, so the seventh run's map is of the markers left
after its second pass (``5_route_drc.rpt-1.rpt``, 1,968 markers, against 3,518 at the same point of the
sixth run). ``make drc-map-picture`` binned them into 5 um tiles of the global-route database
(``runs/drc_markers.png``):

.. code-block:: text

   markers by type and layer
     type                      M1     M2     M3     V3     M4     V4     M5     V5     M6     V6   total
     Lef58EolKeepOut            0    573     38      0    102      0      9      0     12      0     734
     Recheck                   13    294    183      0     16      0      0      0      0      0     506
     Metal Spacing             50     41    229      0     35      0      7      0     32      0     394
     total                     63   1072    486     55    186     27     19      1     55      4    1968
   top  5% (127 tiles): 55.3% of markers
   top 10% (254 tiles): 80.9% of markers
   all markers vs cell share: r +0.32, rho +0.39
   all markers vs signal pins: r +0.36, rho +0.45

.. list-table::
   :header-rows: 1

   * - region
     - tiles
     - markers
     - per tile
   * - logic
     - 1,077
     - 1,419
     - 1.32
   * - channels between macros
     - 149
     - 265
     - 1.78
   * - within 5 um of an SRAM
     - 445
     - 264
     - 0.59
   * - core edge, keep-out, over macros
     - 866
     - 20
     - 0.02

The markers left after the second pass are spread over the logic. They follow cell share and pin count
only weakly, and no single spot holds them: the densest tile has 26. The channels between the macros
carry a third more markers per tile than the logic, and the two densest tiles lie in the channel north
of the payload store, at 205 to 215 um, 180 to 195 um, on M2 and M4. The SRAM edges are quieter than
the logic. Nothing here points to padding or a density change. The channels are the one place where a
change (a softer placement density in them, or a wider channel) could be tried, but with 13.5% of the
markers it would shorten the later passes little. Where the first pass's markers lie was not measured,
since a first pass alone would need a separate hour-long route.
