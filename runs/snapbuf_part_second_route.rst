Partition second route and the ECO round
========================================

The first routed partition (record Partition to GDS and the first whole
sign-off runs) left gate-level simulation, the RTL comparison, IR drop, port
buffers, clock slew and a dump output open. This run takes the partition from
the changed RTL through routing again, on ten threads, and then tries to
repair the routed layout in an ECO round. The routed layout had a whole
sign-off run. The ECO round did not finish.

Causes and fixes
----------------

- Gate-level simulation. Every netlist run failed once with ``write to
  00000000``. The RTL failed the same way from a random start state, and the
  write was the bench's. The memory model's ``write_done`` had no start value,
  and the bench's address check read it at the first memory edge, while reset
  was still low. The model now starts it low, and ``tests/power_up/run.sh``
  runs every partition test from random and all-ones states in CI.
- RTL comparison. Synthesis merged ``complete_row`` into the read port of
  ``queue_row``, widened the realigner's words, recoded the clear handshake's
  state and merged or tied registers without reset, so 193 RTL registers had
  no partner. ``flow/common/synth.tcl`` now maps small arrays to named flops
  first and runs the coarse steps without state recoding and with
  ``-keepdc``. Synthesis gives 38,146 cells, 9,134 um2.
- Constant address bits. ``axi_araddr[6:0]`` and ``axi_awaddr[5:0]`` are tied
  to zero in the RTL, since bursts start on chunk and row boundaries. With
  ``-keepdc`` their flops had stayed.
- Four-state netlist run (design review N7). ``complete_row`` and the
  realigner's positions reset now, and the run of the synthesized partition
  netlist with the top's passes.
- IR drop. Two narrow M5 straps in each gap between wide ones double the
  ``VIA56`` count to 6,528 a net, with no extra M6 track.
- Port buffers. The scan stitch gave the chain ports no buffer at all. Each
  scan port now meets a buffer beside its pin, and the short net between them
  is kept from repair.
- Clock slew. Leaf clusters of at most 16 sinks within 25 um, in place of the
  builder's 20 within 50 um.
- Clock layers. ``MIN_CLK_ROUTING_LAYER`` is not read by this flow, so clock
  nets had been routed on any layer. The hook before global routing sets M5
  and M6 for them.
- Output budget. Repair aims 5 ps past zero setup slack.

Second route
------------

Detailed routing ended with no violation after 1 h 28 min. The whole sign-off
run on it (``--record``) passed ``gatesim`` (all 24
netlist runs), ``rtl``, ``structure``, ``ir`` (0.84%), ``drc``, ``lvs``,
``crossings`` and ``mutants``, so their pending rows went. It failed on
timing and slew::

  fail slew/func/SS: 114 pins over; worst _41123_/A 0.448 ns (at most 0.32)
  fail setup/func/SS: -0.014083 ns (at least 0), axi_bvalid to complete_row[39]$_SDFFE_PN0P_/D
  fail hold/func/FF: -0.010775 ns (at least 0), scan_in[3] to u_read.start_offsets[290]$_DFFE_PP_/SI
  fail output_setup/func/SS: -0.025713 ns (at least 0), u_read.u_output.second_half$_SDFFE_PN0P_/QN to dump_data[127]
  fail slew/func/TT: 120.61 ps (at most 60), u_write.fifo_read_beat[0]$_SDFFE_PP0P_/CLK; 1 of 8361 pins over

The 114 slew misses are the loads of one net, a ``BUFx24`` driving 117
gates. The flow had seen none of it. Read in OpenROAD straight after
``extract_parasitics``, that net's slew was 63 ps. The same parasitics
written to a SPEF and read back gave 448 ps, as sign-off reports, and setup
went from +84 ps to -9 ps. The in-memory result of extraction is therefore not
what timing should read. The clock pin of ``fifo_read_beat[0]`` hangs on a
net above the leaf level, 35 um from its driver.

ECO round
---------

``flow/snapbuf_part/eco.tcl`` (target ``part-eco``) reads the routed layout,
extracts with the platform's cut resistances, writes and reads the SPEF, and
reads the committed SDC with the tree built. It read the layout as sign-off
did::

  ECO before: setup -9.4 ps, hold -5.2 ps, slew violations 114

It gives each flop on a clock trunk a clock buffer of its own (two flops),
then repairs slew (8 buffers in 9 nets), setup with 10 ps of margin (109
cells resized, most to a lower Vt) and hold with 5 ps (17 buffers). A hold
margin of 15 ps had asked for buffers at 3,918 endpoints, most of them scan
inputs.

Detailed routing from the new guides over the old wires routed every net
again (652,669 violations half way through the first pass), so the round
destroys every signal wire and routes the block again in full. That route
ended with no violation after 1 h 23 min::

  [INFO DRT-0199]   Number of violations = 0.
  Error: eco.tcl, 119 eco.tcl: nets left unrouted after the ECO

The routed check after it then stopped the round before anything was
written, and its log does not name the nets. The script now writes the
routed database first and names them. ``part-final`` no longer waits for
the round, and the layout of record stays the second route.

The flow's stage hashes include ``flow/flow.mk``, and adding the stage to it
would have rerun the partition from synthesis. The round was therefore run
with the stage's own commands.

Results
-------

``snapbuf_part_second_route.png`` shows the routed metal, M2 to M9, drawn
from the GDS by ``flow/snapbuf/routed_image.py``. Figures are sign-off's, from the whole run on the second route, against the
run of record of the previous record.

=======================================  ==================  ==================
Item                                     First route         Second route
=======================================  ==================  ==================
Synthesized cells                        38,100              38,137
Placed cells                             48,539              48,891
Core utilization                         60.0%               60.2%
Setup at SS, func (ps)                   -0.5                -25.7
Hold, worst corner (ps)                  +3.2                -10.8
Slew misses at SS                        0                   114
Clock pins over 60 ps at TT              33                  1
Mean clock arrival at SS (ps)            not recorded        268 (clk), 273 (mem_clk)
Static IR drop                           1.28%               0.84%
Power on the workload (mW)               80.5                80.3
Detailed route violations, DRC           0, 0                0, 0
``gatesim``, ``rtl``                     fail, fail          pass, pass
Clock trunk wire off M5 and M6 (um)      1,167               1,120
=======================================  ==================  ==================

Not run or failed
-----------------

- The ECO round stopped at its routed check, so setup, hold, the slew of one
  net and one clock pin stay open in ``signoff/pending``.
- The partition views were written again by the changed abstract script
  after the top's last run, which used the views from before that change.
- The clock trunk wire on M2 to M4 was read with ``scripts/rule_report.tcl``.
  Global routing kept trunk nets on M5 and M6, and the detailed router left
  its guides for the rest.
