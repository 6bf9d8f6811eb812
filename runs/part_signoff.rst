Partition sign-off
==================

Runs part-signoff-1 to part-signoff-3: ``signoff run signoff/nce_part.toml``
on the partition routed by ``make nce_part-final`` at commit 3f1c6a0
(sign-off configuration from commit 4fec120 on).

Two earlier sign-off runs of the routed partition failed on timing, and each
gave a flow fix (the logs of those two runs were overwritten by later runs).

- Hold at the SRAM data inputs missed by 0.09 ns. The tree builder had put up
  to ten delay buffers in front of each SRAM clock pin, clocking the macros
  0.55 ns after the registers that drive them. The SRAM clock pins now join the
  net of the nearest clock gate after the tree is built, which clocks them 0.6 to
  0.8 ns early and gives the read path 1.93 ns of slack in place of 1.37 ns.
- Setup then missed by 0.21 ns while the flow showed +0.35 ns. The sign-off
  extracts with 1.12 times the nominal wire capacitance at the slow corner (and
  0.88 at the fast one); the flow now scales its estimates the same way.

part-signoff-1 then passed every check but ``record`` (no row in
runs/signoff.csv yet). part-signoff-2, run with ``--record``, wrote the figures,
and part-signoff-3 gave the verdict on the committed table:

::

    PASS  slack        42 of 42 items passed, 73 s
    PASS  ir           2 of 2 items passed, 340 s
    PASS  drc          3 of 3 items passed, 707 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS nce_part: 30 passed; not applicable: frozen, rebuilt, levels, goals

.. list-table::
   :header-rows: 1

   * - Figure
     - part-signoff-3
   * - Setup slack, worst mode and corner (ns)
     - 0.333
   * - Hold slack, worst mode and corner (ns)
     - 0.048
   * - Static IR drop (limit 1.5%)
     - 0.09% (1.06 mV)
   * - Power on the performance workload
     - 25.4 mW
   * - Cells placed (no fill)
     - 20,518
   * - Utilization after the tree and repair
     - 56.1%
   * - DRC markers, LVS errors, router violations
     - 0, 0, 0
   * - Mutants caught
     - 27 of 30, 17 of 20
   * - Coverage
     - 100% of lines and of branches

The IR drop is fed at the 345 crossings of each rail with the top's TopMetal2
straps (10 um wide at a 50.40 um pitch, a VSS strap centred on each channel),
which is where the top joins the partition. If the top's strap pitch or offset
changes, these points change too. The density rules were not run (the
configuration does not ask for them). The whole run took about 12 minutes, of
which DRC was 707 s.
