Partition sixth route
=====================

This is the first build of both levels by ``make signoff`` from one
committed state, with no stage copied or finished by hand. It ran from
commit 1001e46 in a checkout of its own, with empty default build folders,
as ``make signoff NUM_CORES=12 SIGNOFF_JOBS=8``. The partition's inputs are
those of commit 010b81c, which made three changes for this build.

- The window unit resets ``length_less_span`` (design review N10), for the
  four-state simulation of the fifth routes' netlists.
- ``make signoff`` finishes the top from its ECO round (``TOP_FINAL_FROM``
  now defaults to ``eco``) and builds the top on the partition's thread
  count. Before, it would have finished the top's route and skipped the round.
- The top's tree step moves far leaf drivers and buffers far flops (commit
  1001e46, top only).

After the build started, the reset tests found that a memory reset could
lose a trigger (design review N11), fixed at commit 37f845c. This partition
lacks that fix, so it is not the layout of record. It shows that the flow
rebuilds a partition that passes sign-off from a clean folder.

Route and ECO round
-------------------

Global routing ended without overflow, and the hook routed the trunk again::

  [INFO FLW-0998] 470 clock trunk nets routed again alone, guides 8119.9 um on M5-M6 and 3.2 um below

The detailed route went from 26,780 violations after its first pass to none
after its tenth, in 81.6 minutes at twelve threads with a peak of 19.8 GB.

The new RTL placed and routed with a worse setup path than the fifth route
(-42.7 ps at SS before the round, -12.9 ps there). The ECO round mended it.
Its table, from ``5_4_eco.log``::

  Scene    Item                       Before      After
  slow     Worst setup (ps)            -42.7       12.3
  slow     Worst hold (ps)              19.9       28.2
  slow     Slew violations                 3          0
  fast     Worst hold (ps)               1.6        8.7

The round split the far loads of three nets with eight buffers and put 44
delay buffers in front of 42 hold endpoints. It moved no clock leaf. Its
detailed route went from 6,290 violations to none in five passes, 37.7
minutes, with a peak of 20.6 GB.

Sign-off
--------

We ran every check but the function checks on the RTL (``bench``,
``coverage``, ``mutants``), which CI runs, in
``build/signoff/snapbuf_part_s11early``, from the same checkout::

  PASS  slack        36 of 36 items passed, 2338 s
  PASS  clocks       16 of 16 items passed, 3080 s
  PASS  drc          3 of 3 items passed, 4008 s
  PASS  gatesim      24 of 24 items passed, 4044 s
  SIGNOFF PARTIAL snapbuf_part (not signed off): 25 passed; not applicable: frozen, antenna, rebuilt, levels, faults; not run: bench, coverage, mutants, record

================================  ======================  ======================
Item                              Fifth route (p9)        Sixth route
================================  ======================  ======================
Setup at SS (ps)                  16.8                    16.4
Hold at FF (ps)                   6.7                     7.3
Mean clock arrival at SS (ps)     218.8                   207.0
Clock skew (ps)                   42.2                    30.7
Static IR drop                    0.839%                  0.839%
Placed cells                      41,537                  41,729
Rule report, trunk violations     84                      70
================================  ======================  ======================

Own checks
----------

- The design targets pass at the final stage (``scripts/design_targets.tcl``).
- The four-state simulation of this partition's final netlist with the top's
  netlist of its fifth route and ECO rounds passes
  (``build/lead/s11/own_part``), where the fifth routes' netlists reported 36
  control ports unknown.
- The rule report fails on the trunk layers alone, with 70 violations. The
  20 that it lists are short steps on M2, M3 and M4, on leaf, gated and delay
  nets that the report counts as trunk. Wire by layer::

    RULE clock trunks: wire by layer M2 189.585 um, M3 273.690 um, M4 236.511 um, M5 3453.384 um, M6 4170.960 um, pin access 658.647 um

Not checked
-----------

- The scan shift simulation of this partition did not run.
- The function checks ran on the RTL in CI, not in this sign-off run.
