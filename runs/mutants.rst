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
