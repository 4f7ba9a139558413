Top flow bring-up on a stand-in partition
=========================================

We brought the top through placement before the partition had views of its
own, on a stand-in abstract of 114.048 um by 108 um with the partition's ports
on their planned edges, M6 supply straps, and Liberty arcs of fixed value
(40 ps setup, 90 ps clock to output). The top netlist was the top RTL as it
stood. The stand-in was never committed, and every timing figure below rests on
it, so all of them are estimates.

Memory channel pins at one height
---------------------------------

The first floorplan asked for every ``axi2_*`` pin at the same height, and the
pin placer spread them itself::

  [INFO PPL-0070] Pin axi2_wdata[6] placed at (0.12um, 157.31um) instead of (0.00um, 156.00um).

ORFS sources the pin hook inside a procedure. The pin procedures read the track
grid through ``global``, and found the database-unit values that the partition
script had left at global scope. The grid now sits in one global array, and
each memory channel pin lies level with the partition pin that it feeds.

Scan inputs on the wrong clock
------------------------------

The first placed run ended at -781 ps, on ``scan_in[55]`` into ``u_part6``.
The constraints give chains 6 and 7 of each partition the memory clock, as the
interface note says, while the stand-in timed every scan pin on ``clk``. The
stand-in was corrected, and the constraints stayed as they are.

An unbuffered scan enable
-------------------------

The global route of that run reported::

  [WARNING GRT-0281] Net scan_en has a large fanout of 8173 terminals.

The case analysis that holds ``scan_en`` at 0 kept ``repair_design`` off the
net, so the whole fanout hung on one port buffer. The flow now reads the
constraints without a sign-off mode and leaves ``scan_en`` free, with a zero
input delay, while each sign-off mode still holds it.

Stage check
-----------

The partition's stage check, run on the placed top, found the port and repair
buffers without supplies and the two reset pins without an input delay, which
``check_setup`` counts as 17 unconstrained endpoints. The top now joins the
supplies after detailed placement, and each reset pin has a zero input delay
beside its ``set_max_delay``. The check then passed::

  CHECK PASS place

=======================  =========  =========  =========  =========  =============
Run                      WNS (ps)   TNS (ps)   Hold (ps)  Overflow   Cells placed
=======================  =========  =========  =========  =========  =============
first                    -781       -23,014    not read   0          29,547
stand-in corrected       -3.8       -3.8       -3.1       0          29,770
scan enable, supplies    +34.0      0          -3.1       0          29,908
=======================  =========  =========  =========  =========  =============

Hold is read with ideal clocks before the tree, at the fast corner. Overflow is
that of the global route of the placed top. The worst setup path of the second
run ends at ``trig_ready``, which the north strip's reset synchronizer gates
through three buffers and a NOR gate.

Global route over the partitions
--------------------------------

The global route found no overflow, yet it put only one M7 guide over a
partition. A route of 100 nets on the placed top, with three versions of the
abstract, showed why. GRT counts M7 as full over a block that has an M6
obstruction, while M7 is the top layer of the route::

  abstract as written          M6 9/9  M7 9/9   (usage/capacity of one gcell)
  no M6 obstruction            M6 7/9  M7 3/9
  no supply pins               M6 9/9  M7 9/9

So the top's buses now cross the rows of partitions through the channels and
the outer margins, not over the partitions on M7 as planned. Taking the M6
obstruction out of the abstract would open M6 inside the partition to the top,
so it needs a blockage of the top's own in its place. That is not done yet.

Not checked here
----------------

The stand-in's timing arcs are not the partition's, so neither run says
anything about the paths into and out of the partitions. Clock tree, hold
repair and detailed routing were not run.
