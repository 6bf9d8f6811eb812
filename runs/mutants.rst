Mutants: stronger cases
=======================

Runs mutants-1 and mutants-2: ``signoff run signoff/nce_top.toml --only
lock,design,bench,coverage,mutants``.

The first run caught 22 of 30 mutants over all modules (85% needed) and 15 of
20 in control logic. Coverage already passed (100% of lines, 99.3% of
branches).

::

    FAIL  mutants  1 of 2 items passed, 372 s
      fail all: 73.333 % (at least 85), 22 of 30 caught (5 others proved equivalent)

The survivors showed three gaps in the cases: no weight image reached the upper
512x64 of a buffer, only five single-bit errors were injected, and no sum came
near the saturation limits, where only ``STATUS.SAT`` shows a one-bit change of
the comparison. The cases now carry 576-word weight images in both modes, a
single-bit error at each of the 72 positions in every partition and in the input
words, and sums within 1 to 299 of each limit in every PE.

The second run caught 26 of 30 and 17 of 20. The remaining survivors change
nothing at the ports:

- half 1's launch register taking half 0's word, which is the same word, since
  both halves read the same bank address one cycle apart;
- SRAM enables stuck at 1, which add idle reads whose data no capture register
  takes;
- a clock gate's test enable stuck at 1 on a weight operand register, whose
  extra loads are overwritten before the copy;
- the response-valid register stuck at 1, which the read tag already qualifies
  while the L1 answers every grant.

Third run: one controller copy broken
-------------------------------------

The RTL changes of the later review findings (a feedback voter for each
controller copy, the voters built from kit cells, the clip flag) moved the
draw. ``signoff run signoff/nce_top.toml --only lock,design,bench,coverage,mutants``
then caught 21 of 30 and 15 of 20. Five of the nine survivors in the draw over
all modules sat inside one copy of the address generator or stream controller,
or on one input of a voter: the vote masks a fault of one copy at every port,
which is the design's function, and no port test can see it while the other two
copies are healthy.

A second bench of the same top (``tb/nce_tmr_tb.sv``, listed under
``[[extra_bench]]``) runs one mixed job (both modes, a replay, a refused mode
change, the replay limit, a double-bit error stop and a core reset mid-job,
with grants withheld) six times: with copy 0, 1 or 2 held at all zeros or all
ones at every voter. The ports must still match the reference model, and a
fault in either of the other two copies then reaches them. Two more survivors
got directed cases in the main bench: sums that pass once through the 255
values below each saturation limit, and a weight read cut by a one-edge core
reset.

mutants-3 caught 27 of 30 and 17 of 20, with coverage at 100% of lines and
99.65% of branches. The remaining survivors, each with why no legal test shows
it:

- SRAM enables stuck at 1, which only add reads that nothing uses;
- the test enable of weight row 3's shadow clock gate stuck at 1, whose extra
  loads are overwritten before the copy into the active registers;
- stream copy 0 raising its error outputs for an event after BUSY falls, which
  needs a double-bit error first read in the cycle of a replay-limit stop (not
  built);
- address generator copy 1 without reset, which takes the voted state during
  reset and is rebuilt by START before use;
- the response-valid register stuck at 1, which needs a granted read without
  rvalid, an L1 protocol error whose outcome the specification does not state.

Only the main bench counts at a release, and it alone catches 22 of 30, so
the mutant check will fail a release run.

Fourth and fifth runs: the main bench alone
-------------------------------------------

At a release only the design's own bench counts for mutants, and the second
bench does not. mutants-4 is ``signoff run signoff/nce_top.toml --only
bench,mutants`` at commit 4c6b5c5 (``DIAG.BIT`` 96 in the comparator), and
mutants-5 is the same with the case ``clip_flag`` added to the run list. The
draw did not move between them. The lines of mutants-5:

::

    PASS  mutants      2 of 2 items passed, 431 s
            note: all: 73.3% by the design's own bench alone, which is what binds at a release
            note: control: 80.0% by the design's own bench alone, which is what binds at a release

.. list-table::
   :header-rows: 1

   * - Run
     - All modules, both benches
     - All modules, main bench
     - Control, both benches
     - Control, main bench
   * - mutants-4
     - 27 of 30
     - 22 of 30
     - 17 of 20
     - 16 of 20
   * - mutants-5
     - 27 of 30
     - 22 of 30
     - 17 of 20
     - 16 of 20

