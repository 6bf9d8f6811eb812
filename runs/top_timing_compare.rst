Top timing in the flow, the sign-off and flat timing
=====================================================

Run timing-compare-1 times the top's final database of top-final-1 three ways
and matches the paths by endpoint. The three had disagreed on that layout:

::

    timing eco fast: setup wns 0.000 tns 0.000, worst 1.950, hold wns -0.009 tns -0.012, worst -0.009
    slack  min  hold  0  -0.017270  in_groups[5]$_DFF_PN0_/SCD  oaddr[21]$_DFF_PN0_/Q
    FAIL L1 inputs hold slack -0.068 ns

The first line is the flow's ECO stage, the second the sign-off's timing at
the fast corner (top-signoff-3), the third ``make flat-timing``. Setup agreed
at +0.024 ns.

We loaded the same netlist in one session for each tool and corner, 4
threads each:

- Flow: ``flow/open.tcl`` sourced as the final stage sources it (slow and fast
  in one session, the SDC read on the database, then ``final_slow.spef`` and
  ``final_fast.spef``).
- Sign-off: one corner a session, the names' escaped slashes made plain as the
  sign-off's layout export does, its own SPEF read before and after the SDC,
  clocks propagated, OCV, recovery, removal and gated-clock checks on.
- Flat: ``flow/flat_timing.tcl`` itself, with the variables of
  ``make flat-timing``, on the same final netlists and the flow's SPEFs.

Each session wrote the slack of every endpoint (one path each) and full
reports for twelve endpoints. Each reproduced its own tool's figures to the
picosecond, so the differences below are those of the tools.

Diagnosis
---------

The extraction and the derates are the same everywhere. The flow and the
sign-off extract with the same rules file, and their SPEFs carry the same
resistances and the same nominal capacitances. All three read the SDC's 5%
derates. At the slow corner, where the flow's and the sign-off's SPEFs are
scaled alike, the 6,600 hold paths and 353 setup paths under 1 ns that start
at the same register in both agree within 0.3 ps. Five things differ.

- **The flow's fast SPEF is scaled by 0.786, not 0.88.** ``adjust_rc``
  scales the extracted values, not those of the corner before, but
  ``read_extracted_parasitics`` divides the fast factor by the slow one. The
  first net of the top's SPEFs shows it (nominal, slow, fast):

  ::

      *D_NET *1 0.000349934
      *D_NET *1 0.000391927
      *D_NET *1 0.000274948

  The sign-off writes its fast SPEF as the nominal one with ``*C_UNIT 0.88
  PF``. The partition's SPEFs have the same fault, and flat timing reads both.
  At the fast corner the flow's register paths read from 0.070 ns less to
  0.025 ns more hold slack than the sign-off's. ``adjust_rc`` with the factor
  itself gave 0.88 on the partition's database.

- **The flow picks its port reference before it has wires.** The SDC asks for
  the register nearest the mean clock arrival while it is read, and
  ``open.tcl`` reads it on the bare database. The mean was then 2.262 ns
  (slow) and 0.993 ns (fast) against 3.079 and 1.337 ns on the extracted
  wires, and the chosen register ``u_stream2/state_o[8]`` is 0.076 ns (slow)
  and 0.028 ns (fast) ahead of the real mean. The port paths read up to
  0.080 ns more setup at the L1 inputs and 0.031 ns less hold. With two
  corners in one session the SDC also takes the register nearest the mean at
  both, which for ``pclk_i`` is about 0.055 ns off at the fast corner.

- **Flat timing lost the wires across the partitions' edges.** The script read
  the partitions' SPEFs before the top's, and OpenSTA then kept only one
  side's wire on each net that crosses an edge:

  ::

      Found 824 partially unannotated drivers.

  Read top first, the count is 0. The net ``clknet_leaf_10_clk_i``, which
  feeds two partitions' clock inputs, had 0.081 pF instead of 0.333 pF, so
  the partitions' registers and the top's registers on the same branches were
  clocked early (``u_abuf.gen_launch[1]`` by 0.107 ns at the slow corner).

- **Flat timing counted the port budgets from another mean.** In a flat
  session the SDC's mean clock arrival takes in the partitions' 9,780
  registers and the 18 SRAMs (14,843 sinks), where the sign-off takes the top's
  5,045 registers, with partitions and SRAMs as macros. The partitions'
  registers are clocked about 0.30 ns (slow) before the top's, so the mean
  came 0.32 ns (slow) and 0.17 ns (fast) early, with the wire loss above
  included. That is the L1-input miss (below).

