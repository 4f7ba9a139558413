Coverage
========

Sign-off asks that the bench runs together reach 90% of the RTL's lines and
branches at each level. We ran ``signoff run signoff/NAME.toml --only coverage``
for the partition and the top on the benches of commit ae70199, and again after
the bench changes below. Both levels were already above the bar, and five
points were left at each.

The report named these lines::

   rtl/part_read_engine.sv:281   part_read_engine  case   default: walk_state <= WALK_IDLE;
   rtl/part_realigner.sv:367     part_realigner    elsif  end else if (flushing && flush_zero) begin
   rtl/part_realigner.sv:400     part_realigner    case   default: state <= IDLE;
   rtl/part_window.sv:371        part_window       case   default: state <= IDLE;
   rtl/top_south_strip.sv:104    top_south_strip   else   end else if (opcode == OPCODE_COEF) begin

The last one shows only at the top, and the second line of the realigner point
is its body.

What we changed
---------------

- The decoder's final ``else`` is taken by a packet with an unknown opcode or a
  field out of range, and no bench sent one. The ``config_race`` run now sends
  opcodes 0x00, 0x05 and 0xFF, geometry packets with ring lengths of 2^5 and
  2^21 rows and window packets of 0, 12 and 264 samples, then checks a dump
  against the settings in force before them. The benches ignore such packets
  in their own record of the ring, and the partition bench does not pass them
  on, as the top does not. A copy of the decoder that takes any window length
  up to 256 fails the run with ``partition 7 header L 12, expected 32``.
- The realigner's flush starts on a beat that needs no read only when the
  output is stopped right behind a beat that completes its reads. In the
  ``mem_reset`` run the dump held at the output during a memory reset now has
  even starts in every lane and an even trigger time, so in the partition
  bench the second of the two beats in flight is such a beat.
- The three ``default`` arms of state machines cannot be reached. We excluded
  them in both sign-off configurations, with the reasons in the table below.

================  ====================================  ======================================================
Module            Line                                  Reason
================  ====================================  ======================================================
part_read_engine  ``default: walk_state <= WALK_IDLE``  11 of 16 codes used, reset to WALK_IDLE, only named states assigned
part_realigner    ``default: state <= IDLE``            7 of 8 codes used, reset to IDLE, only named states assigned
part_window       ``default: state <= IDLE``            8 of 16 codes used, reset to IDLE, only named states assigned
================  ====================================  ======================================================

Results
-------

==========  =========================  =========================
Level       Before (lines, branches)   After (lines, branches)
==========  =========================  =========================
partition   99.50% (993 of 998),       100% (995 of 995),
            99.15% (469 of 473)        100% (470 of 470)
top         99.58% (1,189 of 1,194),   100% (1,191 of 1,191),
            99.13% (567 of 572)        100% (569 of 569)
==========  =========================  =========================

The after figures come from the function checks of the CI script, run with
three cores::

   PASS  coverage     6 of 6 items passed, 322 s
   lines 100 % (at least 90), 1191 of 1191 covered
   branches 100 % (at least 90), 569 of 569 covered

Coverage in CI
--------------

``scripts/ci_checks.sh`` now adds ``coverage`` to the two ``signoff run``
calls of its function steps, so each level still takes one invocation, with
its summary line and pass or fail as before. The function steps, run alone on three cores (the CI
script gives sign-off four and runs them beside the layout steps), took these
times.

=======================  ==========
Step                     Seconds
=======================  ==========
lock                     1
part-function            534
top-function             1,964
model-compare            102
port-latency             27
four-state               10
floorplan-check-fails    15
total                    2,653
=======================  ==========

The top's function step is the long pole, and its mutants check takes nearly
all of it. The same step without coverage took 2,150 s, so coverage adds
nothing that we can measure beside the mutants on a shared machine. The bench
changes of this round add about 5% to the top bench's simulated cycles, from
924,671 to 974,002 over the twelve runs. The function steps alone therefore
take longer than the 20 minutes that CI aims at, and the mutant runs of the
top are what would have to shrink.

After the N6 fix
----------------

The head pointer copies and the N6 fix add points at both levels, and both
levels stay at 100%. We ran ``signoff run signoff/NAME.toml --only
design,bench,coverage,mutants -j 2`` on a clean clone of commit 50c5b3d.

==========  ==========================  ==========================
Level       Before (lines, branches)    After (lines, branches)
==========  ==========================  ==========================
partition   995 of 995, 470 of 470      1,003 of 1,003, 473 of 473
top         1,191 of 1,191, 569 of 569  1,199 of 1,199, 572 of 572
==========  ==========================  ==========================

The reset tests and the N6 cases add 2.9% to the top bench's simulated
cycles, from 974,002 at 69fb6b0 to 1,002,163 over the twelve runs, and the
partition's go from 907,904 to 944,319. Most of it is the sweep of both
resets over eight cycles after a bank end, where it had three. The two steps
took 653 s and 2,493 s on two cores beside other runs, which does not compare
with the three-core figures above. We did not run the CI script itself.

What the figures do not say
---------------------------

Line and branch coverage says nothing about conditions within an expression or
about the values that a line saw. The partition bench runs one partition
(``part_id`` 5), and the top bench runs all eight with the same stimulus on
each lane.
