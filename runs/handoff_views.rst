Hand-off views
==============

Runs views-1 and views-2, on the final databases of part-signoff-6 and
top-final-1, copied into an empty build folder. They make the top's
abstract and timing views, a SPEF of each corner for both levels, and
``make handoff`` with its checks. Each check was also run on a bad input.

The checks
----------

``flow/check_abstract.py`` reads each level's LEF and GDS with KLayout's
Python module. It holds the outline, every signal pin (name, layer and
rectangle under its GDS label), the supply pins of each layer, the set of
blocked layers, and every drawn shape of the GDS, the cells' and SRAMs'
included, which must lie under an obstruction or a pin of its layer.

``flow/timing_view_reference.tcl`` times each level's netlist with the SPEF
of one corner in sta, in mode func under the conditions in which the views
are written (no driving cells, the test controls released, no derates, port
delays or external loads). It writes the setup and hold constraint of every
input on each clock, every output's clock-to-output and each clock's
earliest and latest insertion. The top is timed flat, with every partition
copy from the partition's netlist and SPEF. ``flow/check_timing_view.py``
compares every arc of a Liberty view with that table, clock-to-output at the
port's own load, and fails on a difference over 5 ps or on an arc that only
one side has.

Driving cell
------------

write_timing_model counts an input's driving cell into its arcs. The
partition's fast view written with the SDC's ``set_driving_cell`` differs
from the one without it in every arc:

::

    timing view nce_part fast: FAIL (918) 918 arcs compared within 5 ps; largest differences:
      clock_to_output +77.3 ps at drn_data_o[79], clock_tree_max +74.6 ps at clk_i,
      hold +68.6 ps at scan_in_i[0], setup -68.6 ps at scan_in_i[0]

The partition's SDC leaves its driving cells out in a view session. The
top's SDC sets them unconditionally, so its views read a copy of that SDC
without them (build/nce_top/views/nce_top.view.sdc).

Fast-corner SPEF of the flow
----------------------------

The flow's final stage loads the slow and the fast corner and writes
final_slow.spef and final_fast.spef. The fast one holds 0.786 of the nominal
capacitance, which is 0.88 / 1.12, and not 0.88:

.. list-table::
   :header-rows: 1

   * - SPEF (partition)
     - First net (pF)
     - Ratio to nominal
   * - final.spef
     - 0.01846
     - 1
   * - final_slow.spef
     - 0.0206751
     - 1.12
   * - final_fast.spef
     - 0.0145042
     - 0.786
   * - one-corner extraction, fast
     - 0.0162448
     - 0.88

The top's final_fast.spef is scaled the same way (0.000349934 against
0.000274948 pF). read_extracted_parasitics in flow/open.tcl divides each
corner's factor by the one applied before, and the result is what adjust_rc
gives if each call scales the extracted values rather than the last
adjusted ones. Sign-off sets the fast corner's capacitance unit to 0.88 on
the nominal extraction. The partition's fast view, checked against a table
made with final_fast.spef, failed 392 of 918 arcs: clock-to-output up to
+57.6 ps (``scan_out_o[7]``), setup up to +146.6 ps (``scan_en_i``) and
clock insertion +16.2 ps. Against the nominal SPEF with a capacitance unit
of 0.88 it passed within 0.0 ps.

The hand-off therefore takes each corner's SPEF from the nominal
extraction with the capacitance unit set as sign-off sets it (1.12, 1.0 and
0.88). The flow itself was not changed here. Its routing, ECO and final
stages have timed and repaired the fast corner on the scaled-down wires, and
``make flat-timing`` reads final_fast.spef, so its fast-corner figures in
runs/top_closure.rst rest on them too.

The top's views through the partitions' views (views-1)
-------------------------------------------------------

The top's Liberty was first written as the partition's is, from the final
database with the partitions as their own views. Against flat timing every
functional port agreed within 5 ps, but the ports whose paths pass through
a partition did not:

.. list-table::
   :header-rows: 1

   * - Arcs over 5 ps (view less flat)
     - fast
     - slow
   * - clock-to-output, ``scan_out_o``
     - 66, +53.0 to +379.2 ps
     - 66, +164.1 to +876.8 ps
   * - setup, ``scan_in_i``
     - 58, -69.9 to +17.8 ps
     - 64, -198.9 to -94.2 ps
   * - hold, ``scan_in_i``
     - 58, -17.8 to +69.9 ps
     - 64, +94.2 to +198.9 ps
   * - ``scan_en_i``, ``test_mode_i``, ``rst_ni``
     - 13, -44.9 to +69.9 ps
     - 14, -148.0 to +165.9 ps
   * - earliest clock insertion, ``clk_i``
     - +28.9 to +32.9 ps
     - +14.0 to +27.0 ps

