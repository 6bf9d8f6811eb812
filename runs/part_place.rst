Partition placement: outline and tie cells
==========================================

Runs part-place-1 and part-place-2, ``make nce_part-place`` at commits
239e8f2 and 0d7ca05.

The first synthesis of the partition with ``CHANNELS`` = 4 gave 16,365 cells
(the flow's count, macros included), against the 16,000 that the
specification aims at. Three channels would remove a quarter of the PE array and
five add one, so 4 stays; the other two widths were not synthesized. The top's
own logic came to 37,044 cells at its first synthesis, against the plan's
estimate of about 13,000, most of it in the requantizer's four 24x16
multipliers, the three copies of the stream controller and the drain and write
buffers.

The first placement of the real partition RTL used the plan's outline of
1150 x 1100 um. Synthesis gave 16,365 cells, and placement 21,078 cells, of
which 2,872 were tie cells: every flop in this library has a reset pin, so each
flop without a reset took a tie cell of its own. Utilization was 56.9%, over the
52% that fixes the outline. The log of this run was not kept; the figures
are those the run printed at the time.

We shared the tie cells after global placement, at most eight nearby pins to a
tie cell (the Liberty fanout limit), which took them from 2,880 to 426, and set
the outline to 1150.08 x 1171.80 um (core 1129.92 x 1149.12 um).

::

    Design area 675604 um^2 52% utilization.
    instances: 18667

.. list-table::
   :header-rows: 1

   * - Figure
     - part-place-1
     - part-place-2
   * - Instances
     - 21,078
     - 18,667
   * - Tie cells
     - 2,872
     - 425
   * - Utilization
     - 56.9%
     - 52.0%
   * - Worst setup slack (ns)
     - +0.30
     - +0.25

Two partitions and the 30 um channel now take 2,373.6 um of the top's height.
