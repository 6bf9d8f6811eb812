A second core reset and the reset handshake
===========================================

Runs bench-8, handshake-1 to handshake-3, bench-9, mend-3, part-signoff-11,
mend-4, part-signoff-12, setup-test-1 to setup-test-8, top-signoff-8,
top-signoff-9 and checks-1.

A short core reset that came soon after another could make the core ready
again before the APB side had seen it, and an APB write that the APB side
then completed with ``PSLVERR`` took effect.

The APB side's report that it had seen the core reset was a level,
``reset_seen_q <= ~core_ready & ~request_q``. After a handshake it stayed
high until the APB side's view showed the core ready again, two to three
``pclk_i`` cycles after the core's ready flag rose. A core reset inside that
window cleared the ready flag and the report's synchronizer, and once it
ended the core took the report still high from the first reset
(``ready_q <= ready_q | reset_seen``). Meanwhile the view had sampled the
brief ready state between the two resets, so a transfer launched on it was
performed by the core and then refused by the view. The case at 9.71 and
25 ns: ``ready_q`` rises at core edge R, the view's first stage samples it at
R + 20.9 ns, ``rst_ni`` is low at edge R+3, a ``QUANT`` write launched on the
old view at R + 70.9 ns is performed at edge R+10, and the transfer ends with
``PSLVERR`` at R + 95.9 ns. ``QUANT`` then reads the written value.

Fix
---

The report is now the APB side's echo of an epoch bit, and the core needs
three changes of the echo before it is ready (specification, Clocks and
resets). The core reset clears the bit. At the third ``clk_i`` edge after
the core reset ends the core sets it to the inverse of the synchronized
echo, inverts it at the first two matches and becomes ready at the third.
The APB side copies the bit, through a two-stage ``pclk_i`` synchronizer,
into its echo in every cycle in which its view shows not ready and it holds
no request. At most two of its copies after a reset began come from the two
samples held in that synchronizer, taken before, so the third change of the
echo comes from a sample taken after the reset began. Nothing else changed:
the acknowledge, the view and the payload work as before.

Two earlier forms of the fix were rejected by the explorer below before any
layout ran:

- An epoch bit cleared by the core reset, with the core ready at the first
  match. The APB side went on copying while its view still showed the first
  reset, and one copy, of a bit sampled before the second reset, matched the
  bit that the core had set after it. A zero-delay run of ``nce_apb_if`` and
  ``nce_regs`` with resets at three edges and at one edge showed the case's
  symptom: the write was performed at 223.33 ns and the transfer ended with
  ``PSLVERR`` at 250.15 ns.
- An epoch bit without reset, with a valid flag that the APB side had to see
  high before it copied. Core resets alone passed, but one core reset with
  one APB reset failed in 28 steps: the APB reset cleared an echo that the
  core had already taken, and the APB side then copied a bit and flag sampled
  before the core reset, which matched again.

A ready flag at the second match also fails, in 31 steps, in the explorer's
wider metastability window.

Bench
-----

