Extraction against sign-off's
=============================

On the rebudgeted top, sign-off read three AXI-to-count paths 0.62 ns slower
than the flow, and its setup failed by 0.322 ns (run record "Partition
rebudget from flat timing"). A second ECO round on sign-off's own parasitics
cleared it at ``0388a52``, so the layout needed a sign-off run to build. We
compared the flow's slack with sign-off's endpoint by endpoint on the same
routed layouts, found two causes in the flow's parasitics and removed both.
The second ECO round is gone.

Method
------

* ``make endpoints-partition`` and ``make endpoints-top`` (``e802a8d``) load
  a saved stage as the flow does and write the flow's setup slack (slow
  corner) and hold slack (fast corner) at every endpoint. Sign-off's slack
  at each endpoint comes from its own ``sta.tsv`` of the functional mode.
* For the layout at ``0388a52`` we copied its built stages into
  ``build/before`` and ran the same targets with ``ENDPOINT_SPEF=nominal``,
  which reads the one nominal SPEF file at both corners, as the flow did then.
  The estimates' new wire values play no part in timing on a SPEF file.
* The top's flow reads the partition's budget views, sign-off its own views.
  The top's tables give the flow's slack both ways. The second run sets
  ``TOP_VIEWS`` to the partition's own views and ``ENDPOINT_FILE`` to a file
  of its own.
* ``flow/spef_timing.tcl`` runs sign-off's timer (``openroad``) with
  sign-off's libraries and constraints (``rop_top.sdc`` and
  ``rop_top_func.sdc``) on a layout with a SPEF file of choice. It split the
  difference on the top's first ECO layout by its parasitics. With sign-off's
  own slow file it gives -0.322 ns at ``count_value[2]``, the figure of
  sign-off's failed run at ``2bb5156``.

Causes
------

* Capacitance by corner. Sign-off extracts once at nominal and writes each
  corner's file with its capacitance unit scaled, ``*C_UNIT 1.12 PF`` at the
  slow corner (maximum RC) and ``0.88 PF`` at the fast one (minimum RC). The
  flow read its nominal file at both corners. The estimates before routing
  also took one set of layer values for both corners.
* Via resistance. The platform's RC script for estimates gives Via1 to Via4
  2 ohms, TopVia1 0.4 and TopVia2 0.22, a tenth of the technology LEF's 20,
  4 and 2.2. ``set_layer_rc -via`` writes these values into the database,
  where extraction reads them too, and every stage saved them in its
  database. Sign-off sets the LEF's values before it extracts. On the top's
  final layout at ``0388a52`` the flow's SPEF summed 2.0 Mohm of resistors
  against 6.73 Mohm in sign-off's, and the first resistor behind the driver
  of ``net10531`` was 4.4 ohms against 40.5. The same extraction with the LEF's via values
  summed 6.71 Mohm.
* Wire capacitance itself agreed within a few percent. The flow's nominal
  file holds 1.6% more than sign-off's on the top and 3.7% more on the
  partition.

.. code-block:: text

    net10531 of the top at 0388a52, first resistor behind the driver
    flow, 6_final.spef:             1 *64315:Y *30848:1 4.40656
    sign-off, typ_1p20V_25C.spef:   1 *298502:Y *22270:8 40.5104
    sign-off, slow_1p08V_125C.spef: *C_UNIT 1.12 PF

The table splits the difference on the top's first ECO layout, where the
flow read +0.297 ns and sign-off -0.322 ns at the worst endpoint. Every
column but the first is sign-off's timer with sign-off's views and
constraints. They read the flow's nominal file, the same file with
``*C_UNIT 1.12 PF``, a new extraction of ``5_3_eco.odb`` with the LEF's via
resistances scaled by 1.12, and sign-off's own slow file. The corner factor
moves the worst endpoint by 0.48 ns and the vias by 0.19 ns more. The
first column is the flow's own reading, with the budget views. The
difference column is the last flow column less sign-off's.


