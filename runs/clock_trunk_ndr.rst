Non-default rule on the top's clock tree roots (top-ndr-1)
===========================================================

The top builds its tree with ``-apply_ndr none`` (flow/cts.tcl), because
in top-route-2 and top-route-6 the routing stage's global route gave up the
rule one root net at a time and started its congestion iterations over.
Since then the corridors through bank A, the TopMetal1 pitch and the
layer adjustments have changed, so the rule was tried once more.

Run top-ndr-1: clean-6's commit (e881ed9) with ``-apply_ndr root_only`` in
place of ``none`` for the top, from clean-6's global-route database
(``7_grt.odb``) through the tree, the shift-mode hold stage, the diode
stage and the routing stage, at eight threads. The ECO passes were not run.

::

    nets with a non-default rule after the tree: 134 (CTS_NDR_0 ...)

.. list-table::
   :header-rows: 1

   * - Figure
     - clean-6 (no rule)
     - top-ndr-1 (root nets)
   * - tree, slow setup / fast hold (ns)
     - -0.205 / +0.088
     - -0.205 / +0.088
   * - global route: extra iterations, overflow
     - 5, 0
     - 5, 0
   * - global route: usage, TopMetal1 usage
     - 22.51%, 9.28%
     - 22.55%, 9.38%
   * - after repair on the global route: slow setup / fast hold (ns)
     - +0.199 / -0.147
     - -0.132 / -0.045
   * - detailed route: violations after each pass
     - 15,191, 2,685, 2,070, 8, 1, 1, 0
     - 15,262, 2,606, 2,093, 25, 0
   * - routed wire length (um)
     - 4,049,104
     - 4,051,193
   * - routed: slow setup / fast hold (ns)
     - -0.620 / +0.003
     - -0.709 / -0.098

The global route converged as without the rule, and the detailed route
ended clean, two passes sooner. Setup after the routing stage was 0.09 ns
worse and fast hold 0.10 ns worse; both are what the ECO passes repair, and
those were not run on it. The rule was not adopted: it changes the top's whole routed database,
and no clean build has run with it. It stays a candidate with this record.
