Partition, first placement of the RTL
=====================================

This is the first run of ``make part-place`` on the partition RTL, with
``OUTSTANDING_READS`` at 16 and the committed outline of 114.048 um by
108.0 um. The run reached detailed placement. The floorplan check then failed
on utilization, and the slow corner misses its setup target on ``clk`` and on
the bound of the clock crossings.

Size
----

Synthesis gave 36,304 cells where the plan estimated 21,000. The scan swap then
turned 7,951 flops into ``SDFH`` cells and joined 143 clock gates to
``scan_en``. The registers by unit:

=========================  =========
Unit (instance prefix)     Registers
=========================  =========
``u_read.start_offsets``   1,792
``u_read.u_realigner``     1,303
``u_read.u_engine``        943
``u_read.u_window``        874
``u_read.u_output``        786
``u_write.u_axi_write``    645
=========================  =========

The floorplan check reads::

  utilization 79.7% (cells 5703 um2, macros 3927 um2, core 12079 um2)
  CHECK FAIL utilization 79.7% outside 50% to 60%

Placement still ran, because the density follows the cells' lower bound
(``PLACE_DENSITY_LB_ADDON``). Every other item of the floorplan check passed:
pin sides and layers, macro orientation, halos, the 422 reserved M6 tracks, the
supply straps and ``scan_en`` on every scan flop and clock gate. The stage
checks found no unconstrained endpoint, no SDC name that matches nothing, legal
macros and every supply pin connected.

Timing at the slow corner
-------------------------

Clocks are ideal and parasitics are estimated from placement.

===========================  =========  ==============
Group                        WNS (ps)   Target (ps)
===========================  =========  ==============
``clk``                      -153.1     -45
``mem_clk``                  +26.4      -62
crossing bound (909 ps)      -69.9      0
===========================  =========  ==============

TNS over all groups is -6,821 ps. The ten worst endpoints of ``clk`` and
of the crossing bound fail, and all of ``mem_clk`` passes.

The ``clk`` misses are all in ``part_multiplier``, first stage. Each
``nibble_product[k]`` is a 28x4 multiply with its own 32-bit carry chain in one
cycle, fed from ``u_read.u_window.coefficient``, whose fanout to all four products
takes three buffers. The worst path has 27 cells::

  u_read.u_window.coefficient[0]$_DFFE_PP_/CLK   0.0
  ... 3 buffers, 24 gates (MAJ, AO21, OA211, XNOR) ...
  u_read.u_window.u_multiplier.nibble_product[0][30]$_DFF_P_/D   1009.2
  slack (VIOLATED)   -153.1

Bits 27 to 31 of all four nibble products miss by 140 to 153 ps. Splitting the
stage (two 28x2 products, or a carry-save pair registered before the carry
chain) and a duplicated ``coefficient`` register would close it.

The crossing bound fails in ``part_read_engine``: a ``clk`` register,
``u_read.dump_valid_from_row``, enters a 45-bit subtraction in the
``mem_clk`` domain (``old_second_difference``, line 307) whose sign bit is
registered as ``check_old_second``. That is 25 cells of carry chain between
the two clocks::

  u_read.dump_valid_from_row[2]$_DFFE_PP_/CLK    0.0   (clk)
  ... 21 MAJ and AO cells ...
  u_read.u_engine.check_old_second$_DFF_P_/D    950.8  (mem_clk)
  max_delay 909.0, slack (VIOLATED) -69.9

The same applies to ``request_address[29..31]``, ``chunk[39..43]`` and
``desc_threshold``. A word that crosses should be registered in ``mem_clk``
before arithmetic uses it. The crossing check at sign-off will also want that.

Run time
--------

At ``NUM_CORES=4`` the stages took 11 min 40 s, global placement 4 min 8 s of
it. With the four checks the target took 13 min 26 s, over the 12 minutes that
the flow may take in CI.

Not run
-------

Hold, the fast corner, clock tree, routing and IR drop were not run. The
scan chains are not stitched, so SI is held on each flop's own output.
