ECO passes after routing
========================

Runs eco-test-1 to eco-test-9 and top-eco-7 to top-eco-13, on the top's
databases of clean-4 (runs/clean_build.rst), from commit 2053f9d on. Each
starts from clean-4's first ECO pass (``9_1_eco.odb`` and its extraction),
which the flow before it reproduces unchanged. clean-4's top missed its
sign-off on three classes that the ECO after routing left: one shift-mode
hold path, eight slews and eight loads, and one antenna net.

The eco-test runs are short OpenROAD sessions that load a pass's database
and extraction as the ECO stage does and run its repairs without routing;
the top-eco runs are whole ECO stages of the flow.

Shift-mode hold after routing
-----------------------------

The one shift-mode miss of clean-4 was ``scan_in_i[0]`` to
``reg_wdata[16]/SCD``, the head of chain 0, an APB register. The scan
inputs count from the core tree's mean arrival, which sign-off read at
3.17 ns (slow) on the extracted clock wires; the tree stage had balanced the
APB tree to 3.39 ns on estimated ones, and the APB tree arrived at 3.42 ns.
The flow repaired shift-mode hold only in the stage after the tree, on
estimated wires; the ECO passes time mode ``func``, in which this path has
no hold check.

A pass of the ECO stage now runs in mode ``shift`` after the first
(``9_2_shift``, ``ECO_PASS=shift``): it reads the shift constraints and the
first pass's extraction and repairs hold with the functional passes' margin
of 0.06 ns. On clean-4's database (top-eco-7) it read the miss as sign-off
had (-0.096 ns slow, -0.105 ns fast, against -0.095 and -0.102 at
sign-off), added 36 hold buffers and ended at +0.111 ns (slow) and
+0.016 ns (fast) on its own extraction:

::

    timing 9_2_shift_start fast: setup wns 0.000 tns 0.000, worst 18.422, hold wns -0.105 tns -0.105, worst -0.105
    [INFO RSZ-0032] Inserted 36 hold buffers.
    eco: 236 nets routed again
    timing 9_2_shift fast: setup wns 0.000 tns 0.000, worst 18.422, hold wns 0.000 tns 0.000, worst 0.016

RSZ-0074 in the later passes
----------------------------

clean-4's second pass stopped its repair_design with RSZ-0074 at its first
net, a three-pin net within two routing cells:

::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_stream0/_3791_/Y' and net 'request_address\[84\]' at grid (1400400, 2480400): found route to 1 pins, expected 2

- eco-test-1 kept each net that the error named out of the repair
  (dont-touch) and started it again: it named six more nets, and one of them
  twice, so dont-touch does not keep a net out of that step.
- eco-test-2 ran the global router in full first. On a routed database it
  routed no net (``Routed nets: 0``), and repair_design then ran without
  estimates for new nets (EST-0027) and repaired 87 nets with 58 buffers.
- eco-test-3 estimated every net from its placement in place of the
  extraction: repair_design ran through, but judged by the estimates it
  found 5 slew violations where the extraction gives 8 pins over the limit.
- top-eco-8, the second pass so (hold repair first, then repair_design),
  stopped with the same error after its hold repair: once a repair has run,
  the resizer builds nets from the stored guides again.
- eco-test-4, with repair_design first, ran through (60 buffers in 87 nets).
  top-eco-9 was that pass in full: the antenna rounds ended at 0 nets, but
  setup fell to -1.175 ns (TNS -138 ns) after routing. The fanout repair had
  put an ``sg13g2_buf_1`` (``fanout21804``) on a net whose routed wire took
  287 fF, at a slew of 1.8 ns: with no estimate for the new nets, the
  buffers were sized for no wire.
- eco-test-5 and eco-test-6 estimated every net from its placement and then
  read the extraction over it, so that the nets that a repair makes or
  changes are judged by their Steiner trees. Neither stopped. repair_design
  inserted 61 buffers in 87 nets, most for fanout that the antenna diodes
  make (sign-off does not count diodes), cost 0.62 ns of setup, and left the
  worst slews of clean-4 as they were (2.69 ns at ``fill_last_q[6]/D``):
  their routed wires are longer than the Steiner trees that it judges them
  by.

So the later passes start with placement estimates under the extracted
wires, and the final pass does not run repair_design.

Slews and loads
---------------