- **The ECO's hold repair saw stale wires.** This is why the sign-off misses
  hold. The ECO stage repairs slews, setup and hold in one session on the
  route stage's SPEF. ``repair_design`` moved two of the four loads of
  ``oaddr[21]`` to a new buffer, but the net kept its old extracted wire in
  that session (``Wire capacitance: 0.3121-0.3122`` pF), and the hold repair
  that followed read 0.306 ns of slack at ``in_groups[5]/SCD``:

  ::

      [WARNING EST-0027] no estimated parasitics. Using wire load models.
          final |       0 |      12 |            0 |    +0.0% |   0.035 |   0.000 | shift[0]$_DFF_PN0_/SCD

  Routed and extracted, the net has 0.025 pF, clock-to-output falls from
  0.381 ns to 0.16 ns, and the slack is -0.009 ns in the flow and -0.017 ns at
  sign-off. ``u_l1/gen_slot[*].word_q[15]`` lost 0.25 ns the same way and kept
  +0.055 ns. We reproduced the ECO's repair on 9_route.odb with the same
  counts (36 buffers in 75 nets, 14 resized, 12 hold buffers). Setting the
  resizer's parasitics source to ``detailed_routing`` stopped
  ``repair_design`` with RSZ-0074.

One difference is by design. The flow times mode ``func`` with the test
controls released, so recovery paths from ``rst_ni`` through the reset bypass
read up to 0.81 ns less slack in the flow than at sign-off, which holds
``test_mode_i`` at 0. Flat timing on SPEFs scaled as the sign-off scales
them agrees with it on recovery and removal within 0.017 ns.

Worst paths
-----------

Slacks in ns. Cell suffixes such as ``$_DFF_PN0_`` are left out. "Flow fixed"
is the flow's session with the fast SPEF scaled by 0.88 and the SDC read again
after the SPEFs (the two ``open.tcl`` changes below). "Flat fixed" is the
committed ``flow/flat_timing.tcl`` on the flow's SPEFs as they are. n/a marks
an endpoint inside a partition, which the flow and the sign-off see only
through its view. Each table holds the twenty worst endpoints of any of the
first three columns.

Setup at the slow corner:

========================================================  ============================  ======  ========  ======  ==========  ==========
Endpoint                                                  Start                         Flow    Sign-off  Flat    Flow fixed  Flat fixed
========================================================  ============================  ======  ========  ======  ==========  ==========
``row_jump_q[9]/D``                                       ``in_groups[2]/Q``            +0.024    +0.024  +0.024      +0.024      +0.024
``u_requant.low_bytes_q[22]/D``                           ``u_regs.zero_point_o[1]/Q``  +0.042    +0.042  +0.042      +0.042      +0.042
``u_regs.status_q[1]/D``                                  ``l1_gnt_i``                  +0.188    +0.107  +0.445      +0.105      +0.108
``u_abuf.gen_launch[1].data_q[38]/D``                     ``u_abuf.capture_high_q/Q``   +0.266    +0.266  +0.159      +0.266      +0.249
``u_agu1/state_o[104]/D``                                 ``u_regs.ue_event_i/Q``       +0.184    +0.184  +0.184      +0.184      +0.184
``u_l1/gen_slot[7].u_gate.u_cell/GATE``                   ``u_stream0/state_o[181]/Q``  +0.187    +0.187  +0.187      +0.187      +0.187
``fill_last_q[9]/D``                                      ``in_groups[2]/Q``            +0.190    +0.190  +0.190      +0.190      +0.190
``u_agu1/state_o[70]/D``                                  ``u_regs.ue_event_i/Q``       +0.226    +0.226  +0.226      +0.226      +0.226
``u_agu1/state_o[65]/D``                                  ``u_regs.ue_event_i/Q``       +0.244    +0.244  +0.244      +0.244      +0.244
``u_part2/u_array.g_row[2].g_column[3].product_q[14]/D``  ``u_part2/byte_index[0]/Q``      n/a       n/a  +0.248         n/a      +0.272
``u_part3/u_array.g_row[2].g_column[3].product_q[14]/D``  ``u_part3/byte_index[0]/Q``      n/a       n/a  +0.248         n/a      +0.273
``u_part0/u_array.g_row[2].g_column[3].product_q[14]/D``  ``u_part0/byte_index[0]/Q``      n/a       n/a  +0.248         n/a      +0.274
``u_part1/u_array.g_row[2].g_column[3].product_q[14]/D``  ``u_part1/byte_index[0]/Q``      n/a       n/a  +0.248         n/a      +0.273
``u_requant.low_bytes_q[24]/D``                           ``u_regs.zero_point_o[1]/Q``  +0.249    +0.249  +0.249      +0.249      +0.249
``u_part2/u_array.g_row[0].g_column[3].product_q[14]/D``  ``u_part2/byte_index[0]/Q``      n/a       n/a  +0.259         n/a      +0.283
``u_part3/u_array.g_row[0].g_column[3].product_q[14]/D``  ``u_part3/byte_index[0]/Q``      n/a       n/a  +0.259         n/a      +0.284
``u_part0/u_array.g_row[0].g_column[3].product_q[14]/D``  ``u_part0/byte_index[0]/Q``      n/a       n/a  +0.259         n/a      +0.285
``u_part1/u_array.g_row[0].g_column[3].product_q[14]/D``  ``u_part1/byte_index[0]/Q``      n/a       n/a  +0.259         n/a      +0.283
``row_jump_q[8]/D``                                       ``in_groups[2]/Q``            +0.262    +0.262  +0.262      +0.262      +0.262
``u_agu1/state_o[71]/D``                                  ``u_regs.ue_event_i/Q``       +0.275    +0.275  +0.275      +0.275      +0.275
========================================================  ============================  ======  ========  ======  ==========  ==========

