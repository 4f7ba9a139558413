Flat timing on the first routed top
===================================

We ran ``scripts/flat_timing.sh build/signoff/snapbuf build/signoff/snapbuf_part``
on the sign-off folders of the first routed top and the partition's second
route. Until this run every session stopped in ``sta`` with a segfault at the
first timing update, so no flat slack and no clock target had been read.

Cause
-----

The top's SDC counts each memory channel from the clock pin of its partition
(``-reference_pin u_partN/mem_clk``). In the flat design that pin is
hierarchical and has no vertex in the timing graph. OpenSTA 3.1.0 takes the
reference pin's arrival from its vertex, so the first update crashes. A small
design of five cells with one sub-block crashed in the same way in ``sta`` and
in ``openroad``, and only with the reference on a hierarchical pin. The trace
from ``openroad`` ends in ``sta::Search::seedInputDelayArrival``. The same
sessions without parasitics crashed at the same address, and one session
peaks at 5.6 GB, so neither parasitics nor memory were the cause.

Fix
---

``flat_timing.tcl`` now moves each hierarchical reference pin to the cell
input inside the partition that the clock reaches first from that pin, before
the SDC is read. The SDC file is unchanged. Each ``u_partN/mem_clk`` feeds
``delaybuf_9_mem_clk/A`` and ``clkbuf_0_mem_clk/A``, and the first is about
6 ps earlier::

  FLAT func SS: reference u_part0/mem_clk taken at u_part0/delaybuf_9_mem_clk/A 443.8 ps, not u_part0/clkbuf_0_mem_clk/A 449.9 ps

The reference then carries the partition's own wire from its pin, which the
top's view of the partition leaves out. Taking the other input would make the
channel budgets about 6 ps easier (``scan_out[62]`` at -311.5 ps instead of
-317.8 ps). ``flat_timing.sh`` also keeps each session's exit status and fails
a session that did not end with 0, so a crash after a ``FLAT PASS`` line can no
longer pass. With the SPEF files removed all four sessions say ``cannot run``,
and a stand-in ``sta`` that prints ``FLAT PASS`` and then segfaults gives
``ended with status 139``. Both runs exit with 1.

Results
-------

=================  ===============================  ==============================  ======
Session            Setup WNS, TNS, endpoints        Hold WNS, TNS, endpoints        Time
=================  ===============================  ==============================  ======
``func`` SS        -912.6 ps, -241,333.1 ps, 2,056  -342.6 ps, -19,178.1 ps, 653    702 s
``shift`` SS       230.2 ps, 0, 0                   -56.8 ps, -3,619.7 ps, 130      520 s
``func`` FF        -372.8 ps, -7,598.5 ps, 76       -374.9 ps, -88,441.9 ps, 3,180  602 s
``shift`` FF       395.5 ps, 0, 0                   -110.7 ps, -31,993.2 ps, 861    485 s
=================  ===============================  ==============================  ======

The worst ``func`` paths are the top's own and match its sign-off run
(-912.6 ps setup at SS, -342.6 ps hold at SS, -372.8 ps and -374.9 ps at FF).
The clock targets from the ``func`` SS session::

  CLOCK clk: 58320 sinks, insertion 999.1 ps at chain_data[1352]$_DFFE_PP_/CLK, earliest 531.9 ps at chain_data[1419]$_DFFE_PP_/CLK, skew 467.2 ps
  CLOCK mem_clk: 17352 sinks, insertion 803.7 ps at u_part0/u_read.u_engine.threshold_queue[3][13]$_DFFE_PP_/CLK, earliest 545.9 ps at u_part3/u_write.fifo_read_beat[0]$_SDFFE_PP0P_/CLK, skew 257.8 ps
  CLOCK TARGETS FAIL clk insertion 999.1 ps, clk skew 467.2 ps, mem_clk insertion 803.7 ps, mem_clk skew 257.8 ps

The partitions' ``clk`` sinks lie between 721.2 and 876.2 ps and the top's
between 531.9 and 999.1 ps. ``mem_clk`` reaches ``u_part2`` to ``u_part5`` at
545.9 to 648.9 ps and ``u_part0`` at up to 803.7 ps. The top has a stock tree
without the H-tree of the plan, which accounts for most of the spread.

What is left
------------

- The check fails on the design, on every session's hold and on ``func``
  setup at both corners, and on all four clock targets.
- The mapping of a reference pin relies on the partition's net carrying the
  port's name, as in these netlists. A reference pin that feeds no cell stops
  the session as ``cannot run``.
- OpenSTA also crashes on an arrival query before the first timing update, so
  the script runs one update before it ranks the inputs.
- ``sta`` reads its script while it runs, so an edit to ``flat_timing.tcl``
  during a run spoils that run.
