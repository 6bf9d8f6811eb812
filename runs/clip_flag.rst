Bench: the clip-flag flip
=========================

Runs bench-3, bench-4 and clip-fault-1 to clip-fault-3.

The comparator compares the partners' clip flags together with their data, and
a committed tile's clip status sets ``STATUS.SAT``. Partners that agree on
their data also agree on their flags, so no run could make the flags differ,
and the flag comparison was exercised by nothing (design review, R17).
``DIAG.BIT`` 96 now flips the first drained beat's clip flag of partition
``PART`` where the comparator registers it, for the comparison and for the
tile's clip status alike. The reference model had read 96 to 127 as flipping
nothing. It now flips its flag for pixel column 0 at the point where a data bit
would flip, and 97 to 127 still flip nothing.

The case ``clip_flag`` (10,128 core cycles) is chained after
``replay,case_bank_release`` in the run list of both levels. It runs six jobs:

.. list-table::
   :header-rows: 1

   * - Mode
     - Layer
     - ``DIAG``
     - Expected
   * - redundancy
     - no sum clips
     - ``BIT`` 96, partition 0
     - mismatch in tile 0, replay, ``SAT`` clear
   * - redundancy
     - no sum clips
     - ``BIT`` 97, partition 1
     - no mismatch, ``ARM`` cleared
   * - redundancy
     - every sum clips and comes back
     - ``BIT`` 96, partition 3
     - mismatch in tile 0 (flag 1 against 0), replay, ``SAT`` set
   * - performance
     - no sum clips
     - ``BIT`` 96, partition 2
     - no mismatch, ``SAT`` set
   * - performance
     - only channel 5 at pixel 0 clips
     - none
     - ``SAT`` set
   * - performance
     - only channel 5 at pixel 0 clips
     - ``BIT`` 96, partition 1
     - ``SAT`` clear

The two redundancy flips hit the two partner pairs (0 with 2, and 1 with 3),
and the flag goes from 0 to 1 in one and from 1 to 0 in the other. Every
result word is the direct convolution's.

Results
-------

bench-3 is ``signoff run signoff/nce_top.toml --only design,bench`` and the
same for ``signoff/nce_part.toml``, each with its own ``--out``. Both passed
all twelve runs. The chained run compared 22,600 core cycles:

::

    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 23 s
    nce_tb: 3 cases, 22600 core cycles compared, 92 APB transfers checked, 0 cut by the APB reset
    BENCH PASS

The planted faults were copies of ``rtl/nce_cmp.sv`` in the build folder, none
committed. Each bench was built with Verilator and the kit's SRAM and cell
models, with the copy in place of ``rtl/nce_cmp.sv``, and run as
``build/FAULT/obj/bench +test=replay,case_bank_release,clip_flag +period_ns=9.71``.
``replay`` and ``case_bank_release`` passed under every fault, and
``clip_flag`` failed under each:

.. list-table::
   :header-rows: 1

   * - Run
     - Fault
     - First report
   * - clip-fault-1
     - both flag pairs left out of ``differ``
     - ``core cycle 399 fault_mismatch_o expected 1 seen 0``
   * - clip-fault-2
     - the flags of partitions 1 and 3 left out of ``differ``
     - ``core cycle 3041 fault_mismatch_o expected 1 seen 0``
   * - clip-fault-3
     - ``tile_sat_q`` loading the unflipped flag at the first beat
     - ``APB cycle 1833 APB read of 0x008 (record 44) prdata expected 0x00000142 seen 0x00000102``

::

    BENCH FAIL clip_flag: core cycle 399 fault_mismatch_o expected 1 seen 0
    BENCH FAIL clip_flag: core cycle 405 l1_req_o expected 0 seen 1
    BENCH FAIL clip_flag: core cycle 405 l1_we_o expected 0 seen 1
    BENCH FAIL clip_flag: core cycle 405 l1_addr_o expected 0x00002011 seen 0x00008000

Under clip-fault-1 the design sees no mismatch and presents tile 0's first
result word in a cycle in which the model, replaying, presents no request. Under clip-fault-3 ``SAT`` is wrong in
both directions (0x142 against 0x102 and back).

bench-4 repeated ``--only lock,design,bench,coverage`` at both levels on the
finished commits. Both passed, with 100% of lines and 99.65% of branches at the
top (99.3% of branches by the main bench alone) and 100% of both in the
partition. Not run: gate-level simulation with the new case. The mutant runs
that include it are in the mutants record.
