Partition global route: rows beside the macros
==============================================

Runs part-grt-1 and part-grt-2, ``make nce_part-grt`` at commit c0ee42a, with
the layer adjustments 0.65 on Metal2, 0.5 on Metal3 and 0.15 above, signals up
to Metal5, ideal clocks and parasitics from the global route.

The first route without repair missed by 0.76 ns, with 38 slew violations, 22
of them on SRAM inputs. An earlier trial route had shown the worst path from the
decoder's bank select register (``u_wbuf.decode_bank_q``) through the 64 bank
multiplexers and the Hsiao syndrome to the error flag register (-1.11 ns). The
logs of these trials were not kept.

A first repair at a margin of 0.05 ns left -0.13 ns. Two causes were found in
the layout. The rows stopped 40 um from each macro on every side, so repeaters
that the repair put in the corridors beside the SRAMs were legalized up to
140 um away. And the repair margin was too small for the difference between the
placement estimate and the route.

The rows now stop 4.8 um beside each macro and 40 um above and below, where
the pins are, and the repair runs to 0.3 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - part-grt-1
     - part-grt-2
   * - WNS (ns)
     - -0.759
     - +0.345 (worst slack)
   * - TNS (ns)
     - -2.738
     - 0
   * - Hold (ns, no clock tree)
     - -0.431
     - -0.463
   * - Overflow
     - 0
     - 0 (19.1% of the resources used)

The worst path is now the PE multiply (``byte_index`` to ``product_q``). Hold
at the SRAM inputs waits for the clock tree's hold repair.