.. list-table:: Top's first ECO layout at 0388a52, 10 worst setup endpoints, slow corner (ns)
   :header-rows: 1

   * - endpoint
     - flow's view
     - nominal
     - x1.12
     - LEF vias, x1.12
     - sign-off
     - difference
   * - ``u_reg_block.u_register_file.count_value[2]$_DFF_P_/D``
     - +0.297
     - +0.298
     - -0.178
     - -0.364
     - -0.322
     - -0.042
   * - ``u_reg_block.u_register_file.count_value[15]$_DFF_P_/D``
     - +0.577
     - +0.577
     - +0.075
     - -0.123
     - -0.081
     - -0.042
   * - ``u_reg_block.u_register_file.count_value[9]$_DFF_P_/D``
     - +0.553
     - +0.551
     - +0.043
     - -0.066
     - -0.048
     - -0.018
   * - ``u_reg_block.u_register_file.count_value[14]$_DFF_P_/D``
     - +0.545
     - +0.544
     - +0.051
     - +0.009
     - +0.047
     - -0.038
   * - ``u_part2/drain_valid[14]``
     - +0.160
     - +0.257
     - +0.206
     - +0.164
     - +0.176
     - -0.012
   * - ``u_part3/drain_valid[14]``
     - +0.161
     - +0.257
     - +0.207
     - +0.165
     - +0.176
     - -0.011
   * - ``u_part0/drain_valid[14]``
     - +0.163
     - +0.259
     - +0.209
     - +0.173
     - +0.183
     - -0.010
   * - ``u_part1/drain_valid[14]``
     - +0.168
     - +0.265
     - +0.215
     - +0.172
     - +0.183
     - -0.010
   * - ``u_reg_block.u_register_file.count_value[3]$_DFF_P_/D``
     - +0.750
     - +0.750
     - +0.244
     - +0.159
     - +0.202
     - -0.043
   * - ``u_reg_block.u_register_file.count_value[0]$_DFF_P_/D``
     - +0.877
     - +0.878
     - +0.442
     - +0.201
     - +0.233
     - -0.032

The large nets
--------------

The failing path leaves the AXI request register at the west end of the
band (x 106 um), passes the count address decode and the register file's
counter select, which picks one of the return pipelines' counts, and ends
at the count register near where it started. On the way it reaches
x 5,941 um and comes back, 24 cells in all. At the
slow corner in sign-off's extraction an ``sg13g2_inv_4`` at x 2,190 um drove
0.582 pF to an ``sg13g2_nand2_1`` at x 4,874 um, with an output slew of
0.825 ns, 1.586 ns at the far input and 0.734 ns of wire delay. An
``sg13g2_buf_2`` on the way back drove 0.346 pF. No limit asked for a repair.
The slow Liberty allows 1.2 pF on ``sg13g2_inv_4``, 0.6 pF on
``sg13g2_buf_2`` and a transition of 2.507 ns on every pin, the constraints
set only a fanout of 8, and ``repair_design`` runs without a wire length
or margins. Only timing repair could split these nets, and the flow read the
path with +0.297 ns. We left the repair settings as they are. With the
corner files, timing repair splits them. The new top has one net above
0.3 pF in the nominal file (0.334 pF), against 15 at ``0388a52`` (largest
0.509 pF).

Change
------

* ``775a425``: every stage sets the LEF's via resistances again after the
  platform's RC script, and stops with an error if the database then holds
  other values. Estimates take the platform's layer and wire capacitance
  times 1.12 at the slow corner and 0.88 at the fast one, and times 1.12
  before the clock tree, where only the slow corner is read.
* ``682a836``: extraction writes the nominal file and a slow and a fast copy
  whose ``*C_UNIT`` carries the factor, and each corner reads its own. The
  ECO rounds, the final timing and the partition's timing views read them.
  The top's second ECO round, its sign-off parasitics target and the ECO
  scripts' ``ECO_SPEF_*`` variables are gone. The hand-off SPEF stays the
  nominal file, as sign-off's typical one.
* The ECO rounds keep 0.1 ns of setup and hold margin.

Before
------

Sign-off's figures are those of its runs on the same layouts, the top's at
``0388a52`` and the partition's at ``2bb5156``, whose partition layout is
the same file.

