Top static drop, VSS against VDD
================================

Sign-off's drop check on the second routed top read 3.49% on VSS and 1.99%
on VDD, both over the top's 1.5% (``runs/snapbuf_top_second_route.rst``).
We looked for the cause with OpenROAD's own grid analysis on one thread,
outside the repository (``build/ir6``), with sign-off's resistances, the
bump pins as ideal sources and the load of sign-off's log, 80.29 mW for
each partition and 36.17 mW of top cells. These are estimates, not
sign-off figures.

Cause
-----

The grid gives both nets the same resources over a partition. Each has 32
M8 straps, 24 M9 straps, 4,480 V6 cuts to the partition's pins and 72 bump
pins. Sign-off draws a partition's whole current at the middle of its M6
pins, so the current flows along the 32 nm pins to that point and up the
nearest sites.

- The bumps sit differently. The VDD bump columns lie 1.4 um (west
  partitions) and 3.2 um (east) from a partition's middle, the VSS columns
  24 to 30 um away. Each partition's VSS current, 115 mA, crosses about
  25 um of M8 to reach M9 under a VSS bump, and M8 is the only horizontal
  layer above the partition.
- The nearest VSS site stands 112 to 144 nm from the middle, the nearest VDD
  site 16 nm.

We split the drop at a west partition's node by taking the layers out from
M9 downwards:

==========================  ===========  ===========
Segment (mV)                VSS          VDD
==========================  ===========  ===========
M9 and bumps                3.55         2.87
V8                          1.75         0.36
M8                          11.36        0.24
Sites, V7 to M6             7.42         6.83
==========================  ===========  ===========

The M8 step accounts for nearly all of the difference between the nets.

Changes tried
-------------

- Middle sites. Within 2 um of a partition's middle every group of four M7
  tracks fills its three free tracks, with the nets alternating, so no net
  takes two neighbouring tracks. Cuts of the two nets on neighbouring tracks
  stand 45.25 nm apart corner to corner against the kit's 45 nm. KLayout's
  V6 and V7 spacing rules of the kit's deck gave no marker on all 94,488 V6
  and 172,568 V7 cuts of the floorplan, and flagged a planted 44 nm pair.
- Bump pins on every strap. Each bump feeds every M9 strap of its net under
  its 16 um pad instead of the nearest one, 192 VDD and 180 VSS pins in
  place of 72 each.
- VSS bumps in the VDD columns, as a test of the cause only.

==================================================  ===========  ===========
Estimate                                            VSS          VDD
==================================================  ===========  ===========
Sign-off, second routed top                         3.49%        1.99%
Estimate, same layout, top cells spread by area     3.44%        1.74%
Middle sites and bump pins on every strap           2.65%        1.21%
Same, top cells weighted by their own power         2.65%        1.47%
Same, VSS bumps in the VDD columns                  1.43%        1.47%
==================================================  ===========  ===========

With the VSS bumps where they are, even 2 um VSS straps over the whole of
each partition's M8 leave VSS at 1.65%. The worst VDD point with per-cell
power is a cluster of channel repeaters at (77.9, 449.0), where 6 mV falls in
the channel's 0.12 um M5 straps and their cuts to M6. On the second routed
top the estimate read 1 to 2 mV under sign-off at the hottest cells.

What is open
------------

- None of these changes is in the flow yet. The third routed top
  (``runs/snapbuf_top_third_route.rst``) ran with the grid of the second, so
  that its sign-off run could use the feed points of ``signoff/snapbuf.toml``
  as they stand. The next top run takes the middle sites, the bump pins on
  every strap and the moved VSS bump columns together, with ``make
  top-sources`` and the specification's bump map after them.
- The middle 4 um of each partition then has no free M7 track for the
  top's buses, and the sites take 156 of the 1,640 free M7 tracks over a
  west partition, from 140.
- The channel clusters need more M5 straps or shorter paths from M5 to M8.
  Halving the channel M8 pitch moved that VDD point only from 10.3 to
  9.9 mV.
