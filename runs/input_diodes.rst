Input diodes and the strict antenna check
=========================================

check_antennas judges a net by the wires that the level routes and by the
antenna values in the LEF of each cell it reaches. It sees nothing of the
gates and wires inside an SRAM or a partition, nor of the wires that the
level around a block will route to its ports. The kit's own antenna deck
reads the GDS with the macros' layouts in it, but it counts a gate as
protected at every metal layer once any diffusion, a driver's or a diode's,
lies on its net, however high the metal that joins them. Read strictly, a
driver or a diode protects a gate at a layer only where metal up to that
layer joins the two; at every other layer the layer's ratio adds to the
cumulative sum that is held against the limit of 200.

This record covers the check that reads the GDS so (ant-cases-1,
ant-base-1, ant-part-1, ant-top-1), the diodes that each input of a macro
and each input port now get (part-diode-1 to part-diode-4, top-diode-1 and
top-diode-2), and the sign-off runs on that layout (part-signoff-13,
part-signoff-14, top-signoff-10). The flow ran at 8 threads a stage.

The check
---------

``flow/antenna_strict.py`` writes a run-time copy of the kit's
``antenna.drc`` under build/checks with three edits: the diode flag is
never set, so every gate is held to Ant.b (200); each layer's ratio is
evaluated with the diffusion that the connectivity up to that layer
reaches; and that ratio counts zero where the diffusion exceeds the
diode minimum (0.16 um2). Each edit must match the kit's deck exactly once,
and the deck's rule file is found in the kit. The script runs KLayout on
the level's final GDS, reads the report and lists each gate over a limit
with its cumulative ratio. It passes only on a report without a marker; a
missing deck, an edit that no longer matches, a KLayout error, a time-out
or an unreadable report fails it. ``make antenna-strict-nce_part`` and
``make antenna-strict-nce_top`` run it, and ``make checks`` and
``make signoff`` include both.

ant-cases-1 is ``make antenna-strict-cases`` (also a CI step):
``tests/faults/antenna_layouts.py`` draws an sg13g2_inv_1 whose input
carries a 20 x 10 um Metal2 plate and an sg13g2_antennanp on the same net.
In the bad case the diode joins the plate only through Metal3; in the good
case it joins it on Metal2.

::

    antenna strict: gate in antenna_case at (0.72, 0.96) um: Ant.b_Metal2 first, worst ratio 824.9
    antenna strict: gate in antenna_case at (0.72, 2.63) um: Ant.b_Metal2 first, worst ratio 824.9
    antenna strict: FAIL 12 markers on 2 gates in 6 rules (.../bad/antenna.lyrdb)
    antenna strict: PASS no marker (.../good/antenna.lyrdb)

The kit's own deck, run by hand on the bad case, wrote a report without a
marker.

Diodes at the partition's inputs
--------------------------------

``flow/input_diodes.tcl`` gives each input port and each input pin of an
SRAM or partition instance an sg13g2_antennanp of its own, which names the
input in its property ``protects``; the stages that change nets put back a
diode that a buffer or a split took off its input's net.

- part-diode-1 placed the port and SRAM diodes, and one beside each gate
  that a port drives, after the tree, by legalization alone. Within 100 um
  of the partition's pins the rows were 97 to 98% full after the tree, and
  legalization put port diodes up to 193 um and gate diodes up to 174 um
  from their inputs, where their wires would only load the port nets. The
  port's first gate is in most cases a hold delay cell 40 to 50 um from the
  pin. The gate diodes were dropped: a diode fixed beside the pin protects
  that gate at the pin's layer and above, and below it the gate sees only
  the partition's own wires, which check_antennas judges.
- part-diode-2 fixed the port diodes in the free slot nearest each pin in
  the pins stage, before global placement. Global routing then stopped
  with GRT-0116 (210 tracks of overflow): seven decoder nets between the
  channel and the PE array, now placed on both sides of the lower 512x64,
  crossed it where no vertical track exists, and 24 cells beside the pins
  overflowed by one track.
- part-diode-3 fixes them after the port buffers, before legalization, so
  that global placement is the one without them. Global routing was clean,
  but the tree builder's latency balancing stopped with signal 11 at the
  diode on ``clk_i``, a cell without an output.
- part-diode-4 fixes the clock port's diode in its slot unconnected and
  joins it to the net once the tree stands. It is the partition of this
  record.

part-diode-4, from the stage logs:

::

    port diodes: 176 fixed, farthest 20.4 um from its pin, joined later at the clock ports clk_i
    input diodes: 662 placed or moved, 0 at ports, 662 at macro pins, 1 of them put back on their input's net
    timing 9_1_eco slow: setup wns 0.000 tns 0.000, worst 0.102, hold wns 0.000 tns 0.000, worst 0.139
    timing 9_1_eco fast: setup wns 0.000 tns 0.000, worst 4.518, hold wns 0.000 tns 0.000, worst 0.033
    input diodes: 838 inputs, 838 with their diode on their net, 0 with it on another net, 0 diodes left by inputs that are gone
    input diodes: 176 at ports, farthest 20.4 um from its input
    input diodes: 662 at macros, farthest 64.1 um from its input

