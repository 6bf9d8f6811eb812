Core reset buffer tree
======================

Run rst-tree-1 tries a planned buffer tree for the top's core reset on a
copy of clean-10's top (runs/clean_build.rst), from its ``5_4_timed.odb``,
at four threads. The stages after it ran by hand with the flow's own
scripts and environment: detailed placement, global route, the tree stage,
the shift-mode hold stage, the diodes and the routing stage. The ECO
passes, the final stage and the sign-off were not run with the tree.
Before the tree, the same stages rerun from ``5_4_timed.odb`` repeated
clean-10's ``6_place`` and ``7_grt`` logs line for line.

The net
-------

At clean-10's ``6_place`` the core reset (``core_rst_n``, driven by
``_32645_``, an ``sg13g2_o21ai_1`` that joins the synchronizer's output
with the test-mode bypass from ``rst_ni``) reaches 1,604 pins: 1,481
asynchronous clears of scan flops, the four partitions' ``rst_ni``, and
119 gates. Timing-driven global placement put 261 buffers on it (254
``sg13g2_buf_1``, 2 ``buf_2``, 3 ``buf_4``, 2 ``buf_8``), up to seven deep
and with a fanout of up to 9; the later repair stages do not touch them.
The worst slew is 2.216 ns, at the first buffer behind the ``o21ai_1``,
which drives eight loads.

The tree
--------

``flow/nce_top/reset_tree.tcl`` walks the buffers below ``core_rst_n``,
removes exactly those (it stops unless every name matches and the design's
buffer count falls by their number: its first version passed the list as
one argument, ``remove_buffers`` matched nothing and took all 6,428
buffers, and this check stopped the script before the database was
written), and then builds the tree from the sinks up: recursive bisection
into groups of at most eight, one buffer at each group's centre.

::

    buffers in the design: 6428 before, 6167 after removing 261
    level 1: 201 sg13g2_buf_4, reset net drives 201 pins
    level 2: 26 sg13g2_buf_8, reset net drives 26 pins
    level 3: 4 sg13g2_buf_16, reset net drives 4 pins
    level 4: 1 sg13g2_buf_16, reset net drives 1 pins
    after root core_rst_n: sinks 1604, buffers 232 (...), buffer area 3758 um2, max buffer depth 4, max fanout 8
    after worst slew 0.456 ns at reset_tree_3_221032/A

Every sink now sits four buffers below the driver, and the same 1,604
pins are driven.

Figures
-------

Slow corner, mode ``func``; recovery is the worst slack of the recovery
checks timed from the synchronizer's ``u_core_reset.second_q``, with
estimated wires at placement and global route and the stage's own
extraction after routing. The paths from the ``rst_ni`` port through the
bypass (its ``set_max_delay``) read +0.403 against +5.853 at placement,
-0.507 against +5.645 at global route and -0.060 against +4.392 after
routing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Recovery, clean-10
     - Recovery, tree
     - WNS / TNS (ns), clean-10
     - WNS / TNS (ns), tree
     - Global-route overflow, clean-10 / tree
   * - detailed placement
     - +0.577
     - +6.491
     - 0 / 0
     - 0 / 0
     - 
   * - global route
     - -1.287 (64 sinks)
     - +5.669
     - -3.246 / -243.848 (reset sinks -43.881)
     - -2.764 / -51.723 (reset sinks 0)
     - 28 / 0 tracks
   * - after the tree and its repair
     - +0.771
     - +6.032
     - 0 / 0
     - 0 / -0.064
     - 
   * - routing stage, extracted
     - +0.062
     - +4.701
     - -1.939 / -111.452
     - -1.350 / -13.133
     - 

The record of ant-route-1 (runs/clean_build.rst) put that stage's
-1.939 ns on a recovery path of the core reset. Read on clean-10's
routing-stage database, which repeats ant-route-1's, the -1.939 ns path
runs from ``out_groups[2]`` to ``perf_cycles_q[14]``, and the recovery
checks meet by +0.062 ns; the earlier attribution was not checked again.

Removal at the fast corner after routing was +0.588 ns in clean-10 and
+0.601 ns with the tree. The tree costs 1,806 um2 of buffers, and the
routed wire length fell from 4.95e6 to 4.90e6 um; the routing stage left
20 antenna nets against 30. One antenna diode at the routing stage gave a
leaf net of the tree a ninth load, over the Liberty fanout limit of 8.

What this does not show: each figure comes from one run, so the gains on
paths other than the reset (at global route and after routing) may be in
part route-to-route variation; the ECO passes, the final stage, the
sign-off and mode ``shift`` on its own were not run with the tree. The tree
is not yet a stage of the Makefile, and no clean build has run it, so the
core reset in the release build still reaches its sinks through the
placer's ``sg13g2_buf_1`` chains.