Hold at the fast corner:

=========================================  ==================  ======  ========  ======  ==========  ==========
Endpoint                                   Start               Flow    Sign-off  Flat    Flow fixed  Flat fixed
=========================================  ==================  ======  ========  ======  ==========  ==========
``u_stream0/state_o[60]/D``                ``l1_gnt_i``        +0.034    +0.065  -0.068      +0.062      +0.060
``u_stream2/state_o[60]/D``                ``l1_gnt_i``        +0.038    +0.070  -0.064      +0.068      +0.064
``u_stream1/state_o[60]/D``                ``l1_gnt_i``        +0.045    +0.077  -0.057      +0.075      +0.071
``u_l1/tag_valid_q/D``                     ``l1_gnt_i``        +0.057    +0.091  -0.045      +0.089      +0.083
``u_abuf.gen_launch[0].data_q[15]/SCD``    ``scan_in_i[1]``    +0.068    +0.103  -0.034      +0.100      +0.094
``u_stream0/state_o[63]/D``                ``l1_gnt_i``        +0.075    +0.107  -0.026      +0.105      +0.102
``u_stream1/state_o[63]/D``                ``l1_gnt_i``        +0.079    +0.111  -0.023      +0.109      +0.105
``in_groups[5]/SCD``                       ``oaddr[21]/Q``     -0.009    -0.017  -0.009      -0.017      -0.009
``in_groups[6]/SCD``                       ``oaddr[19]/Q``     -0.003    -0.011  -0.003      -0.011      -0.003
``u_cmp.gen_part[2].drain_q[32]/SCD``      ``scan_in_i[4]``    +0.093    +0.135  -0.009      +0.133      +0.119
``u_cmp.gen_part[2].buffer_q[0][45]/SCD``  ``scan_in_i[2]``    +0.104    +0.142  +0.002      +0.140      +0.130
``u_stream2/state_o[63]/D``                ``l1_gnt_i``        +0.111    +0.147  +0.009      +0.145      +0.137
``u_l1/response_data_o[19]/D``             ``l1_rdata_i[19]``  +0.115    +0.141  +0.013      +0.138      +0.141
``u_l1/response_data_o[22]/D``             ``l1_rdata_i[22]``  +0.116    +0.141  +0.014      +0.139      +0.142
``u_l1/response_data_o[35]/D``             ``l1_rdata_i[35]``  +0.117    +0.142  +0.015      +0.140      +0.143
``pair_step_q[0]/SCD``                     ``scan_in_i[5]``    +0.117    +0.170  +0.015      +0.168      +0.143
``u_l1/response_data_o[27]/D``             ``l1_rdata_i[27]``  +0.117    +0.143  +0.015      +0.141      +0.143
``u_l1/response_data_o[32]/D``             ``l1_rdata_i[32]``  +0.117    +0.143  +0.016      +0.141      +0.143
``u_stream0/state_o[58]/D``                ``l1_gnt_i``        +0.117    +0.153  +0.016      +0.150      +0.143
``u_l1/response_data_o[36]/D``             ``l1_rdata_i[36]``  +0.118    +0.144  +0.017      +0.141      +0.144
=========================================  ==================  ======  ========  ======  ==========  ==========