The new case ``core_reset_twice`` has 62 trials, each checked against the
model and on its own terms: after a write that ended with ``PSLVERR``,
``QUANT`` must read 0, and after one that ended without, the written value
(flag bit 3 of a read record, judged on the design's own ``PSLVERR``).

- Ten trials follow the case above: a three-edge first reset placed so that
  the view first samples the ready flag about 21 ns (five trials) or 2.8 ns
  (five) after it rises, a one-edge second reset at the first core edge
  after that sample plus 0 to 4, and a ``QUANT`` write whose access phase
  starts in the first cycle of the ready view.
- 52 trials put a one-edge second reset at each of the 26 edges after an
  eight-edge first reset, before the core can be ready again, with a
  ``QUANT`` write whose request rises at the first or second APB edge after
  the second reset ends.

bench-8 ran the case on the RTL before the fix (415e3b1) in a copy of the
repository with the new bench and cases, with ``signoff run
signoff/nce_top.toml --only design,bench``. The chained run stops in
``core_reset``, whose handshake timing changed, before it reaches the new
case; the case alone fails:

::

    fail run/test=core_reset_twice: BENCH FAIL core_reset_twice: APB cycle 934 APB write of 0x01c (record 107) pready expected in APB cycle 933
    (with +report_limit=1000, 43 reports, among them)
    APB cycle 984 APB read of 0x01c (record 121) returned 0x13091013 after a write that ended with pslverr, expected 0x00000000
    APB cycle 1035 APB read of 0x01c (record 133) returned 0x15091015 after a write that ended with pslverr, expected 0x00000000

Trials 0 to 16, the ten of the first group among them, pass on the old RTL,
since they are placed on the mended handshake's longer timing, and the old
core is ready about 20 edges earlier. The case as first written, placed on
the timing of the first rejected form, failed there in trials 0 and 6 with
the write taking effect after ``PSLVERR``. Trials 19 and 21 of the final case fail the same way
(second reset at edge 5 or 6, request at the second APB edge after it); the
other failing trials report handshake timing only.

The regenerated cases change only by the longer handshake: power-up adds 18
core cycles to most runs, and ``core_reset`` grows from 4,652 to 5,231
cycles. In ``core_reset`` the request that is already high when the core
reset ends had to be set up one APB cycle later, since with the new timing
it rose one core edge before ``rst_ni`` fell and the core performed it.

bench-9 is ``signoff run signoff/nce_top.toml --only
design,bench,coverage`` and then ``--only mutants`` on the mended RTL:
bench 16 of 16, lines 100% and branches 99.7%, mutants 27 of 30 and 18 of 20.
``make ci-model``: 251 passed and the committed cases match the model.

Handshake explorer
------------------

``model/handshake.py`` explores the flops of both handshakes under every
order of ``clk_i`` and ``pclk_i`` edges, with core and APB resets and
conservative synchronizer sampling (protocol model notes, Reset handshake,
with the bounds and a table of every run). handshake-1 is the level report
of the old RTL: a stale launch gets an access in 19 steps. handshake-2 and
handshake-3 are the two rejected forms above. On the mended form every
safety and liveness property holds with two core resets, one core and one
APB reset, two core and one APB reset, and three core resets, in both
sampling windows (up to 500,626 states, 137 s).

The explorer also shows that after an APB reset that cuts a request the
design needs two ``pclk_i`` periods to exceed four ``clk_i`` periods, that
is ``pclk_i`` below about 51 MHz, where the specification's APB reset rule
then gave about 137 MHz. The specification now states the 51 MHz bound.

Layout
------

The partition's RTL did not change. mend-3 laid out both levels on the
mended RTL in a build folder of an earlier machine, with the flow as it
stood at the fix: the partition passed its sign-off (part-signoff-11, 31
passed, setup +0.125 ns, hold +0.027 ns, as part-signoff-10), and the top's
routing stage ended at -0.430 ns, the first ECO pass at -2.011 ns and the
fourth at -0.471 ns. That machine was replaced while mend-3's fifth pass
ran.

mend-4 is ``make nce_part-final nce_part-views nce_top-final`` in an empty
build folder on this machine, from the committed files. Every stage to the
first ECO pass gave mend-3's figures: synthesis 39,407 cells, routing
stage setup -0.430 ns and hold -0.315 ns, first pass -2.011 ns. The
partition again passed its sign-off with the same figures
(part-signoff-12). After the final (third) and the electrical (fourth) ECO
passes the top missed setup at six endpoints:

::

    -0.471  l1_gnt_i                  u_stream1/state_o[58]
    -0.374  l1_gnt_i                  u_stream0/state_o[58]
    -0.360  l1_gnt_i                  u_regs.status_q[1]
    -0.193  out_w[0]                  pair_step_q[14]
    -0.033  u_core_reset.second_q     u_abuf.gen_bank[1].u_check.addr_i[1] (recovery)
    -0.028  redundancy                u_l1/l1_addr_o[21]

Each of the three worst paths crossed a long wire from a gate that the
library has in no larger drive: in each stream controller copy one or two
``nand3`` of drive 1 on 46 to 70 fF, with output slews of 0.65 to
0.96 ns, and from the status voter's ``mux2`` of drive 2 to the status
register 221 fF (0.71 ns). Placement had spread the 330 um between the two
``nand3`` of ``u_stream1``; the repair at placement stopped there at
-0.437 ns ("Unable to repair all setup violations"), and none of the ECO
passes' sizing could take the wire. The recovery path ran through
``sg13g2_buf_1`` placement buffers of the core reset.

The fifth ECO pass (``9_5_setup``) now upsizes every gate or buffer of
drive 1 on the paths within 0.05 ns of setup, and puts an
``sg13g2_buf_8`` after each gate that has no larger drive and whose output
slew on such a path exceeds 0.4 ns; the gates on short nets of those paths
stay below 0.4 ns. It no longer removes buffers. Tried first on copies of
mend-4's databases:

- setup-test-1: the L1 band's placement pass made timing-driven, to keep
  each copy's cone together. The next placement pass (the rest of the
  column) diverged (GPL-0305); not pursued.