A partition's view treats the long wire that its output drives as a lumped
load and assumes ideal slews at its inputs, so its clock-to-output at the
scan outputs was up to 0.88 ns too late, and the setup of the scan inputs up
to 0.2 ns too small. The top's timing views are now written in sta from both
levels' netlists and SPEFs, linked flat. OpenROAD's ``link_design -hier``
was tried first and dropped: it left the top's nets into the partitions
without their wires (0.030 pF read for 0.223 pF on ``wire8403``), and the
arcs of the test controls moved by up to 0.32 ns. A second cause of
difference was the order of reading: with the SPEF read before the SDC,
every clock-to-output arc of the top kept the SDC's 10 fF load (+5.0 to +7.0
ps on the APB outputs at the fast corner), so the SPEF is read after it.

make handoff (views-2)
----------------------

::

    abstract nce_part: PASS outline 1150.08 x 1171.8 um, 284 signal pins on ['Metal3', 'Metal5'],
      supply pins ['VDD', 'VSS'] on ['TopMetal1'], obstructions on ['Metal1', ..., 'Metal5']
    timing view nce_part slow: PASS 918 arcs compared within 5 ps; largest differences:
      clock_to_output -0.1 ps at scan_out_o[5], ...
    abstract nce_top: PASS outline 3624.48 x 2555.28 um, 348 signal pins on ['Metal2', 'Metal3', 'Metal5'],
      supply pins ['VDD', 'VSS'] on ['TopMetal2'], obstructions on ['Metal1', ..., 'TopMetal1'],
      drawn layers ['Metal1', ..., 'TopMetal1', 'TopMetal2']
    timing view nce_top fast: PASS 1027 arcs compared within 5 ps; largest differences:
      clock_to_output -0.0 ps at l1_wdata_o[6], ...
    views: 0 checks failed
    manifest: 23 files at 297f0eec47ee6866b74ae7ca6bf128a604f74215 in build/handoff/MANIFEST

All six timing views agreed with their netlists' timing within 0.1 ps. The
top's abstract has 50 VDD and 51 VSS straps on TopMetal2 as its supply pins,
and its GDS draws nothing else on TopMetal2. The partition's views, written
again from its database, equal the ones that the build folder held, byte
for byte.
The run took 10 minutes on four cores, most of it in the top's three view
sessions and its three reference sessions.

Bad inputs
----------

``make views-bad-inputs``:

::

    abstract: fails as planted: abstract nce_top: FAIL pin clk_i on Metal2: (2464.22 2554.56 2464.42 2555.28)
      in the GDS, (2466.22 2554.56 2466.42 2555.28) in the LEF
    timing-view: fails as planted: timing view nce_part fast: FAIL clock_to_output drn_data_o[0] from clk_i
      rise, fall: 2.1094 ns in the view, 0.9142 ns in the netlist's timing (+1195.2 ps)

The first moves ``clk_i`` by 2 um in the top's LEF, the second gives the
partition's slow view as its fast one. Removing the TopMetal1 obstruction
from the top's LEF, or one TopMetal2 strap, also failed the abstract check
(tried by hand, not kept as a make target).

Not checked
-----------

- The abstract check reads rectangles only, and does not compare antenna
  data, pin directions or via layers.
- Clock-to-output is compared at the port's own load only. How the table
  extrapolates to a chip's load is not checked.
- The timing views hold mode func with the test controls released, so
  each arc is the worse of mission and test mode. No view of mode shift was
  written.
- Both levels are not signed off (top-signoff-3), and these views are of
  that layout.

make handoff on clean-6 (views-3)
---------------------------------

``make handoff`` in clean-6's own build folder, after its top's final stage,
while its top's sign-off ran. The abstracts of both levels and the top's
timing views passed; the partition's three timing views failed:

::

    abstract nce_part: PASS outline 1150.08 x 1171.8 um, 284 signal pins on ['Metal3', 'Metal5'], supply pins ['VDD', 'VSS'] on ['TopMetal1'], ...
    timing view nce_part slow: FAIL (216) 918 arcs compared within 5 ps; largest differences: clock_to_output +17.8 ps at scan_out_o[5], clock_tree_max +0.0 ps at clk_i, clock_tree_min +0.0 ps at clk_i, hold +0.0 ps at act_data_i[10], setup +0.0 ps at load_data_i[58]
    timing view nce_part typ: FAIL (216) 918 arcs compared within 5 ps; largest differences: clock_to_output +11.0 ps at scan_out_o[1], ...
    timing view nce_part fast: FAIL (216) 918 arcs compared within 5 ps; largest differences: clock_to_output +7.6 ps at scan_out_o[1], ...
    abstract nce_top: PASS outline 3624.48 x 2555.28 um, 348 signal pins on ['Metal2', 'Metal3', 'Metal5'], supply pins ['VDD', 'VSS'] on ['TopMetal2'], ...
    timing view nce_top slow: PASS 1027 arcs compared within 5 ps; largest differences: clock_to_output +0.1 ps at scan_out_o[5], ...

