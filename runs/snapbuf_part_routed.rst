Partition to GDS and the first whole sign-off runs
==================================================

With the clock tree and routing fixes of the previous record, the partition
routed to GDS, and we ran ``signoff run signoff/snapbuf_part.toml`` whole for
the first time. Two routed partitions were made from the same RTL.

- A trial, routed before we saw that the partition had no M6 supply straps.
  Detailed routing ended with no violation after eight iterations. Its
  sign-off run (``--out build/signoff_trial/snapbuf_part``) showed the missing
  supply pins and every other failure below.
- The run of record, with the M6 straps of ``post_pdn.tcl`` and the supply
  connection after repair. Its whole sign-off run (``--record``, default out
  folder) ended ``SIGNOFF FAIL`` on ``ir`` alone, with gate-level simulation,
  the RTL comparison, structure, slack, clocks and electrical open on the
  pending list.

Missing supply straps
---------------------

The trial's sign-off run failed ``grid``, ``ir`` and ``lvs`` on the supplies::

  fail opens: 2 of 48635 nets open: VSS (port VSS with no placed shape does not
  reach _35690_/VSS), VDD (port VDD with no placed shape does not reach ...)
  error drop/VDD: VDD has no block pin and no power.sources

The partition's M6 straps had never been built. pdngen reported PDN-0110 (no
via between M5 and M6) at all 1,001 crossings and dropped the straps, and the
LEF of the earlier abstract had empty VDD and VSS ports. With M6 straps of
0.288 um, pdngen inserted the vias, so the narrow strap is the cause. The
reserved tracks leave no room for a wider one (the next width in the kit's
width table, 0.16 um, needs 0.072 um of spacing). ``post_pdn.tcl`` now draws
64 straps a net on tracks 32n+13 and 32n+14 with the kit's ``VIA56`` to the
narrow M5 straps (3,264 vias a net), and makes each strap a supply pin.

The route stage's own check also failed on the trial, on 214 cells of the
repair at global routing and on 66,350 fillers without supply connections.
``routing.mk`` now runs the supply connection after both steps.

Results
-------

Figures are sign-off's, from the two runs' ``report.json``, and the rule
report and design targets are ``scripts/rule_report.tcl`` and
``scripts/design_targets.tcl`` on each final database.

=======================================  ==================  ==================
Item                                     Trial               With straps
=======================================  ==================  ==================
Detailed route violations                0                   0
Core utilization                         60.0%               60.0%
Setup at SS, func (ps)                   -18.6               -0.5
Hold at FF, func (ps)                    +1.9                +3.2
Power on the workload (mW)               80.5                80.5
Static IR drop, VDD and VSS              no supply pins      1.28%, 1.23%
``grid``, ``lvs``                        fail, fail          pass, pass
``crossings``                            fail (no entries)   pass
SLVT share of logic cells                not run             4.2%
Clock trunk wire off M5 and M6 (um)      1,032               1,167
Padding, reserved-track violations       0, 0                0, 0
Verdict                                  SIGNOFF FAIL        SIGNOFF FAIL (ir)
=======================================  ==================  ==================

The run with straps passed lock, design, size, bench, placement, coverage,
crossings, equiv, grid, parasitics, corners, lvs, power, exceptions,
constrained, sdc, macros, drc, mutants and routing. The open checks failed as
on the trial, with ``dump_data`` now 0.5 ps short on 2 endpoints, 33 clock
pins over the slew limit and four scan ports without a buffer. It failed
``ir``, which the pending list did not hold when the run started::

  fail drop/VDD: 1.2829 % (at most 1), 8.98 mV at
  u_write.u_write_fifo.u_regfile.g_half[1].u_macro (30.9, 20.4)

The current enters at the 64 M6 pins of each net and reaches the rails
through the 0.024 um M5 straps alone, with one single-cut ``VIA56`` at each
crossing. More narrow M5 straps under each M6 pair, or a second cut where the
via allows one, are the next step.

Findings
--------

These come from the trial's sign-off run, and each stands in
``signoff/pending`` unless the run of record cleared it.

- **Gate-level simulation.** Every partition bench run fails on the
  synthesized netlist and on the final one, from every start state, at the
  first write::

    ERROR 1000: write to 00000000 on channel 0 is no ring slot of a recent bank

  The RTL passes the same runs. The ``rtl`` check agrees that synthesis
  changed the function: 392 of 504 outputs and 2,858 of 8,202 registers'
  next states differ from the RTL, the first being ``complete_row``, while
  ``equiv`` proves the layout equal to the synthesized netlist. Synthesis
  without the clock-gating pass fails the same way in gate-level simulation,
  so the gates are not the cause. We have not found it yet, and it may call
  for an RTL change.
- **Crossings.** The 2,899 crossings had no ``[[crossing]]`` entry. The
  configuration now lists 9 synchronisers, 4 qualified words and 2 resets,
  and the check passes on the trial's netlist. The first stages of the
  full, free, start and done toggle synchronizers are cleared by
  ``part_ready`` or ``mem_clear``, which the entries name under
  ``gated_by``.
- **Output timing.** ``dump_data`` misses its 430 ps budget at SS by up to
  18.6 ps (41 of 464 endpoints, 333 ps in all), from the output stage's
  ``second_half`` register through the dump mux. Every internal path meets
  setup and hold in both modes at all three corners, with 1.9 ps of hold
  margin at FF.
- **Clock slew.** 36 of 8,251 clock pins exceed the 60 ps slew limit at TT,
  the worst 91.7 ps at ``u_mem_reset.stage1``.
- **Port buffers.** ``scan_in[3]``, ``scan_out[0]`` and ``scan_out[4]`` meet a
  flop directly. The chains are stitched after the port buffers go in, and
  repair removed three of them.
- **Allowed constant outputs.** ``axi_awaddr[0]`` to ``[5]`` are listed as
  constant, but synthesis keeps their flops, so the list matches nothing
  there.

Coverage (100% of lines and branches), the bench, mutants (29 of 30, 16 of
20), equivalence, placement, macros, routing (0 router violations), DRC (no
judged marker on the 40 windows drawn), power (80.5 mW) and the constraint
checks passed.

Not checked
-----------

- The partition's views from the routed database. The top still reads views
  of the clock tree database, so nothing at the top rests on this layout.
- Flat timing and the IR split, which need a routed top.
- ``make part-final`` end to end. The route stage's own check failed on the
  66,331 fillers, which the flow writes before the hook after the filler step
  runs, so we made the final database of both runs with the flow's
  ``do-finish do-gds`` by hand. The check now judges the database before the
  fillers (it passes on this run's), and the final step connects them, but
  the flow has not been rerun through ``make`` since.
