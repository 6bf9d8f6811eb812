Top placement and global route
==============================

Runs top-place-1 to top-place-3 (``make nce_top-place``) and top-grt-1 and
top-grt-2 (``make nce_top-grt``). The partitions enter as their abstract (LEF)
and slow Liberty view; clocks are ideal.

The first placement (top-place-1, commit 3dc6ce4) missed by 0.52 ns, and after
the floorplan of commit a285dc0, which keeps the top's logic out of the south
band and faces each 1024x16 to the centre band, by 0.62 ns (top-place-2):

::

    wns max -0.622
    tns max -0.870
    instances: 43066

The worst path ran from the requantizer's ``SCALE`` register through a
``sg13g2_buf_1`` driving 0.2 pF (1.27 ns of slew) into the four 24x16
multipliers. The flow ran only repair_design at placement. A setup repair at
placement (commit 2e1226d, stage ``5_4_timed``) resized two cells. The
placement from a clean clone of that commit, with the routed partition's views,
met the target (top-place-3):

::

    worst slack max 0.13        (after the setup repair)
    worst slack max 0.016       (after detailed placement)
    tns max 0.000

Global routing of the top does not converge yet. top-grt-1 (the floorplan of
commit 3dc6ce4) overflowed in both channels between the partitions and over
both banks. top-grt-2 (a trial floorplan after commit a285dc0, not committed)
cleared the channels but not bank A:

.. list-table::
   :header-rows: 1

   * - Region, direction
     - top-grt-1 use, overflow
     - top-grt-2 use, overflow
   * - Channel between partitions 0 and 1, horizontal
     - 97.1%, 68
     - 93.8%, 0
   * - Channel between partitions 2 and 3, horizontal
     - 96.3%, 41
     - 73.4%, 0
   * - Bank A, vertical
     - 83.2%, 199
     - 85.0%, 3,645
   * - Bank B, vertical
     - 83.1%, 119
     - 79.7%, 2
   * - All named regions
     - 660 tracks
     - 3,781 tracks
   * - Runtime
     - 28 min
     - 34 min

A third trial (top-grt-3, another uncommitted outline change) brought the
named regions to 1,992 tracks of overflow, still over bank A (1,762 vertical,
224 horizontal), with both channels clear (89.2% and 70.5% of their horizontal
tracks).

The timing of these global routes (-21.7 and -11.0 ns) reflects the overflowed
detours, not the logic, and was not repaired. The channels answer design
review items R9 and R10 for this floorplan: the APB inputs and everything else
that crosses between partitions 0 and 1 fit in a 29.82 um channel at 93.8% of
its horizontal tracks. Bank A's vertical overflow, where the column's nets cross
the SRAM strip, is the next floorplan work, and no detailed routing of the top
has been run.

A later floorplan (commit 9a10652: 300 um L1 band, 120 um corridor through the
banks, die 3543.84 x 2555.28 um, 1.39:1) placed at -0.002 ns worst slack
(TNS -0.004 ns) after the setup repair, and its global route overflowed by 46
tracks, all over bank A, with -6.4 ns of unrepaired slack on the detoured
stream-controller nets (top-place-4, top-grt-4). The README's top outline
figures are those of top-place-3.
