Top closure by class
====================

Runs top-place-11, top-grt-11, top-cts-6, top-shift-1, top-route-9,
top-eco-3 to top-eco-6 and part-route-1, from commit 4c6b5c5 on. The top was
rebuilt from synthesis on the RTL with the clip-flag flip (specification,
section RTL freeze), against the partition's views of part-signoff-6, to try
the fixes below one class at a time. The build that the README reports is
clean-4, a ``make signoff`` from a fresh clone with an empty build folder
(runs/clean_build.rst).

Shift-mode hold
---------------

top-signoff-1 listed 194 to 258 shift-mode hold misses of up to -1.407 ns,
all on functional D pins of scan flops in the core domain whose data comes
from APB registers (``reg_req`` to ``u_regs.u_request_sync.first_q``,
``reg_wdata[*]`` to ``in_groups[*]``, ``out_groups[*]``,
``u_regs.zero_point_o[*]``). The kit's Liberty gives D its hold check with no
scan-enable condition, and the shift constraints time both clocks as the one
scan clock. The APB tree reached its registers at about 1.2 ns and the core
tree at about 3.1 ns, behind the delay buffers that balance it to the
partitions' insertion delay.

We took the fix that the shift clocking asks for, not an exception: the tree
stage now builds a chain of ``sg13g2_buf_16`` at the ``pclk_i`` pin until the
APB tree's mean arrival at the slow corner equals the core tree's. In mode
``func`` the crossings are bounded with ``-ignore_clock_latency`` and the APB
port budgets count from the APB tree's own mean arrival, so neither moves. A
stage of its own then reads the shift constraints and repairs hold on them.

::

    apb clock: 0 stages, mean arrival 1.289 ns against 3.597 ns for clk_i
    apb clock: 23 stages, mean arrival 3.457 ns against 3.597 ns for clk_i
    apb clock: 24 stages, mean arrival slow 3.631 / fast 1.696 ns, clk_i slow 3.597 / fast 1.704 ns
    timing shift_start fast: ... hold wns -0.154 tns -5.019, worst -0.154
    [INFO RSZ-0046] Found 130 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 95 hold buffers.
    timing shift fast: ... hold wns 0.000 tns 0.000, worst 0.090

Hold in mode func and flat timing
---------------------------------

timing-compare-1 (runs/top_timing_compare.rst) timed top-final-1's database
as the flow, the sign-off and flat timing do and found the causes: the ECO's
hold repair read the nets that its own slew and setup repairs had split
with their old extracted wires; the flow's fast SPEF carried 0.786 of the
nominal capacitance, not 0.88, because each corner's factor was divided by
the one before; the flow picked its port reference register before any
wires were read; and the flat run read the partitions' SPEFs before the
top's and counted the mean clock arrival over the partitions' registers as
well as the top's. The flat script was corrected (flat L1-input hold -0.068
to +0.060 ns at the fast corner on the same files). In the flow the
extraction applies each factor to the extracted values, the SDC is read
again once the wires are, the tree stage estimates the wires before it
reads the SDC, and a second ECO pass in a session of its own repairs hold
on the first pass's extraction with a margin of 0.06 ns, the largest
difference to the sign-off that timing-compare-1 measured (0.055 ns at the
APB ports).

Capture registers
-----------------

A new stage (flow/capture.tcl) places each SRAM's capture registers before
global placement, in the first free rows beyond the SRAM's halo, under the
output pin that each captures, and fixes them. The registers are found from
the SRAMs' A_DOUT nets, and a net with any other load stops the stage. The
L1 band's second placement keeps them fixed.

::

    capture registers: 272 placed and fixed, farthest 49.3 um from its pin

At the partition the same stage was tried (part-route-1, clean-1). Global
placement met -1.04 ns against -0.32, the tree stage -0.02 against -0.74,
but after detailed routing setup was -0.68 ns against -0.20, and the ECO's
setup repair stopped with RSZ-0074 on a decoder net in the capture channel:

::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_26526_/Y' and net '_05643_' at grid (831600, 903600): found route to 1 pins, expected 3