- setup-test-2 and setup-test-4: the pass of mend-2 with the buffers
  added, on the routing stage's and the first ECO pass's databases.
  ``remove_buffers`` stopped the pass both times with GRT-0703 ("No
  segment was found in the routing that connects to the pin position"),
  so the pass no longer removes buffers. The pass of mend-2 is kept in
  flow/retired, outside the build and CI.
- setup-test-3 and setup-test-5: without removals, on the same databases.
  The buffers went in and routed, but the antenna rounds' net split then
  stopped with EST-0104 ("inconsistent parasitics state"), once with the
  resizer's ``insert_buffer`` and once with buffers made in the database.
  In the setup pass the split now estimates the nets first.
- setup-test-6: that pass on the first ECO pass's database ran to its
  end: -2.011 to -0.264 ns, hold unchanged.
- setup-test-7: the pass with drive-1 gates only and ``sg13g2_buf_4`` on the
  final pass's database: the stream paths went to +0.48 and +0.32 ns; the
  status register's path, through the drive-2 ``mux2``, stayed at
  -0.38 ns.
- setup-test-8: the pass as committed, on the final pass's database: 76
  cells upsized, 8 buffers inserted, setup +0.102 ns, hold +0.141 ns slow
  and +0.013 ns fast, no antenna or routing violation left.

The final pass's session of mend-4 (``9_3_repair``) ended with a Tcl error
after it had written its database, its SPEF and its timing report, because
flow/eco.tcl was edited while that session was still reading it; make took
its outputs, and the stage was not run again. The first two ECO passes ran
on flow/eco.tcl as it stood before the change, the stages from the fourth
pass on on the committed one. The change touches no statement that the
passes before the fifth, or the partition's pass, execute, and the file's
date was set back so that make did not redo them; no build from a fresh
clone has run with it.

In mend-4 the fifth pass, on the fourth pass's database, upsized 76 cells
and inserted 8 buffers, and left setup at +0.095 ns and hold at +0.141 ns
(slow) and +0.013 ns (fast) in the flow's timing.

top-signoff-8 (``signoff run --record`` on that layout) passed every item
it reached but one, LVS and mutants among them: the clocks check's port
skew in mode ``func`` at the slow corner, 0.528 ns against 0.5.
``row_words_q[2]``, the last register of the top's scan chain 4, which
drives ``scan_out_o[4]``, sat on a leaf of the ``clk_i_regs`` tree whose
registers all arrived 0.53 ns after the mean of ``clk_i``'s register pins;
the next register on a port path was 0.37 ns from it. The run was stopped
in its DRC.

A sixth ECO pass (``9_6_clock``) now moves each flip-flop that starts a
path to an output with an output delay, and whose clock arrives more than
0.45 ns after that mean at the slow corner, from its leaf net to the net
that drives the leaf buffer. A first form also took the ends of paths from
inputs and moved early registers too; the session's scan-enable paths
made nearly every register a port register, and it would have moved over
a hundred clock pins, partition clocks and clock gates among them. It was
stopped before its routing. In mend-4 the pass moved ``row_words_q[2]``
alone (3.933 ns against a mean of 3.369 ns in the flow's timing), routed
two nets again, and left the timing as it was.

top-signoff-9 (``signoff run --record`` on the final database after the
sixth pass) ended SIGNOFF PASS nce_top, 30 passed: setup +0.095 ns (slow),
hold +0.013 ns (fast) in modes ``func`` and ``shift``, port skew 0.40 ns,
IR drop 0.22% (2.58 mV), 140.4 mW, 39,397 synthesized and 51,259 placed
cells at 76.5%, DRC and LVS clean, mutants 27 of 30 and 18 of 20 (the main
bench alone 22 of 30 and 16 of 20). part-signoff-12 ended SIGNOFF PASS
nce_part, 31 passed, with part-signoff-11's figures.

Checks
------

checks-1 is ``make checks`` on mend-4's final databases. Two of the
project's checks failed on their first run there:

- The four-state run wrote its first registers right after the resets,
  and its first three writes ended with ``PSLVERR``: with the epoch echo
  the reset handshake ends up to 351 ns after the core reset (integration
  notes, Resets), later than before. The run now waits 500 ns after the
  resets. Its bad input, a copy of the APB side from before the first
  reset handshake, no longer fitted the RTL; it is now the current APB side
  without the reset of its request register, which fails the run with its
  first write ending with ``PSLVERR``.
- The reset-crossing check stopped with a Tcl error: the port
  ``apb_pwdata_i[22]`` was a startpoint of ``reg_wdata[22]``'s data, and on
  the routed netlist its net held an antenna diode beside the input
  buffer, so the port named two cells. Ports are now skipped; its planted
  bad input still fails as planted.

After the fixes every check passed: four-state run, scan shift of all 40
chains (top 640 to 645 flops and one lockup latch, partition 303 to 306),
flat timing at both corners in both modes (``func`` +0.095 / +0.013 ns,
``shift`` +16.53 / +0.013 ns), reset mask 103 of 103, reset crossing 84 of
87 registers and 3 synchronizer first stages, withdrawn shapes clean in 8
files, targets 0 missed (IR 0.08 + 0.22%). The targets report, run while
top-signoff-9 was still running, first missed the IR figure that the
sign-off had not yet written, and passed when run again after it.

``make checks-bad-inputs`` on mend-4 then failed the scan shift's bad input
not as planted: its script follows a chain from ``scan_in_i[3]`` through
buffers only, and the partition's chain 3 begins with a hold delay cell.
Following delay cells too, the cut then landed on a flop whose D and scan
data share one net, which loads the same bit either way, and the shift
passed. The cut now goes to the first flop from the 150th on whose D
differs (flop 151, ``drn_data_o[67]``). All five bad inputs then failed as
planted.

views-7 is ``make handoff`` on mend-4: both abstracts and all six timing
views pass, within 0.1 ps, with a manifest of 23 files.

