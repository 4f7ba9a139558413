Partition flow bring-up on a placeholder netlist
================================================

We brought the partition flow up to global placement before the partition
units existed, on a placeholder netlist with the final ports, the nine macros
and about 14,000 cells. The netlist was never committed. Its figures only
served to find faults in the flow, and none of them describe the design.

Supply straps on M6
-------------------

The first power grid had M6 straps of one wire width on tracks 4n+1 and 4n+2,
so that they keep clear of the reserved tracks 4n. pdngen placed no via from
the 0.12 um M5 straps to them and trimmed every M6 strap as floating::

  [WARNING PDN-0110] No via inserted between M5 and M6 at (0.9720, 0.8800) - (1.0920, 0.9120) on VDD
  [ERROR PSM-0025] VSS does not contain any terminals

The kit's generated M5 to M6 via accepts only a 0.024 um M5 wire. A 0.16 um
M6 strap would take vias, but it needs 0.072 um to a chip wire on a reserved
track, and only 0.224 um lies between two reserved wires. The fix keeps the
thin M6 straps and adds narrow M5 straps halfway between the wide ones, which
take the vias. A second fault came from the order of the hooks: with the
reserved-track blockages in place before pdngen, it trimmed most M6 straps
against them. The blockages now follow the grid (``POST_PDN_TCL``).

=====================  ===================  =====================
Grid                   M6 straps per net    check_power_grid
=====================  ===================  =====================
first                  0                    PSM-0025, PSM-0069
narrow M5 via straps   53                   clean after placement
=====================  ===================  =====================

Tie cells at the macro pins
---------------------------

At the floorplan, check_power_grid reported 240 unconnected M1 shapes beside
the write FIFO. They were the TIEHI cells of the macros' write masks, which
``repair_tie_fanout`` leaves off the rows until detailed placement. The
floorplan stage now runs the check with ``-floorplanning``, and the placed
stage runs it in full.

Repair buffers without supplies
-------------------------------

The first placed database failed the stage check on 1,369 buffers from
``repair_design``, each with VDD and VSS on no net::

  CHECK FAIL supply pin place3495/VDD is not on a POWER net

ORFS runs ``global_connect`` only in the power-grid step. A hook after
detailed placement (``flow/common/supply_connect.tcl``) now connects them.

Not checked here
----------------

The placeholder's timing was not read, since its logic is not the design's.
Static IR drop of the thin M6 straps is left to sign-off.