.. list-table:: Partition at 0388a52, 20 worst setup endpoints, slow corner (ns)
   :header-rows: 1

   * - endpoint
     - flow
     - sign-off
     - difference
   * - ``g_drain[14].u_drain.head_hit[10]$_DFFE_PP_/D``
     - +0.189
     - +0.174
     - +0.015
   * - ``g_drain[14].u_drain.head_hit[11]$_DFFE_PP_/D``
     - +0.192
     - +0.176
     - +0.016
   * - ``g_drain[14].u_drain.head_hit[6]$_DFFE_PP_/D``
     - +0.193
     - +0.178
     - +0.015
   * - ``g_drain[14].u_drain.head_hit[9]$_DFFE_PP_/D``
     - +0.201
     - +0.186
     - +0.015
   * - ``g_drain[15].u_drain.tail_hit[14]$_DFFE_PP_/D``
     - +0.278
     - +0.250
     - +0.028
   * - ``g_drain[15].u_drain.tail_hit[15]$_DFFE_PP_/D``
     - +0.279
     - +0.253
     - +0.026
   * - ``g_drain[15].u_drain.tail_hit[12]$_DFFE_PP_/D``
     - +0.281
     - +0.254
     - +0.027
   * - ``g_drain[8].u_drain.head_hit[15]$_DFFE_PP_/D``
     - +0.290
     - +0.256
     - +0.034
   * - ``g_drain[15].u_drain.tail_hit[21]$_DFFE_PP_/D``
     - +0.287
     - +0.260
     - +0.027
   * - ``g_drain[15].u_drain.tail_hit[16]$_DFFE_PP_/D``
     - +0.289
     - +0.262
     - +0.027
   * - ``g_drain[8].u_drain.head_hit[8]$_DFFE_PP_/D``
     - +0.298
     - +0.265
     - +0.033
   * - ``g_drain[8].u_drain.head_hit[19]$_DFFE_PP_/D``
     - +0.306
     - +0.272
     - +0.034
   * - ``g_drain[8].u_drain.head_hit[21]$_DFFE_PP_/D``
     - +0.306
     - +0.274
     - +0.031
   * - ``g_drain[8].u_drain.head_hit[16]$_DFFE_PP_/D``
     - +0.305
     - +0.275
     - +0.030
   * - ``g_drain[8].u_drain.head_hit[14]$_DFFE_PP_/D``
     - +0.309
     - +0.278
     - +0.032
   * - ``g_drain[8].u_drain.head_hit[20]$_DFFE_PP_/D``
     - +0.317
     - +0.284
     - +0.033
   * - ``g_drain[15].u_drain.tail_hit[22]$_DFFE_PP_/D``
     - +0.327
     - +0.299
     - +0.028
   * - ``g_drain[10].u_drain.head_hit[0]$_DFFE_PP_/D``
     - +0.348
     - +0.304
     - +0.044
   * - ``g_drain[10].u_drain.head_hit[10]$_DFFE_PP_/D``
     - +0.348
     - +0.306
     - +0.042
   * - ``g_drain[10].u_drain.head_hit[9]$_DFFE_PP_/D``
     - +0.357
     - +0.316
     - +0.041

.. list-table:: Top at 0388a52, 20 worst setup endpoints, slow corner (ns)
   :header-rows: 1

   * - endpoint
     - flow, budget views
     - flow, partition views
     - sign-off
     - difference
   * - ``u_reg_block.u_register_file.count_value[15]$_DFF_P_/D``
     - +0.749
     - +0.749
     - +0.156
     - +0.593
   * - ``u_reg_block.u_register_file.count_value[14]$_DFF_P_/D``
     - +0.669
     - +0.669
     - +0.198
     - +0.471
   * - ``u_reg_block.u_register_file.count_value[9]$_DFF_P_/D``
     - +0.801
     - +0.801
     - +0.245
     - +0.556
   * - ``u_part2/drain_valid[14]``
     - +0.160
     - +0.419
     - +0.326
     - +0.093
   * - ``u_part3/drain_valid[14]``
     - +0.160
     - +0.419
     - +0.326
     - +0.093
   * - ``u_part1/drain_valid[14]``
     - +0.165
     - +0.425
     - +0.330
     - +0.095
   * - ``u_part0/drain_valid[14]``
     - +0.162
     - +0.421
     - +0.331
     - +0.090
   * - ``u_reg_block.u_register_file.count_value[11]$_DFF_P_/D``
     - +0.876
     - +0.876
     - +0.378
     - +0.498
   * - ``u_framer.lane_block[3][4]$_DFFE_PP_/D``
     - +0.730
     - +0.730
     - +0.380
     - +0.350
   * - ``u_reg_block.u_register_file.count_value[7]$_DFF_P_/D``
     - +0.640
     - +0.640
     - +0.388
     - +0.252
   * - ``u_framer.lane_block[3][36]$_DFFE_PP_/D``
     - +0.665
     - +0.665
     - +0.397
     - +0.268
   * - ``u_reg_block.u_register_file.count_value[3]$_DFF_P_/D``
     - +0.956
     - +0.956
     - +0.408
     - +0.548
   * - ``u_framer.item_bits[64]$_DFFE_PP_/D``
     - +0.745
     - +0.745
     - +0.409
     - +0.336
   * - ``u_reg_block.u_register_file.count_value[10]$_DFF_P_/D``
     - +0.947
     - +0.947
     - +0.411
     - +0.536
   * - ``u_part3/drain_valid[15]``
     - +0.173
     - +0.519
     - +0.426
     - +0.093
   * - ``u_part3/drain_valid[8]``
     - +0.174
     - +0.529
     - +0.435
     - +0.094
   * - ``u_node_l2.out_tot[23]$_DFFE_PP_/D``
     - +0.671
     - +0.671
     - +0.438
     - +0.233
   * - ``u_reg_block.u_register_file.count_value[8]$_DFF_P_/D``
     - +0.828
     - +0.828
     - +0.447
     - +0.380
   * - ``u_reg_block.u_register_file.count_value[0]$_DFF_P_/D``
     - +1.020
     - +1.020
     - +0.454
     - +0.566
   * - ``u_node_l2.out_done_ts[1]$_DFF_PN1_/D``
     - +0.710
     - +0.710
     - +0.480
     - +0.229

