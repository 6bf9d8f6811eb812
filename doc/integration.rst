Integration notes
=================

These notes are for the team that places Shaddock-NCE in the payload
processor. The engine is one hard block, ``nce_top``, with four copies of the
hardened partition ``nce_part`` inside it. Its ports, registers and their
behaviour are in the interface and the specification. Only the partition is
signed off so far: the top has been placed but not routed (see the run
records), so the top-level views below do not exist yet.

Clocks and resets
-----------------

- ``clk_i`` runs at 103 MHz (9.71 ns) and ``pclk_i`` at 40 MHz (25 ns). They
  are asynchronous to each other, and every crossing inside the engine is
  synchronized. Both clocks also carry the 25 MHz scan shift clock in test.
- ``rst_ni`` and ``presetn_i`` may be asserted at any time, asynchronously.
  Each is released inside the engine through a two-stage synchronizer on its own
  clock. Either reset may be applied alone: a core reset aborts a job and
  refuses APB transfers until it ends, and an APB reset leaves a job running.
- Keep ``test_mode_i`` and ``scan_en_i`` at 0 in mission mode. Under
  ``test_mode_i`` the reset synchronizers pass the resets straight through, so
  the tester must hold both resets inactive during shift.

L1 port
-------

The port is a same-cycle request/grant interface. The L1 must answer every
granted read with ``l1_rvalid_i`` exactly one cycle after the grant, and never
otherwise; the engine has no read tag. Write requests get no response. A
request stays unchanged until it is granted. The budget is 6.3 ns outside the
engine on each side, so the grant must arrive 6.3 ns after the clock edge at the
latest, and the request outputs are valid 6.3 ns before the next edge. All
addresses are 64-bit word addresses (byte address bits 31:3).

The L1 output registers are cleared at the clock edge, not asynchronously, so a
request presented when ``rst_ni`` falls stays stable until the end of that cycle
and may be granted there. The L1 should complete such a request normally; its
read response is ignored.

Safety outputs
--------------

``fault_ce_o``, ``fault_ue_o`` and ``fault_mismatch_o`` are one-cycle pulses
and ``irq_o`` a level, all straight from registers at the north edge, with
4.9 ns of budget outside. A pulse may come in consecutive cycles, so the safety
controller must sample every ``clk_i`` cycle or count pulses.

Physical
--------

.. list-table::
   :header-rows: 1

   * - Item
     - Partition ``nce_part``
     - Top ``nce_top``
   * - Outline
     - 1150.08 x 1171.80 um
     - about 3463 x 2415 um
   * - Signal layers
     - Metal1 to Metal5
     - Metal1 to TopMetal1
   * - Supply pins
     - TopMetal1 straps
     - TopMetal2 straps
   * - Pins
     - east edge, near the south-east corner
     - L1, faults, ``irq_o``, ``clk_i``, ``rst_ni`` north; APB west; scan and
       test south
   * - Static IR drop
     - 0.09% with the top's straps as sources (limit 1.5%)
     - not measured yet (limit 1.5%)

The top's TopMetal2 straps are 10 um wide at a 50.40 um pitch, with a VSS strap
centred on each channel between the partitions. The partition's IR drop was
measured with its supply fed where those straps cross its TopMetal1 pins, so
a change of the top's strap pitch or offset needs a new partition run.

Scan
----

``scan_in_i`` and ``scan_out_o`` carry 40 chains: bits 7:0 are the top's own
chains and bits 8p+15 to 8p+8 those of partition p. The partition chains hold
298 to 302 flops and the top chains 636 to 641. A lockup latch separates the
APB and core domains in the top's chain 0.

Views and the kit script
------------------------

``make handoff-nce_part`` collects the partition's GDS, LEF, Liberty for the
slow, typical and fast corners, netlist, SPEF and constraints in
build/handoff/nce_part. The Liberty views were each written in a session with
only that corner loaded, from constraints without a driving cell. The kit
script ``flow/kit/build_platform.py`` builds the platform copy without the
withdrawn RM_IHPSG13_1P_1024x64_c2_bm_bist; every build runs it first, and
integration should run it too, so that nothing can instantiate that macro.
