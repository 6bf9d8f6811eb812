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

Reset mask check (reset-mask-1)
-------------------------------

The reading above, done once by a script outside the project, is now a
check of the project: ``flow/reset_mask.tcl``, run by ``make reset-mask``
on the final netlists (a step of ``make signoff``) and by ``make ci`` on the
synthesized ones. In an sta session with both levels' netlists linked, mode
``func``'s test controls at 0 and the net ``core_rst_n`` held at 0 at its
driver by case analysis, it requires the D pin of each of the registers that
drive ``l1_req_o``, ``l1_we_o``, ``l1_addr_o`` and ``l1_wdata_o`` to be the
constant 0, whatever every register holds; with the reset held at 1 some of
them must follow their logic. While the reset is low the paths through the
controllers' clears then end at a gate that the reset holds, so they cannot
decide a capture at edge k+3; the synchronous clear's own path is timed by
the sign-off and by flat timing.

On clean-6's netlists (``final.v`` and ``1_synth.v`` of both levels):

::

    reset mask: PASS 103 of 103 L1 output registers held at 0 by core_rst_n (_32645_/Y) in mode func; 103 follow their logic with the reset high

Its bad input (``tests/faults/reset_mask_data_from_q.py``) gives
``l1_addr_o[28]``'s register its own Q as D:

::

    reset mask: FAIL u_l1/l1_addr_o[28]$_SDFFE_PN0P_/D is X with the core reset low
    reset mask: FAIL (1) 102 of 103 L1 output registers held at 0 by core_rst_n (_32645_/Y)

Not shown by it: the timing of the reset's own release (recovery and
removal at the clears, which the sign-off checks), and the window
between edge k+2 and the moment the reset reaches each gate, which is the
timed hold of the synchronous clear.