After
-----

We rebuilt both levels with ``make all THREADS=4`` at ``682a836`` and ran
sign-off's timing on the result with ``signoff run
signoff/rop_partition.toml -D build=build -j 4 --only parasitics,slack --out
build/signoff/part.timing`` and the same for ``rop_top`` (``--out
build/signoff/top.timing``). Sign-off's ``electrical`` check ran on its own
(``--only electrical``, ``--out build/signoff/part.electrical`` and
``top.electrical``) and passed 19 of 19 items at each level. The flow's
slack comes from ``make endpoints-partition endpoints-top`` at ``e802a8d``,
which adds no stage input.

.. code-block:: text

    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    figures: period_ns=8.333 setup_slack_ns=0.50744 hold_slack_ns=0.12945     (partition)
    PASS  slack        42 of 42 items passed
    figures: period_ns=8.333 setup_slack_ns=0.26481 hold_slack_ns=0.14162     (top)

On the partition the flow now reads 0.017 to 0.036 ns less than sign-off at
its 20 worst endpoints. On the top, with the partition's own views, it reads
0.006 to 0.105 ns less. The count register endpoints are those 0.083 to
0.105 ns apart. Sign-off's timer with sign-off's views and constraints reads
the flow's slow file there 0.104 ns below its own file at ``count_value[7]``.
Most cells on that path are up to 2% slower on the flow's file, and the AXI
clock arrives 0.027 ns later. What is left is the flow's extraction reading
a little more capacitance than sign-off's, on a long path, and it errs on
the safe side. With the budget views the top's flow reads the drain inputs
of the partitions at +0.14 to +0.18 ns. Those are the budgets, not the
paths, as intended.