The final pass (``9_3_repair``, ``ECO_PASS=final``) reads the violations on
the extracted wires and mends each at its driver: the driver takes the next
drive of its function, or, where the library has none, gets an
``sg13g2_buf_4`` after it that takes the net's loads. eco-test-7 on the
shift pass's database of top-eco-7:

::

    eco: 9 drivers over a slew or capacitance limit upsized, 3 buffered (report build/test/upsized.rpt)
    _28948_ (sg13g2_xor2_1): no larger drive, sg13g2_buf_4 inserted after it
    _20444_ (sg13g2_o21ai_1): no larger drive, sg13g2_buf_4 inserted after it
    _29965_ (sg13g2_xnor2_1): no larger drive, sg13g2_buf_4 inserted after it
    place17554: sg13g2_buf_1 to sg13g2_buf_2
    wire21682: sg13g2_buf_1 to sg13g2_buf_2
    u_abuf.gen_capture\[1\].low_q\[9\]$_DFF_P_: sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2

Six of the nine upsized drivers are bank B's capture registers, which stand
at their SRAM pins and drive the wire across the SRAM; they stay free of
logic in front. Setup is then recovered by sizing alone, to 0.1 ns (the
activation buffer's launch registers had ended at +0.001 ns at sign-off and
-0.011 ns in flat timing on clean-4), and hold comes last. In eco-test-7
no pin was left over a limit, setup came to +0.098 ns with one endpoint
under the margin, and hold took three buffers.

The passes in full (top-eco-10)
-------------------------------

top-eco-10 is both later passes at commit e881ed9 (exp9), on clean-4's
first pass. The shift pass repeated top-eco-7 (36 hold buffers, 236 nets
routed again). The final pass:

::

    timing 9_3_repair_start slow: setup wns 0.000 tns 0.000, worst 0.001, hold wns 0.000 tns 0.000, worst 0.111
    eco: 9 drivers over a slew or capacitance limit upsized, 3 buffered (report build/nce_top/reports/9_3_repair_upsized.rpt)
    eco: 131 nets routed again
    eco: antenna round 1, 4 nets over the ratio, 0 routing violations
    eco: antenna round 2, 1 nets over the ratio, 0 routing violations
    eco: 1 antenna nets and 0 routing violations left
    timing 9_3_repair slow: setup wns -0.054 tns -0.094, worst -0.054, hold wns 0.000 tns 0.000, worst 0.141
    timing 9_3_repair fast: setup wns 0.000 tns 0.000, worst 1.950, hold wns 0.000 tns 0.000, worst 0.028

Its electrical report is empty. Two misses are left:

- Setup at the slow corner, -0.054 ns at ``pair_step_q[14]/D``: the path
  ends in ``_28157_`` (``sg13g2_xor2_1``, which the library has in drive 1
  only) driving 102 fF of wire at a slew of 1.32 ns (1.15 ns of delay). The
  sizing in the session had brought every endpoint to +0.098 ns or better;
  the nets routed again after legalisation cost the rest. Sizing alone
  cannot mend a drive-1 gate on a long wire.
- The antenna net of clean-4 (``net16236``, 256.6 against 200 on Metal2 at
  ``_29458_/A2``), driven by an ``sg13g2_buf_1`` over 386 um to seven
  sinks, stayed through the six rounds of both passes, with twelve diodes on
  it by the end.

After the release
-----------------

Three changes to the final pass followed clean-6, which carries top-eco-10's
flow:

- Setup is repaired with buffers as well as sizing, to 0.15 ns: with the
  new nets estimated from their placement (above), the buffers are sized for
  their wires. top-eco-11 (exp10, on top-eco-10's shift pass) repaired 29
  endpoints with two buffers and two resized cells to +0.156 ns in the
  session, and ended at +0.020 ns (slow) after routing:

  ::

      [INFO RSZ-0040] Inserted 2 buffers.
      timing 9_3_repair slow: setup wns 0.000 tns 0.000, worst 0.020, hold wns 0.000 tns 0.000, worst 0.140

- Drivers within 5% of a slew or load limit are upsized too, since
  sign-off's own extraction read a capture register at 300.8 fF that the
  pass had seen under 300. On the shift pass's database this names 21
  drivers to upsize and five to buffer, against nine and three.
- A net over the antenna ratio in two rounds running is split: each of its
  pins over the ratio gets an ``sg13g2_buf_2`` in front of it, and the nets
  are routed again. top-eco-11 had let the repair put in jumpers from the
  third round on, when every violation lay on Metal2 to Metal4: the repair
  put in a diode each round, and with ``-jumper_only`` (eco-test-8, on
  top-eco-10's final database) it found the violation and inserted nothing,
  so no jumper is made after detailed routing. eco-test-9 split
  ``net16236`` at ``_29458_/A2`` on the same database: 0 antenna nets and
  0 routing violations after one detailed route (555 s).

top-eco-12 (exp11) is the final pass with all three, on top-eco-10's shift
pass, then the final stage and ``signoff run signoff/nce_top.toml --only
antenna,slack,electrical`` with an empty pending list:

::

    eco: 21 drivers over a slew or capacitance limit upsized, 5 buffered (report build/nce_top/reports/9_3_repair_upsized.rpt)
    eco: antenna round 1, 6 nets over the ratio, 0 routing violations
    eco: antenna round 2, 1 nets over the ratio, 0 routing violations
    eco: antenna split at _29458_/A2 on net16236
    eco: antenna round 3, 1 nets over the ratio, 0 routing violations
    eco: antenna round 4, 0 nets over the ratio, 0 routing violations
    timing 9_3_repair slow: setup wns 0.000 tns 0.000, worst 0.054, hold wns 0.000 tns 0.000, worst 0.144

    PASS  antenna      1 of 1 items passed, 56 s
    FAIL  electrical   17 of 19 items passed, 216 s
            fail slew/func/slow_1p08V_125C: 3 pins over; worst pair_step_q[4]$_DFF_PN0_/D 2.519 ns (at most 2.507), ANTENNA_4/A 2.519 ns (at most 2.507)
    PASS  slack        36 of 36 items passed, 216 s
    figures: period_ns=9.71 setup_slack_ns=0.054285 hold_slack_ns=0.021416

The split cleared ``net16236``, and the net that round 3 showed (at an
SRAM's ``A_DIN[0]`` on Metal4) took two diodes. Setup met with +0.054 ns and
hold with +0.021 ns, and no load is over its limit. One net is new: the one
from ``_35618_`` to ``pair_step_q[4]/D`` is 0.012 ns over the slew limit
with an antenna diode on it, which came after the upsizing; the diode
rounds come after every repair of the pass, and nothing judges slew after
them. The other checks were not run on top-eco-12, and no clean build has
run this flow.

A fourth pass (top-eco-13)
--------------------------

The new slew came from the final pass's own antenna rounds, which run after
its upsizing. A fourth pass (``9_4_electrical``, ``ECO_PASS=electrical``)
now reads the final pass's extraction and runs the same upsizing, then
routes what it changed and runs the antenna rounds. top-eco-13 (exp12) ran
it on top-eco-12's final pass, then the final stage and ``signoff run
signoff/nce_top.toml --only antenna,slack,electrical,routing,placement``
with an empty pending list:

::

    eco: 3 drivers over a slew or capacitance limit upsized, 1 buffered (report build/nce_top/reports/9_4_electrical_upsized.rpt)
    _35618_ (sg13g2_xor2_1): no larger drive, sg13g2_buf_4 inserted after it
    eco: 35 nets routed again
    eco: antenna round 1, 0 nets over the ratio, 0 routing violations
    timing 9_4_electrical slow: setup wns 0.000 tns 0.000, worst 0.060, hold wns 0.000 tns 0.000, worst 0.144

    PASS  placement    3 of 3 items passed, 22 s
    PASS  antenna      1 of 1 items passed, 48 s
    PASS  routing      6 of 6 items passed, 260 s
    PASS  electrical   19 of 19 items passed, 303 s
    PASS  slack        36 of 36 items passed, 303 s
    figures: ... setup_slack_ns=0.059985 hold_slack_ns=0.021416

So the three misses of clean-6's top pass these checks on top-eco-13, which
started from the same second ECO pass as clean-6. A second run, ``--only
lvs,ir,power,corners,parasitics,clocks,sdc,constrained,exceptions,grid,macros,equiv,structure,crossings``,
passed all fourteen (``SIGNOFF PARTIAL nce_top (not signed off): 14
passed``). drc, the benches, mutants, gate-level simulation, rtl, levels
and record were not run on top-eco-13, and no clean build has run the flow
with the changes after release 1.1 (commits 0b03715 and after).