The core ends 10 um inside the pins, so no diode stands nearer a pin. The
SRAMs' diodes stand beyond the 40 um halo, in the channel rows.

ant-part-1 is ``make antenna-strict-nce_part`` on part-diode-4's GDS
(10 minutes at 4 threads):

::

    antenna strict: PASS no marker (.../build/checks/antenna/nce_part/antenna.lyrdb)

ant-base-1 is the same check on the partition built from commit b5b496f,
before the diodes, in a folder of its own: it also found no marker. The
partition alone has no wire of the top on its ports, so its GDS alone does
not show what the port diodes are for; the top's GDS does.

part-signoff-13, ``signoff run signoff/nce_part.toml`` on part-diode-4,
passed every check but the record, whose cell area had moved by more than
its tolerance:

::

    FAIL  record       15 of 16 items passed, 0 s
            fail cell_area_um2: 3.5416e+05, recorded as 3.469e+05 (within 6.94e+03)
    SIGNOFF FAIL nce_part (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, levels

The 1,015 input diodes hold 5,525 um2 of it. part-signoff-14 is the same
run with ``--record``, which wrote this layout's figures to
runs/signoff.csv.

Diodes at the top's inputs
--------------------------

top-diode-1 stopped in the stitching stage: ``no free slot within 20 um of
port apb_pwdata_i[4]``. The APB inputs enter the 29.82 um west channel on
30 um of the west edge, so the top's search reaches 50 um. top-diode-2,
from the stage logs:

::

    port diodes: 167 fixed, farthest 22.8 um from its pin, joined later at the clock ports clk_i pclk_i
    partition diodes: 451 at driven gates
    input diodes: 2028 placed or moved, 0 at ports, 2028 at macro pins, 2 of them put back on their input's net
    timing 9_1_eco slow: setup wns -1.447 tns -15.005, worst -1.447, hold wns 0.000 tns 0.000, worst 0.123
    timing 9_3_repair slow: setup wns -0.533 tns -1.344, worst -0.533, hold wns 0.000 tns 0.000, worst 0.111
    eco: 14 cells upsized and 7 buffers inserted on the paths within 0.05 ns of setup (report build/nce_top/reports/9_5_setup_mended.rpt)
    timing final slow: setup wns -0.089 tns -0.113, worst -0.089, hold wns 0.000 tns 0.000, worst 0.111
    timing final fast: setup wns 0.000 tns 0.000, worst 1.813, hold wns 0.000 tns 0.000, worst 0.033
    input diodes: 2195 inputs, 2195 with their diode on their net, 0 with it on another net, 0 diodes left by inputs that are gone
    input diodes: 2028 at macros, farthest 239.0 um from its input

The partitions' 704 input pins have their diodes within 16 um on average.
The rows beside the pins of bank A's upper 512x64 are full: after the diode
stage 131 of its 284 diodes stood beyond 80 um, and at the final stage the
farthest stands 239 um from its pin.

top-signoff-10 is ``signoff run signoff/nce_top.toml --record`` on
top-diode-2 (56 minutes, DRC the longest):

::

    FAIL  slack        35 of 36 items passed, 379 s
            fail setup/func/slow_1p08V_125C: -0.09007 ns (at least 0), l1_gnt_i to u_stream1/state_o[58]$_DFF_PN0_/D; 2 of 11403 endpoints miss, by 0.1143 ns in all
    SIGNOFF FAIL nce_top (not signed off): 29 passed; failed: slack; not applicable: frozen, rebuilt, faults, record

Hold at the fast corner is +0.033 ns, static IR drop 0.21%, power
140.4 mW. The missing path runs from ``l1_gnt_i`` (input delay 6.3 ns)
through four buffers of its fanout tree and twelve gates of the stream
controller, among them ``nand3_1`` and ``nand4_1`` with slews up to 0.31 ns.
Flat timing on the final netlists reads the same miss (-0.089 ns in mode
``func`` at the slow corner) and passes the other three sessions.

ant-top-1 is ``make antenna-strict-nce_top`` on top-diode-2's GDS (35
minutes at 4 threads):

::

    antenna strict: gate in nce_top at (1300.41, 1601.68) um: Ant.b_Metal5 first, worst ratio 203.0
    antenna strict: gate in nce_top at (1301.76, 1599.79) um: Ant.b_Metal5 first, worst ratio 203.0
    antenna strict: gate in nce_top at (1895.16, 662.53) um: Ant.b_Metal5 first, worst ratio 200.7
    antenna strict: gate in nce_top at (1895.16, 664.26) um: Ant.b_Metal5 first, worst ratio 200.7
    antenna strict: FAIL 12 markers on 4 gates in 3 rules (.../build/checks/antenna/nce_top/antenna.lyrdb)

Looked up by hand in the final database, the first two shapes lie in
``_33695_`` (``sg13g2_a22oi_1``) and the last two in ``place18728``
(``sg13g2_buf_1``, input net ``net18729``): gates of the top's own cells,
on nets that sign-off's antenna check passes. Which input of ``_33695_``
carries the marker was not looked up. No marker lies in a partition or at
an SRAM input.
