Core reset into the L1 output registers
=======================================

Run top-reset-sta-1.

The core reset is asserted at an edge. With ``rst_ni`` falling between edges k
and k+1, the synchronizer's second stage falls at edge k+2, the controller
state clears through its asynchronous clears just after that edge, and the L1
output registers, which have only a synchronous clear, load 0 at edge k+3. The
bench cases ``core_reset`` and ``core_reset_window`` check this order at the
ports in a zero-delay RTL simulation. Such a simulation has no setup or hold
window, so the planted fault that the case failed on could only stand in for
the hazard of design review R7. Whether the registers capture cleanly is a
property of the timing between ``u_core_reset.second_q`` and the inputs of the
103 L1 output registers.

We timed those paths in an OpenSTA session of our own on the final netlists
and parasitics of both levels from the build of top-signoff-3, with the
``func`` constraints, at the slow and the fast corner, in the way that ``make
flat-timing`` reads them. The session ran ``report_checks -from
[get_pins u_core_reset.second_q*/CLK] -to`` the D pins of ``u_l1/l1_req_o``,
``l1_we_o``, ``l1_addr_o`` and ``l1_wdata_o``, once with OpenSTA's defaults
and once with ``sta::set_preset_clr_arcs_enabled 1``, which adds the paths that
pass through the controller registers' asynchronous clears.

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup, slow (ns)
     - Setup, fast (ns)
     - Hold, slow (ns)
     - Hold, fast (ns)
   * - synchronous clear (default timing)
     - +3.412
     - +7.343
     - +1.888
     - +0.687
   * - through a controller register's clear
     - -4.877
     - +4.466
     - +3.609
     - +1.325

::

    Startpoint: u_core_reset.second_q$_DFF_P_
    Endpoint: u_l1/l1_addr_o[28]$_SDFFE_PN0P_
       1.193   10.874 v block_last_q[9]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
              17.005   data arrival time
              12.128   data required time
              -4.877   slack (VIOLATED)

The hold figures cover edge k+2: nothing that the reset starts reaches the
registers' inputs before their hold window at that edge has closed. The setup
of the synchronous clear covers edge k+3.

The setup miss through the clears is at edge k+3, where the synchronous clear
already holds every input at 0. In this netlist the buffered core reset
(``core_rst_n``) drives a controlling input of the last or the second-to-last
gate before each of the 103 D pins (an ``a21oi_1`` after an ``o21ai_1`` for 94
bits, a ``nor2_1`` after an ``o21ai_1`` for 7, and an ``a21oi_1`` with the
inverted reset for ``l1_req_o`` and ``l1_we_o``). The late transitions of the
cleared state therefore cannot reach D while the reset is low. We read this
from the netlist with a script that is not part of the project, so it holds
for this netlist only.

Sign-off's slack check gives these D pins a worst setup slack of +0.300 ns in
top-signoff-3, and ``make flat-timing`` a worst of +0.024 ns over all paths,
so neither counted the paths through the clears. Both time the synchronous
clear. Not checked: a new netlist's gate structure at these D pins, and the
paths through the clears in any run of the flow.