Hold at the slow corner:

=========================================  ==================  ======  ========  ======  ==========  ==========
Endpoint                                   Start               Flow    Sign-off  Flat    Flow fixed  Flat fixed
=========================================  ==================  ======  ========  ======  ==========  ==========
``u_stream0/state_o[60]/D``                ``l1_gnt_i``        +0.189    +0.262  -0.043      +0.264      +0.261
``u_stream2/state_o[60]/D``                ``l1_gnt_i``        +0.219    +0.291  -0.014      +0.293      +0.291
``u_stream1/state_o[60]/D``                ``l1_gnt_i``        +0.235    +0.308  +0.003      +0.310      +0.307
``u_abuf.gen_launch[0].data_q[15]/SCD``    ``scan_in_i[1]``    +0.243    +0.315  +0.010      +0.317      +0.315
``u_stream0/state_o[63]/D``                ``l1_gnt_i``        +0.261    +0.334  +0.028      +0.335      +0.333
``u_stream1/state_o[63]/D``                ``l1_gnt_i``        +0.275    +0.347  +0.042      +0.349      +0.346
``u_cmp.gen_part[2].drain_q[32]/SCD``      ``scan_in_i[4]``    +0.313    +0.386  +0.081      +0.388      +0.385
``u_l1/tag_valid_q/D``                     ``l1_gnt_i``        +0.320    +0.393  +0.087      +0.394      +0.392
``u_cmp.gen_part[2].buffer_q[0][45]/SCD``  ``scan_in_i[2]``    +0.331    +0.404  +0.099      +0.406      +0.403
``u_l1/response_data_o[35]/D``             ``l1_rdata_i[35]``  +0.382    +0.455  +0.149      +0.456      +0.454
``u_l1/response_data_o[32]/D``             ``l1_rdata_i[32]``  +0.383    +0.455  +0.150      +0.457      +0.454
``u_l1/response_data_o[19]/D``             ``l1_rdata_i[19]``  +0.383    +0.456  +0.151      +0.458      +0.455
``u_l1/response_data_o[22]/D``             ``l1_rdata_i[22]``  +0.385    +0.458  +0.152      +0.459      +0.457
``u_l1/response_data_o[36]/D``             ``l1_rdata_i[36]``  +0.386    +0.458  +0.153      +0.460      +0.458
``u_l1/response_data_o[25]/D``             ``l1_rdata_i[25]``  +0.389    +0.462  +0.156      +0.463      +0.461
``u_l1/response_data_o[27]/D``             ``l1_rdata_i[27]``  +0.390    +0.462  +0.157      +0.464      +0.462
``u_l1/response_data_o[20]/D``             ``l1_rdata_i[20]``  +0.393    +0.466  +0.161      +0.468      +0.465
``u_l1/response_data_o[33]/D``             ``l1_rdata_i[33]``  +0.394    +0.467  +0.162      +0.469      +0.466
``u_l1/response_data_o[23]/D``             ``l1_rdata_i[23]``  +0.396    +0.469  +0.164      +0.471      +0.468
``u_l1/response_data_o[39]/D``             ``l1_rdata_i[39]``  +0.400    +0.473  +0.168      +0.475      +0.472
=========================================  ==================  ======  ========  ======  ==========  ==========

Setup at the fast corner:

=========================  ============  ======  ========  ======  ==========  ==========
Endpoint                   Start         Flow    Sign-off  Flat    Flow fixed  Flat fixed
=========================  ============  ======  ========  ======  ==========  ==========
``u_regs.status_q[1]/D``   ``l1_gnt_i``  +1.950    +1.880  +2.062      +1.883      +1.921
``u_l1/l1_addr_o[28]/D``   ``l1_gnt_i``  +2.119    +2.062  +2.232      +2.064      +2.091
``u_l1/l1_addr_o[11]/D``   ``l1_gnt_i``  +2.122    +2.064  +2.234      +2.067      +2.093
``u_l1/l1_addr_o[23]/D``   ``l1_gnt_i``  +2.121    +2.064  +2.234      +2.067      +2.092
``u_l1/l1_addr_o[21]/D``   ``l1_gnt_i``  +2.126    +2.069  +2.238      +2.072      +2.097
``u_l1/l1_addr_o[15]/D``   ``l1_gnt_i``  +2.130    +2.072  +2.242      +2.075      +2.101
``u_l1/l1_addr_o[16]/D``   ``l1_gnt_i``  +2.131    +2.074  +2.243      +2.076      +2.102
``u_l1/l1_addr_o[29]/D``   ``l1_gnt_i``  +2.131    +2.075  +2.243      +2.077      +2.102
``u_l1/l1_addr_o[19]/D``   ``l1_gnt_i``  +2.131    +2.075  +2.243      +2.077      +2.102
``u_l1/l1_addr_o[6]/D``    ``l1_gnt_i``  +2.132    +2.076  +2.245      +2.078      +2.104
``u_l1/l1_addr_o[25]/D``   ``l1_gnt_i``  +2.133    +2.077  +2.245      +2.079      +2.104
``u_l1/l1_addr_o[31]/D``   ``l1_gnt_i``  +2.133    +2.077  +2.246      +2.080      +2.104
``u_l1/l1_addr_o[10]/D``   ``l1_gnt_i``  +2.136    +2.079  +2.248      +2.082      +2.107
``u_l1/l1_wdata_o[51]/D``  ``l1_gnt_i``  +2.162    +2.107  +2.275      +2.110      +2.134
``u_l1/l1_addr_o[12]/D``   ``l1_gnt_i``  +2.171    +2.115  +2.284      +2.118      +2.143
``u_l1/local_q[6]/D``      ``l1_gnt_i``  +2.179    +2.119  +2.291      +2.121      +2.150
``u_l1/l1_addr_o[7]/D``    ``l1_gnt_i``  +2.177    +2.120  +2.289      +2.123      +2.148
``u_l1/l1_wdata_o[40]/D``  ``l1_gnt_i``  +2.178    +2.121  +2.290      +2.124      +2.149
``u_l1/l1_addr_o[8]/D``    ``l1_gnt_i``  +2.183    +2.127  +2.296      +2.130      +2.154
``u_l1/parts_q[0]/D``      ``l1_gnt_i``  +2.188    +2.133  +2.300      +2.136      +2.159
=========================  ============  ======  ========  ======  ==========  ==========