.. list-table:: Partition at 682a836, 20 worst setup endpoints, slow corner (ns)
   :header-rows: 1

   * - endpoint
     - flow
     - sign-off
     - difference
   * - ``g_drain[9].u_drain.head_hit[3]$_DFFE_PP_/D``
     - +0.481
     - +0.507
     - -0.027
   * - ``g_drain[9].u_drain.head_hit[4]$_DFFE_PP_/D``
     - +0.480
     - +0.508
     - -0.027
   * - ``g_drain[9].u_drain.head_hit[2]$_DFFE_PP_/D``
     - +0.485
     - +0.512
     - -0.027
   * - ``g_drain[9].u_drain.head_hit[10]$_DFFE_PP_/D``
     - +0.492
     - +0.519
     - -0.027
   * - ``g_drain[4].u_drain.tail_hit[2]$_DFFE_PP_/D``
     - +0.504
     - +0.522
     - -0.017
   * - ``g_drain[0].u_drain.tail_hit[24]$_DFFE_PP_/D``
     - +0.500
     - +0.523
     - -0.023
   * - ``g_drain[14].u_drain.tail_hit[23]$_DFFE_PP_/D``
     - +0.499
     - +0.526
     - -0.027
   * - ``g_drain[14].u_drain.tail_hit[5]$_DFFE_PP_/D``
     - +0.506
     - +0.533
     - -0.027
   * - ``g_drain[14].u_drain.tail_hit[2]$_DFFE_PP_/D``
     - +0.509
     - +0.538
     - -0.028
   * - ``g_drain[15].u_drain.tail_hit[23]$_DFFE_PP_/D``
     - +0.521
     - +0.541
     - -0.021
   * - ``g_drain[14].u_drain.tail_hit[7]$_DFFE_PP_/D``
     - +0.514
     - +0.542
     - -0.027
   * - ``g_drain[14].u_drain.tail_hit[4]$_DFFE_PP_/D``
     - +0.514
     - +0.542
     - -0.028
   * - ``g_drain[14].u_drain.tail_hit[1]$_DFFE_PP_/D``
     - +0.517
     - +0.544
     - -0.027
   * - ``g_drain[14].u_drain.tail_hit[11]$_DFFE_PP_/D``
     - +0.526
     - +0.553
     - -0.027
   * - ``g_drain[10].u_drain.tail_hit[21]$_DFFE_PP_/D``
     - +0.523
     - +0.553
     - -0.030
   * - ``g_drain[0].u_drain.tail_hit[3]$_DFFE_PP_/D``
     - +0.530
     - +0.557
     - -0.027
   * - ``g_drain[14].u_drain.tail_hit[16]$_DFFE_PP_/D``
     - +0.531
     - +0.559
     - -0.028
   * - ``g_drain[10].u_drain.head_hit[0]$_DFFE_PP_/D``
     - +0.525
     - +0.561
     - -0.036
   * - ``g_drain[0].u_drain.tail_hit[5]$_DFFE_PP_/D``
     - +0.534
     - +0.562
     - -0.028
   * - ``g_drain[0].u_drain.tail_hit[2]$_DFFE_PP_/D``
     - +0.536
     - +0.563
     - -0.027

.. list-table:: Top at 682a836, 20 worst setup endpoints, slow corner (ns)
   :header-rows: 1

   * - endpoint
     - flow, budget views
     - flow, partition views
     - sign-off
     - difference
   * - ``u_reg_block.u_register_file.count_value[7]$_DFF_P_/D``
     - +0.162
     - +0.162
     - +0.265
     - -0.103
   * - ``u_reg_block.u_register_file.count_value[11]$_DFF_P_/D``
     - +0.178
     - +0.178
     - +0.269
     - -0.091
   * - ``u_reg_block.u_register_file.count_value[15]$_DFF_P_/D``
     - +0.263
     - +0.263
     - +0.354
     - -0.091
   * - ``u_reg_block.u_register_file.count_value[9]$_DFF_P_/D``
     - +0.311
     - +0.311
     - +0.399
     - -0.087
   * - ``u_reg_block.u_register_file.count_value[13]$_DFF_P_/D``
     - +0.457
     - +0.457
     - +0.548
     - -0.091
   * - ``u_reg_block.u_register_file.count_value[0]$_DFF_P_/D``
     - +0.466
     - +0.466
     - +0.552
     - -0.087
   * - ``u_reg_block.u_register_file.count_value[12]$_DFF_P_/D``
     - +0.491
     - +0.491
     - +0.596
     - -0.105
   * - ``u_reg_block.u_register_file.count_value[14]$_DFF_P_/D``
     - +0.568
     - +0.568
     - +0.651
     - -0.083
   * - ``u_reg_block.u_register_file.count_value[10]$_DFF_P_/D``
     - +0.573
     - +0.573
     - +0.665
     - -0.093
   * - ``u_reg_block.u_register_file.count_value[1]$_DFF_P_/D``
     - +0.581
     - +0.581
     - +0.671
     - -0.090
   * - ``u_reg_block.u_register_file.count_value[8]$_DFF_P_/D``
     - +0.596
     - +0.596
     - +0.692
     - -0.096
   * - ``u_reg_block.u_register_file.count_value[6]$_DFF_P_/D``
     - +0.618
     - +0.618
     - +0.705
     - -0.087
   * - ``u_reg_block.u_register_file.count_value[4]$_DFF_P_/D``
     - +0.616
     - +0.616
     - +0.718
     - -0.101
   * - ``u_part2/drain_valid[9]``
     - +0.139
     - +0.710
     - +0.729
     - -0.020
   * - ``u_reg_block.u_register_file.count_value[5]$_DFF_P_/D``
     - +0.645
     - +0.645
     - +0.731
     - -0.086
   * - ``u_part1/drain_valid[9]``
     - +0.149
     - +0.726
     - +0.731
     - -0.006
   * - ``u_part3/drain_valid[9]``
     - +0.178
     - +0.732
     - +0.750
     - -0.018
   * - ``u_part1/drain_valid[0]``
     - +0.146
     - +0.743
     - +0.750
     - -0.008
   * - ``u_part1/drain_valid[14]``
     - +0.156
     - +0.749
     - +0.756
     - -0.007
   * - ``u_part1/drain_valid[15]``
     - +0.146
     - +0.758
     - +0.764
     - -0.006

