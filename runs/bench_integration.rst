Bench against the RTL: first runs
=================================

Runs bench-1 and bench-2: the twelve bench runs of ``designs/nce_top.json``
on the RTL in Verilator, each compared cycle by cycle with the reference
model's trace.

The first run passed nine of twelve. Every core-domain output matched in every
cycle. Two differences remained, both where the specification was open.

::

    perf_workload        rc=1   0.18s BENCH FAIL APB cycle 3849 APB read of 0x030 (record 10) prdata expected 0x00002400 seen 0x000023ff

``core_reset`` failed first in APB cycle 53, where a START cut by a 5 ns core
reset completed three APB cycles earlier than the model expected.

- ``PERF_CYCLES`` stopped at half 0's last issue (9,215 and 18,431 cycles),
  while the specification's own figures (9,216 and 18,432) count to half 1's.
  The specification now says so, and the design counts an issue of either half.
- The design ended a transfer that was waiting for its acknowledge with
  ``PSLVERR`` as soon as the APB side saw the core reset, and the core's
  acknowledge reset high. The specification had checked the reset only in the
  first access cycle. We kept the design's rule, which never reports a START
  as done that the reset then lost, and changed the specification and the model.

The second run passed twelve of twelve in 1.3 s, with ``FIGURE
perf_macs_per_channel 16.00`` and ``FIGURE redundant_macs_per_channel 8.00``.
