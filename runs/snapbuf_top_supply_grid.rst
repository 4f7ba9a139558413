Top supply grid on free tracks
==============================

The first routed top failed sign-off on its grid in three ways, and we
redrew the grid in ``flow/snapbuf/pdn.tcl`` and the new
``flow/snapbuf/supply_stacks.tcl``.

- DRC. The M6 and M7 pads of pdngen's stacked vias were as wide as the
  straps they joined, 1.536 um on M6 and 1.6 um on M7, against 640 nm
  (``M6.W.2`` 573 markers, ``M7.W.2`` 705 markers on 379 of 1,891 windows).
- Reserved tracks. The rule report counted 15,123 supply shapes on the
  reserved M6 and M7 tracks, nearly all of them those pads.
- Static IR. Sign-off read 24.3% on VDD and 36.5% on VSS. On VSS the worst
  point was the first rail of the channel above ``u_part4``, whose M5 straps
  stopped one rail short of the row next to the partition's halo. That rail
  took its current along 0.018 um of M1 and M2 from the central channel, and
  the drop along it rose from 26 mV at x = 150 um to 256 mV at x = 70 um.
  The partitions' own nodes sat at 190 to 220 mV, since each partition's pins
  reached M9 only where an M9 strap crossed them.

The new grid
------------

- Every stack through M6 and M7 is one column of single cuts on a free M7
  track, at M6 tracks 1 and 3 of each group of four, so no supply shape on
  M6 or M7 is wider than one track or closer than 32 nm to a reserved band.
  The script stops the flow if one is (``FLW-0951``), and it did on a draft
  that left pdngen's pads in place (6,565 faults).
- The M5 straps repeat every 5.376 um, seven periods of the 768 nm that the
  M5 and reserved M7 tracks share, so each strap has a free M7 track near its
  centre. They now reach the edge rail next to each halo (172 strap ends).
- M8 repeats every 8.976 um, a sixteenth of the partition row pitch, so each
  horizontal channel has a strap of each net.
- Over each partition M8 carries 1.0 um straps every 4.096 um per net. A
  partition site is a VDD and a VSS strip on M7 over the partition's height,
  with a cut to every pin of its net and cuts into every M8 strap of its net.
  Sites stand in every tenth group of M7 tracks and in every group within
  2 um of the partition's middle, where sign-off's drop analysis draws the
  partition's current.
- M9 carries no signal and is filled with 2.0 um straps, one of each net
  every 6 um.

The floorplan of the new run (``build/t5``) reports::

  [INFO FLW-0943] 1095 M5 to M8 stacks redrawn as 1095 columns of 13188 cuts
  [INFO FLW-0948] 548 partition sites with 70144 cuts to pins and 140288 cuts to M8
  [INFO FLW-0953] 460 strap ends joined to strip straps with 3220 cuts, 564 left out
  [INFO FLW-0949] 172 M5 strap ends carried to the edge rail
  [INFO FLW-0950] supply M6 and M7 shapes: widest M6 0.032 um, widest M7 0.032 um, 0 within 32 nm of a reserved band

We estimated the drop with our own OpenROAD session on the first routed
top's placement, outside the repository: ideal sources at the bump pins,
80 mW per partition taken at its pins' middles as sign-off does, 38 mW of
top cells spread by area, and the extraction rules' resistance for every
layer (0.336 and 0.356 ohm a square on M8 and M9).

==================================  ===========  ===========
Estimate                            VDD          VSS
==================================  ===========  ===========
First grid                          22.8%        29.8%
New grid, 1.6 um M9 every 12.5 um   1.84%        3.25%
New grid, 2.0 um M9 every 6 um      1.64%        3.10%
==================================  ===========  ===========

The worst VSS node is then the middle of ``u_part0``, 21.7 mV, so the rest
lies in the partition sites and not in M9.

What it costs and what is open
------------------------------

- Each site takes two M7 tracks over the partition's height, about 8.4% of
  the free M7 tracks over a partition column.
- The kit's deck wants 1 um between M8 edges of 1 um or longer, so 564 of
  the partition straps' ends are not carried to a strip strap.
- KLayout's deck of the kit ran on three windows of supply shapes and
  partition pins alone, with no ``M6.W.2``, ``M7.W.2`` or V6 to V8 spacing
  marker. Sign-off's DRC has not run on a GDS with the new grid.
- Sign-off's drop check on the routed top with this grid read 3.49% on VSS
  and 1.99% on VDD (``runs/snapbuf_top_second_route.rst``), over the top's
  1.5% on both.