.. list-table:: Worst slack, flow against sign-off (ns)
   :header-rows: 1

   * - layout
     - level
     - setup, flow
     - setup, sign-off
     - hold, flow
     - hold, sign-off
   * - ``0388a52``
     - partition
     - +0.189
     - +0.174
     - +0.126
     - +0.113
   * - ``0388a52``, first ECO layout
     - top
     - +0.039 (budget views), +0.297 at ``count_value[2]``
     - -0.322
     - +0.091
     - +0.123
   * - ``0388a52``
     - top
     - +0.063 (budget views), +0.419 (partition views)
     - +0.156
     - +0.095, +0.146
     - +0.136
   * - ``682a836``
     - partition
     - +0.478
     - +0.507
     - +0.121
     - +0.129
   * - ``682a836``
     - top
     - +0.055 (budget views), +0.162 (partition views)
     - +0.265
     - +0.056, +0.142
     - +0.142

.. list-table:: Flow figures of the new build at ``682a836`` (6_final)
   :header-rows: 1

   * - level
     - setup, slow
     - hold, fast
     - cells
     - utilization
     - global route overflow
     - router violations
   * - partition
     - +0.478
     - +0.121
     - 29,110 (28,894 at ``0388a52``)
     - 51.56%
     - 0
     - 0
   * - top
     - +0.055 (budget views)
     - +0.056 (budget views)
     - 38,522 (36,721 at ``0388a52``)
     - 69.70%
     - 0
     - 0

Unchecked and open
------------------

* On the top's count register paths the flow reads 0.083 to 0.105 ns less
  than sign-off, outside the 0.05 ns we aimed for. The flow's extraction
  holds 1.8% more wire capacitance than sign-off's on the new top.
  ``extract_parasitics`` with ``-cc_model 10``, ``-context_depth 5`` or
  ``-coupling_threshold 0.1`` gave the same capacitance on the partition.
* At ``682a836`` the flat timing and port budget checks still read the
  nominal SPEF files at both corners (``FLAT_TOP_SPEF``,
  ``FLAT_PARTITION_SPEF``), so they were optimistic at the slow corner by the
  corner factor. They were not run on the new build. Since ``a701f5b`` they
  read each corner's scaled file.
* Only sign-off's ``parasitics``, ``slack`` and ``electrical`` checks ran on
  the new build. The GDS changed at both levels, and sign-off's other
  checks, the decks, equivalence and the own checks were not run on it.
* The top's flow reads hold at +0.056 ns on the budget views against the
  0.1 ns margin of its ECO round. Sign-off reads +0.142 ns.
* The first ECO layout's sign-off column comes from ``flow/spef_timing.tcl``
  on sign-off's SPEF of that layout, not from a sign-off slack run. Its worst
  endpoint equals sign-off's failed run at ``2bb5156``.
* On the top at ``0388a52`` sign-off's ``sta.tsv`` gives +0.326 ns at
  ``u_part2/drain_valid[14]``, where sign-off's timer through
  ``flow/spef_timing.tcl`` on sign-off's own SPEF gives +0.179 ns and the
  flow +0.419 ns with the partition's views. On the new top the three agree
  within 0.03 ns at the drain inputs. We have not found why.
* The resistance sums and the net lists above come from a script that read
  the SPEF files and was not kept. The C x1.12 copies were made by editing
  the ``*C_UNIT`` line, and the extraction with the LEF's vias by the flow's
  extraction after setting the via layers' resistance in the database.