The bars are 26 of 30 and 14 of 20, so the main bench alone misses the first by
four. We read each mutant that the main bench lets through. Eight sit in one
copy of the address generator or stream controller, or on a voter pin that
such a copy drives. The voters mask them at every port by design, and their
proofs of no effect did not finish. They stay listed:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place and change
     - Second bench (mutants-5)
   * - 3
     - ``rtl/nce_voter.sv:23``, ``u_agu2.issue`` stuck at 0 at pin A1 of
       ``u_issue_voter.g_bit[27].u_select``
     - caught, copy 0 held at 0
   * - 6
     - ``rtl/nce_stream.sv:299``, ``u_stream2.current[124]`` stuck at 0 in
       ``weights_last``
     - caught, copy 0 held at 0
   * - 15
     - ``rtl/nce_agu.sv:96``, ``u_agu0.last_tile`` stuck at 1
     - caught, copy 1 held at 0
   * - 26
     - ``rtl/nce_stream.sv:277``, ``u_stream0.granted`` inverted
     - caught, copy 2 held at 1
   * - 28
     - ``rtl/nce_voter.sv:23``, ``u_stream0.state_o[178]`` stuck at 1 at pin
       A0 of ``u_stream_voter2.g_bit[178].u_select``
     - caught, copy 0 held at 0
   * - 93 (control)
     - ``rtl/nce_stream.sv:275``, ``u_stream0.ue_i`` stuck at 0 in
       ``stop_now``
     - caught, copy 2 held at 1
   * - 99 (control)
     - ``rtl/nce_stream.sv:273``, ``u_stream0.stop_now`` stuck at 1
     - survived: needs a double-bit error first read in the cycle of a
       replay-limit stop
   * - 101 (control)
     - ``rtl/nce_agu.sv:226``, ``u_agu1.state_o`` without reset
     - survived: the copy takes the voted state through its feedback voter
       during reset

The other four change no port under any input that the specification allows,
so no directed test of the main bench can catch them:

- 8, ``rtl/nce_wbuf.sv:83``: the request of partition 2's upper 512x64 stuck
  at 1, and 10, ``rtl/nce_sram_1024x16.sv:16``: the request of partition 3's
  1024x16 stuck at 1. Each only adds reads in cycles in which the macro would
  be idle. A capture register loads only in the cycle after a read of its own
  macro, whose data the extra read does not change, and a weight load never
  meets an issue.
- 17, ``rtl/nce_clock_gate.sv:9``: the test enable of the shadow clock gate of
  partition 2's weight row 3 stuck at 1. The shadow register then loads in
  every cycle, but the copy into the active register always comes exactly one
  cycle after row 3's own write, since both follow the same issue token, so
  the copied word is unchanged.
- 107, ``rtl/nce_l1_if.sv:273``: the response-valid register stuck at 1. The
  response is used only with the read tag, which is set two cycles after a
  granted read, and the L1 must answer every granted read in the next cycle,
  so the register is 1 whenever the tag is. Only an L1 that breaks its
  protocol shows the difference, and the specification gives no outcome for
  that.

The new case ``clip_flag`` catches none of the survivors, since none of them
is on the clip flags. The release's mutant check therefore still fails on the
draw over all modules (22 of 30 against 26), and no test of the main bench
can close it while the voters mask one copy's faults and the proofs of no
effect do not finish.

Release run (top-release-1)
---------------------------

``signoff run signoff/nce_top.toml --release`` on exp9's top, whose final
netlist and DEF equal clean-6's, counted the main bench alone:

::

    FAIL  mutants      1 of 2 items passed, 2633 s
            fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)

The control draw passed (16 of 20, bar 14). The eight survivors of the draw
over all modules, each with why the main bench does not show it:

- 3 and 28: a voter's select-mux pin stuck (``u_issue_voter`` bit 27 at
  ``u_agu2.issue``, ``u_stream_voter2`` bit 178 at ``u_stream0.state_o``):
  one copy's value at one voter input, which the other two copies outvote;
- 6, 15 and 26: inside one copy of a voted controller
  (``u_stream2.current[124]`` stuck at 0, ``u_agu0.last_tile`` stuck at 1,
  ``u_stream0.granted`` inverted): the voters mask one copy at every port;
  the second bench, which holds one copy at a constant, is not counted at a
  release;
- 8 and 10: a weight buffer SRAM's enable stuck at 1 (``u_part2``'s
  ``write_high`` into ``u_sram_high.req_i``, ``u_part3``'s check SRAM's
  ``A_MEN``), which adds reads whose data no capture register takes;
- 17: the test enable of a weight row's shadow clock gate stuck at 1 in
  ``u_part2``, whose extra loads are overwritten before the copy into the
  active registers.

No directed case was added for them. The partition's
release run (part-release-1) passed its mutant check.

clean-10
--------

The top's sign-off in clean-10 (runs/clean_build.rst) gives the main
bench alone 73.3% over all modules (22 of 30) and 80.0% in control logic
(16 of 20), with mutant 98 of the control draw set aside by the check's
rule (idle RAM pins, unused reads or scan mode) and redrawn. With both
benches the check passed; the survivors of both are 8, 10 and 17 over all
modules and 99, 101 and 107 in control logic, as in mutants-5. The release bar of 26 of 30
for the main bench alone is therefore still missed by four.