So the stage runs at the top only. The partition's placer puts its capture
registers in its channel on its own, up to 132 um from their pins, with
nothing in front of them (targets report).

Clock fanout, slew and load
---------------------------

The tree stage now splits every clock net that drives more than eight loads
into groups of up to eight behind a ``sg13g2_buf_16`` each. At the top it
split the two launch-gate roots that had driven 16 (``clock fanout: 2 nets
split``). The second ECO pass repairs slew, capacitance and fanout after its
hold repair, on the first pass's extraction, so that only antenna diodes
come after it.

The core reset's distribution was not rebuilt as a planned tree: the
buffers in front of its register pins come from timing-driven global
placement, which strings ``sg13g2_buf_1`` with fanouts of 7 and 8 into
chains six deep (1.0 to 1.6 ns a stage at the slow corner). Within the
functional constraints only the path from ``u_core_reset.second_q`` is timed
through them; the flow also times the test-mode bypass from ``rst_ni``,
which the sign-off holds by case analysis.

Antennas
--------

The ECO's antenna repair now runs until no net is left, up to six rounds,
with diodes alone and one repair iteration a round, and stops while the
router reports violations. At the top the route stage leaves its antennas
to the ECO (293 nets in top-route-9). The first repair round put ten
jumpers on TopMetal1 over bank A with its 603 diodes, and 175 shorts and
spacing violations stayed through ten routing passes (top-eco-3, stopped).
With diodes alone (602) the router came down to 27 violations after twelve
passes, and 23 nets were left over the ratio (top-eco-4). Every violation
lay within 50 um of x = 1525 um over bank A's lower 512x64, on TopMetal1
(19), Metal5 (4) and Metal4 (4):

::

    Short TopMetal1 1526.0200 1793.1800 net:_00017_ net:net18497
    Short Metal5 1519.1000 1834.0400 net:_13936_ net:u_abuf.gen_capture\[0\].low_q\[20\]
    Short Metal4 1665.5000 1655.6400 obstruction: ... net:_14321_
    Metal Spacing TopMetal1 1534.2200 1777.1800 net:VSS net:net18497

That is where the capture registers' outputs cross the lower 512x64 to the
centre band, on TopMetal1 between the grid's TopMetal1 straps.

The second ECO pass then stopped in its electrical repair:

::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_26217_/Y' and net '_06132_' at grid (2048400, 1191600): found route to 1 pins, expected 2

(top-eco-5). The resizer builds a changed net's wires from its global
route, and the nets that the first pass gave diodes have no global route to
the diode. The same error had stopped the partition's ECO in clean-1. A
repair that stops so is now reported and the stage goes on with what it
changed (top-eco-6): its hold repair added 12 buffers, its electrical repair
stopped at the first such net, and the router took 96 nets again.

Routing over the SRAMs
----------------------

Metal1 to Metal4 are obstructed over each of the top's SRAMs except a 2 um
strip at its pin edge (flow/sram_obstructions.tcl, before global placement),
so the top's signals cross them on TopMetal1. In clean-4 the router's own
report was empty at the end of the route stage and of both ECO passes
(route_drc.rpt, 9_1_eco_drc.rpt and 9_2_repair_drc.rpt, 0 violations each),
against six shorts to the lower 512x64's Metal4 supply in top-eco-2; the
sign-off's routing check passed as before. The hot spot of top-eco-4 over
bank A's lower 512x64 did not recur there. At the partition the
obstructions sent the weight buffer's nets round the SRAMs: setup after
routing fell to -0.63 ns (part-route-1), so the partition keeps the SRAMs'
own obstructions, and its router reports were empty without them.

Result in the clean build
-------------------------

clean-4 carries every change above (runs/clean_build.rst). The antenna
rounds of its first ECO pass went 303, 15, 1, 2, 1 and 1 nets, with the
router's report empty after each round, and the second pass's rounds ended
at one net as well. Its second pass stopped its electrical repair with
RSZ-0074 on the first net, so the slews, loads and fanouts that the first
pass left stay (signoff/pending).

Not run
-------

A non-default rule on the top's clock trunk was not tried.
