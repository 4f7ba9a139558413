Partition outline from the synthesized area
===========================================

The first placement of the RTL ran at 79.7% utilization in the outline of
114.048 um by 108.0 um, which the plan had sized for 21,000 cells. Synthesis
now gives 37,953. We now size the outline from the netlist, so that it
follows the RTL as the RTL changes.

Derivation
----------

``flow/snapbuf_part/outline.tcl`` runs before the floorplan is initialized
(``PRE_FLOORPLAN_TCL``) and sets ``DIE_AREA`` and ``CORE_AREA`` from the
netlist in the database:

- It adds up the area of every instance. Each ``DFFHQN`` counts at the area of
  its ``SDFH`` twin, because the scan swap replaces it one for one right after
  the floorplan.
- The core must hold standard cells and macros at 54%, the starting
  utilization of the specification.
- The outline keeps the shape of the first one (width over height 1.056), for
  which the top's two columns of four, its channels and its strips were laid
  out. The core keeps two rows (0.54 um) of margin on every side.
- The width is rounded to 0.432 um, the common multiple of the 0.054 um site
  and the 0.048 um M5 pitch. The height is rounded to 2.16 um, the common
  multiple of the 0.27 um row and the 0.048 um M4 pitch.
- The reserved M6 tracks are counted from the die's own track grid, so one
  track in four stays reserved for any height. The top keeps their phase by
  placing the partition at a multiple of 0.768 um, as before.

On the current RTL the hook reads::

  [INFO FLW-0904] Outline 139.104 by 131.760 um from cells 5817 um2 and macros 3927 um2, core 18037 um2, start utilization 54.0%.

Taps and placement repair then bring the floorplan check to::

  utilization 54.7% (cells 5931 um2, macros 3927 um2, core 18037 um2)

The outline follows the RTL in steps of the two grids. While the RTL owners
changed the read path during this work, the hook gave 137.808 um by 129.6 um,
138.672 um by 131.76 um and the outline above.

Macro placement
---------------

The macros keep the places that the data flow gives them. Staging runs along
the south edge, 6.48 um up, in two facing pairs. The write FIFO and the return
buffer stand at the west (outer) edge, the return buffer 4.32 um above the
FIFO. The coefficient memory stands against the inner edge at 70% of the
height, near the window unit. Only the coefficient memory moves with the
outline, and ``macros.tcl`` now takes the FIFO height, the coefficient width
and the die size from the database.

Results
-------

=============================  ======================  ======================
Item                           Committed outline       Derived outline
=============================  ======================  ======================
Outline (um)                   114.048 by 108.0        139.104 by 131.76
Core (um2)                     12,079                  18,037
Utilization at placement       79.7%                   54.7%
Floorplan check                fails on utilization    passes
Reserved M6 tracks             422                     515
=============================  ======================  ======================

Every other item of the floorplan check still passes: pin sides and layers,
macro orientation toward the channels, halos, the reserved tracks, the supply
straps and ``scan_en`` on all 8,251 scan flops and 128 clock gates.

The top reads the partition's size from its LEF, so its grid follows. Its
outline grows with the partition, by about 4 times 23.8 um in height and 2
times 25.1 um in width.

Not checked
-----------

Global routing congestion of the larger outline was not run. The routing
channels at the macro pins keep their widths, so the pin access is unchanged.