The 216 arcs over 5 ps are clock-to-output arcs of the partition's outputs
(``drn_data_o``, ``scan_out_o`` and others), 12 to 18 ps later in the view
than in the netlist's timing at the slow corner; setup, hold and the clock
tree agree within 0.1 ps. In views-2 every arc had agreed within 0.1 ps.
The partition's views are written in OpenROAD from the final database with
the flow's own extraction; the reference reads the hand-off SPEF, unsets
the derates and sets the outputs' load to 0. Writing the typical view again
from clean-6's partition with the derates unset, and then also with the
outputs' load at 0 (view-test-1), left the largest difference at 11.0 ps,
so neither is the cause; the extraction was not compared, and the cause is
not known. The view is later than the
netlist on these arcs, so a top timed by it is pessimistic on setup and
optimistic on hold by up to 7.6 ps at the fast corner; flat timing, which
reads the netlists, met hold by 0.021 ns at the fast corner. Since the check
failed, ``make handoff`` stopped before its manifest, so clean-6 has no
complete hand-off folder.

Cause of views-3's partition mismatch (view-test-2)
---------------------------------------------------

On clean-6's partition (``final.odb``), one OpenROAD session as the view
stage opens it and one sta session as the reference opens it, each
reporting the path to ``scan_out_o[5]`` at the slow corner:

::

    OpenROAD, flow extraction:   0.0365 pF  0.5188 ns  output8082/X   3.2263 arrival
    sta, hand-off SPEF:          0.0265 pF  0.5023 ns  output8082/X   3.2084 arrival

The two SPEFs hold the same net (``*D_NET *16697 0.0236928``, same
segments). The 10 fF between them is the SDC's ``set_load 0.010`` on the
outputs: the OpenROAD session reads the SDC before the wires, and a
``set_load 0 [all_outputs]`` after the wires leaves the load in place
(0.0365 pF still reported), so view-test-1's reset of the load changed
nothing. With a copy of the SDC without ``set_load``, the slow view written
by the unchanged view stage passed its check: 918 arcs within 5 ps, largest
difference +0.1 ps (``drn_data_o[35]``). The partition's SDC now sets the
outputs' load, like the inputs' driving cell, only outside the view
session. Since the top's sign-off reads the partition's views, clean-6's
top was timed with partition outputs up to 17.8 ps late at the slow corner
and 7.6 ps late at the fast one.

make handoff on clean-10 (views-5)
----------------------------------

``make handoff`` in clean-10's checkout, on its final databases, ran from
16:16 to 16:27 beside the top's sign-off. Every view check passed, and the
manifest was written:

::

    abstract nce_part: PASS outline 1150.08 x 1171.8 um, 284 signal pins on ['Metal3', 'Metal5'], supply pins ['VDD', 'VSS'] on ['TopMetal1'], ...
    timing view nce_part slow: PASS 918 arcs compared within 5 ps; largest differences: clock_to_output +0.1 ps at drn_data_o[35], ...
    timing view nce_part typ: PASS 918 arcs compared within 5 ps; ...
    timing view nce_part fast: PASS 918 arcs compared within 5 ps; ...
    abstract nce_top: PASS outline 3624.48 x 2555.28 um, 348 signal pins on ['Metal2', 'Metal3', 'Metal5'], supply pins ['VDD', 'VSS'] on ['TopMetal2'],
      obstructions on ['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5', 'TopMetal1'], ...
    timing view nce_top slow: PASS 1027 arcs compared within 5 ps; largest differences: clock_to_output +0.1 ps at scan_out_o[0], ...
    timing view nce_top typ: PASS 1027 arcs compared within 5 ps; ...
    timing view nce_top fast: PASS 1027 arcs compared within 5 ps; ...
    views: 0 checks failed
    manifest: 23 files at 4d4491ebfcfa77dda5f1400562ec4caec4344324 in build/handoff/MANIFEST

This is the first hand-off folder written from a top that passes its
sign-off (runs/clean_build.rst, clean-10).