The register-to-register paths agree once the fast SPEF is scaled alike. The
remaining flat differences on top registers are real effects of the hierarchy
(up to 0.019 ns on the branches that share a net with a partition's clock
input, which the view models as a lumped 0.143 pF). Inside the partitions flat
timing reads +0.272 ns of setup (the partition's own sign-off +0.253 ns) and
with SPEFs scaled as the sign-off's, +0.046 ns of hold at
``u_wbuf.u_sram_check.u_macro/A_DIN[3]`` (equal). Through
``halt_i`` flat timing reads 0.14 to 0.43 ns less setup than the partition's
view gives (+1.705 ns worst, ``u_part1``).

Four paths taken apart
----------------------

Arrival times in ns at the fast corner unless marked. The launch is the clock
at the start register, or the reference register's early (hold) or late
(setup) arrival for an input. Uncertainty is 0.050 ns (hold) and 0.300 ns
(setup) everywhere.

.. list-table:: ``oaddr[21]`` to ``in_groups[5]/SCD``, hold
   :header-rows: 1

   * - 
     - ECO's repair
     - Flow
     - Sign-off
   * - Launch clock
     - 1.242
     - 1.239
     - 1.273
   * - Clock to output and wire
     - 0.395
     - 0.159 (wire 0.001)
     - 0.161 (wire 0.001)
   * - Capture clock
     - 1.527
     - 1.521
     - 1.568
   * - CRPR, hold time
     - -0.063, -0.184
     - -0.064, -0.101
     - -0.066, -0.101
   * - Slack
     - +0.306
     - -0.009
     - -0.017

The capture branch (clock gate ``_37715_``) gains 0.047 ns and the launch
branch (``_37714_``) 0.033 ns from the 0.88 scaling, so the sign-off reads
8 ps less.

.. list-table:: ``l1_gnt_i`` to ``u_stream0/state_o[60]/D``, hold, input delay 0
   :header-rows: 1

   * - 
     - Flow
     - Sign-off
     - Flat
     - Flat fixed
   * - Reference register
     - ``u_stream2/state_o[8]``
     - ``u_stream2/state_o[95]``
     - ``reg_rdata[24]``
     - ``u_l1/l1_addr_o[7]``
   * - Launch (reference, early)
     - 1.244
     - 1.300
     - 1.142
     - 1.270
   * - Port to D
     - 0.176 (wire 0.016)
     - 0.181 (wire 0.017)
     - 0.176
     - 0.176
   * - Capture clock
     - 1.433
     - 1.462
     - 1.433
     - 1.433
   * - Slack
     - +0.034
     - +0.065
     - -0.068
     - +0.060

.. list-table:: ``l1_gnt_i`` to ``u_regs.status_q[1]/D``, setup, slow, input delay 6.3
   :header-rows: 1

   * - 
     - Flow
     - Sign-off
     - Flat
     - Flat fixed
   * - Launch (reference, late)
     - 3.153
     - 3.233
     - 2.896
     - 3.233
   * - Port to D
     - 2.146 (wire 0.125)
     - 2.146 (wire 0.125)
     - 2.146
     - 2.146
   * - Capture clock (one period on)
     - 12.432
     - 12.432
     - 12.432
     - 12.432
   * - Slack
     - +0.188
     - +0.107
     - +0.445
     - +0.108

.. list-table:: ``u_abuf.capture_high_q`` to ``u_abuf.gen_launch[1].data_q[38]/D``, setup, slow
   :header-rows: 1

   * - 
     - Flow
     - Sign-off
     - Flat
     - Flat fixed
   * - Launch clock, data
     - 3.222, 8.360
     - 3.222, 8.360
     - 3.222, 8.360
     - 3.222, 8.360
   * - Capture clock (one period on)
     - 12.436
     - 12.436
     - 12.329
     - 12.419
   * - Slack
     - +0.266
     - +0.266
     - +0.159
     - +0.249

L1 inputs in flat timing
------------------------

The flat hold misses are every path from ``l1_gnt_i`` into the stream
controllers and ``u_l1/tag_valid_q``, from ``l1_rdata_i[*]`` into
``u_l1/response_data_o[*]``, and from ``scan_in_i[*]`` into the first
register of each chain (-0.034 ns, the same figure in mode ``shift``). The
data paths and the capture clocks are the top's in both analyses. Only the
launch differs: the input delay of 0 counts from the early clock at the
reference register, and flat timing took ``reg_rdata[24]`` at 1.142 ns where
the sign-off took ``u_stream2/state_o[95]`` at 1.300 ns. That reference came
from the mean over the partitions' registers and the SRAMs, which the top's
sign-off leaves out, and from the partitions' clock nets read without their
own wires.

The port budgets are the top's, stated against the top's own registers,
since the top is the block that the cluster sees. The flat script's
reference was wrong, not the layout, so no hold buffers are needed at those
inputs. The sign-off gives them +0.065 ns (fast) and +0.262 ns (slow).
Buffers there would also cost the L1 input setup paths, which have
+0.107 ns at ``u_regs.status_q[1]``.

The script now reads the top's SPEF first and holds the clock pins of the
partitions' registers and of the SRAMs at 0 while the SDC is read, so the SDC
takes the mean over the top's own registers (commit 80acafa). A disabled pin
would not do, since the clock still reaches it. On the same files the flat
run then reads:

::

    L1 inputs                     1.921      0.060
    flat timing nce_top func fast: FAIL (1)

The remaining miss is ``in_groups[5]/SCD`` at -0.009 ns, the flow's figure,
because flat timing reads the flow's SPEFs. With SPEFs scaled by 0.88 it
reads -0.017 ns and +0.064 ns, the sign-off's figures. The planted fault
(``tests/faults/flat_setup_uncertainty.sdc``) still fails, and the partition
alone with its 0.88 SPEF reads +4.555 ns and +0.046 ns, the partition's
sign-off figures.

Hold margin for the ECO
-----------------------

The ECO repairs hold to 0.03 ns. We measured how far the flow's view of hold
can be above the sign-off's at the fast corner:

.. list-table::
   :header-rows: 1

   * - Source of difference
     - Flow above sign-off (ns)
   * - Fast SPEF at 0.786 (register paths, as built)
     - 0.025
   * - Port reference picked without wires (as built)
     - 0.030
   * - Port reference for ``pclk_i``, two corners in one session (with both ``open.tcl`` fixes)
     - 0.055
   * - Paths given hold buffers, from the repair's view to the sign-off's extraction
     - 0 (all 12 gained 0.002 to 0.030)
   * - Nets split earlier in the same ECO session
     - 0.32

The last row cannot be covered by a margin. A margin of 0.35 ns would touch
7,243 endpoints at the fast corner. Hold must be repaired on wires extracted
after the setup and slew repairs. For that repair we recommend a margin of
0.06 ns, the largest measured difference that remains (0.055 ns) rounded up.
On the final database, with both ``open.tcl`` fixes, a hold repair at 0.06 ns
inserted 12 buffers and left hold at +0.060 ns (fast) and setup at +0.024 ns
(slow). At 0.03 ns it inserted 3. Neither was routed.

Fixes
-----

Committed: ``flow/flat_timing.tcl`` (commit 80acafa), the SPEF order and the
registers of the mean, as above.

Proposed for ``flow/open.tcl``:

- In ``read_extracted_parasitics``, call
  ``adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale`` for each
  corner and drop ``applied``.
- At the end of ``read_corner_parasitics``, call ``read_constraints`` again
  when ``::clock_tree_built`` is set, so that the SDC measures the mean on the
  extracted wires. The eco, route and final stages then take their port
  budgets as the sign-off does. Emulated on the final database with both
  changes, the flow equals the sign-off within 0.1 ps on register paths and
  3 ps on the ``clk_i`` ports. The ``pclk_i`` ports keep the 0.055 ns of the
  two corners.

Proposed for ``flow/eco.tcl`` and ``mk/flow_top.mk``: with ``ECO_HOLD_ONLY``
set, the stage skips ``repair_design`` and setup repair and repairs hold
alone. A new stage ``9_2_hold.odb`` runs it on ``9_1_eco.odb`` and the SPEFs
that the ECO wrote, and ``final.odb`` depends on it. Extraction rewrites the
wires and the router then stops (DRT-1010, part-eco-1), so the second round
must be a session of its own. The hold margin goes to 0.06 ns in both rounds,
and the reports take the stage's name.

Proposed for ``flow/cts.tcl``: estimate the wires before the SDC is read
again after the tree, for the same reason as in ``open.tcl``. Its effect at
the tree stage was not measured.

Before and after
----------------

Worst slack in ns. "Flat fixed, 0.88" is the committed script on SPEFs scaled
as the sign-off scales them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow
     - Sign-off
     - Flat
     - Flow fixed
     - Flat fixed
     - Flat fixed, 0.88
   * - Setup, slow
     - +0.024
     - +0.024
     - +0.024
     - +0.024
     - +0.024
     - +0.024
   * - Hold, fast
     - -0.009
     - -0.017
     - -0.068
     - -0.017
     - -0.009
     - -0.017
   * - Hold, slow
     - +0.177
     - +0.177
     - -0.043
     - +0.177
     - +0.177
     - +0.177
   * - L1 inputs, hold, fast
     - +0.034
     - +0.065
     - -0.068
     - +0.062
     - +0.060
     - +0.064
   * - L1 inputs, hold, slow
     - +0.189
     - +0.262
     - -0.043
     - +0.264
     - +0.261
     - +0.261
   * - L1 inputs, setup, slow
     - +0.188
     - +0.107
     - +0.445
     - +0.105
     - +0.108
     - +0.108
   * - Scan inputs, hold, fast
     - +0.068
     - +0.103
     - -0.034
     - +0.100
     - +0.094
     - +0.102

In mode ``shift`` the committed script reads +0.094 ns (fast) and +0.315 ns
(slow) at the scan inputs, against the sign-off's +0.103 and +0.315 ns. The
shift-mode miss between the clock domains stays (-0.748 ns fast, -1.407 ns
slow).

Not done
--------

- The proposed flow changes were emulated in a timing session. No flow stage
  ran with them, and the ECO's second round was neither routed nor signed
  off. The rebuilt layout will move the figures.
- The sign-off was not run again. Its figures are those of top-signoff-3,
  which this run reproduced.
- The typical corner was not compared, and mode ``shift`` only at the scan
  inputs.
- The comparison sessions and their scripts stay in the build folder and are
  not part of the repository. The ECO's repair was replayed on the route
  stage's database of the same build.
- ``make flat-timing`` itself was not run. The script ran with its variables on
  the files of that build. The README's and top_closure.rst's flat figures
  (-0.068 and -0.043 ns) are those of the old script.
