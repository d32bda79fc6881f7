Long nets across the bands
==========================

The first routed top overflowed at global routing in the centre of both bands
(runs/route_tru_top.rst). We counted, on the placed top, the nets that must
cross each band at every x against the horizontal tracks that the band offers,
to find the band height at which long nets take at most about half of the
tracks. ``make band-tracks`` runs checks/band_tracks.py on the top's
3_place.odb.

How the count is made
---------------------

- A band is the area between the die edge and the partitions' row. Pins above
  the row belong to the north band and pins below it to the south band.
- A net crosses x in a band when its pins in that band lie on both sides of
  x. A net that spans x only with pins of both bands, or of a channel, is
  counted in the band that holds more of its pins.
- A net is long when it touches a partition pin or a port, or its pins span
  20 um or more. The rest are local.
- Tracks are those of the M4 and M6 track grids inside the band. A track is
  taken where a supply wire or via enclosure on its layer, widened by the
  layer's spacing, covers it at x. The worst cross-sections lie on the M5
  strap columns, where the rails' via stacks put an M4 pad on every rail of
  that net and take about one M4 track in six.
- M2 is reported beside them and not counted, since the band's own cells use
  it.
- Cross-sections are taken every 1 um over the partitions.

The band height for a share of 50% assumes that the free tracks grow with the
band at the same straps and that the placement keeps its net count.

Figures
-------

The 16.2 um bands are the placed database of the first routed top
(3_place.odb of that build, die 582.66 x 120.96 um). The 22.95 um bands are a
placement of the top with the same partitions on a die of 582.66 x 134.46 um
(the working tree at commit 300f2a9 with its band width, die area and
partition grid halo changed, not committed).

.. list-table::
   :header-rows: 1

   * - Band
     - Height (rows)
     - Worst x (um)
     - Long nets
     - M4 + M6 tracks
     - Share
     - Rows for 50%
   * - south, 16.2 um
     - 60
     - 304.5 (u_bank1)
     - 454
     - 538
     - 84%
     - 105
   * - north, 16.2 um
     - 60
     - 260.5 (u_bank1)
     - 455
     - 550
     - 83%
     - 102
   * - south, 22.95 um
     - 85
     - 309.5 (u_bank1)
     - 437
     - 740
     - 59%
     - 102
   * - north, 22.95 um
     - 85 (84.9)
     - 260.5 (u_bank1)
     - 471
     - 745
     - 63%
     - 109

The script's lines for the worst cross-sections::

    south band, 16.20 um from the core edge (60.0 rows), 17.28 um from the die edge:
      worst share at x = 304.5 um over u_bank1: 454 long nets against 538 M4+M6 tracks (84%), 64 of the long nets by the majority of their pins, 66 local nets, 4 more nets that may take either band, 390 M2 tracks
    north band, 16.20 um from the core edge (60.0 rows), 17.28 um from the die edge:
      worst share at x = 260.5 um over u_bank1: 455 long nets against 550 M4+M6 tracks (83%), 120 of the long nets by the majority of their pins, 15 local nets, 4 more nets that may take either band, 390 M2 tracks
    BAND TRACKS FAIL: worst share over 50% in south 84%, north 83%; rows from the core edge for the goal south 105, north 102

    south band, 22.95 um from the core edge (85.0 rows), 24.03 um from the die edge:
      worst share at x = 309.5 um over u_bank1: 437 long nets against 740 M4+M6 tracks (59%), 17 of the long nets by the majority of their pins, 109 local nets, 4 more nets that may take either band, 540 M2 tracks
    north band, 22.93 um from the core edge (84.9 rows), 24.01 um from the die edge:
      worst share at x = 260.5 um over u_bank1: 471 long nets against 745 M4+M6 tracks (63%), 114 of the long nets by the majority of their pins, 38 local nets, 3 more nets that may take either band, 540 M2 tracks
    BAND TRACKS FAIL: worst share over 50% in south 59%, north 63%; rows from the core edge for the goal south 102, north 109

The plan's figures for the 16.2 um bands were about 390 long nets against
about 560 tracks (70%). The tracks agree. The 17.28 um from the die edge hold
360 M4 and 270 M6 tracks, and the M6 straps take 36, which leaves 594 between
strap columns and 538 on them. Scaled to the 16.2 um from the core edge that
is about 557 and 504. The nets do not. 390 is what the south band carries with
south pins on both sides of x, and the nets that span x only with pins of both
bands or of a channel add 64 there. In the north band the split is 335 and
120. On this count the first build's bands were 83 to 84% full of long nets.

At 22.95 um the worst share falls to 59% (south) and 63% (north), above the
half that the plan aims at. On this placement the bands would need 102 and 109
rows (27.5 and 29.4 um). Whether 85 rows route is still to be seen at global
routing of the same trial.

The north band of the trial is 84.9 rows, not 85: u_tx stands 18 nm higher
than the banks (y = 24.048 against 24.03 um), after place_macro moved it onto
the routing tracks. checks/floorplan_check.py reports it.

On 7725abc's placement
----------------------

``make band-tracks`` on the top's 3_place.odb of 7725abc (the placement of
52deaf8, which 7725abc kept) reads, for the south band, 718 long nets against
734 M4 and M6 tracks free of straps at x = 428.5 um over u_bank2 (98%; 219 of
them by the majority of their pins, 198 local nets beside them), and for the
north band 546 against 739 at x = 384.5 um (74%). 50% at every cross-section
would need 171 and 128 rows from the core edge at this net count. The check
fails its aim (BAND TRACKS FAIL). The count is larger than the trial's above
(59% and 63%); why was not traced.

The same build's global routing ended with no overflow on any layer: 18.4% of
all resources, 29.3% of M4 and 21.8% of M6 (the bands' share is higher; the
congestion map is runs/tru_top_congestion.png), and detailed routing ended at
0 violations. The count here takes only M4 and M6 tracks, where the router
also laid the bands' wires on M2, M3, M5 and M7.
