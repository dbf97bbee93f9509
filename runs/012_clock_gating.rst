Clock gating
============

Release 1.0.1 (``f4ddc41``) drew 144.82 mW on the workload at the typical
corner, four partitions of 25.61 mW included. Over half of it went into
clocking registers that hold their value in most cycles. This record gives
the power by unit before and after the clock gating of both levels, the
gating coverage, the memories, the clock trees and the hold buffers, and
what is still open. The power settings are sign-off's defaults in both
columns: the run named ``workload``, all of it, in func at typical. No
``[power]`` section is set, so 1.0.1's figures are the baseline as they
stand.

Runs
----

* 1.0.1: the release run of ``f4ddc41`` (run record "Release 1.0.1"),
  from its ``build/signoff`` folders.
* 1.1: the layout of ``make all THREADS=4`` at ``c708cc8``. The design
  files are unchanged from there to ``46e5e51``. Sign-off ran on this
  layout at ``1cace8b``: the partition with every check and ``--record``
  (SIGNOFF PASS, 30 checks passed, ``record`` not compared as it wrote the
  figures), the top with the checks whose figures are recorded and with
  ``lvs``, ``levels`` and ``goals`` (16 passed, SIGNOFF PARTIAL). The top's
  other checks ran on the same layout at ``c708cc8`` (every check but
  ``drc``, all passed but ``levels``, which then had no passing partition
  run).
* Both tables are written by ``checks/power_units.py`` from sign-off's
  ``power/instances.tsv`` and netlist (``make power-units``). The top's
  table of 1.1 needed ``46e5e51``, which places the top's AXI clock
  buffers: the script had stopped on them.

.. list-table:: Sign-off power on the workload, func, typical (mW)
   :header-rows: 1

   * - level
     - 1.0.1
     - 1.1
     - change
     - goal
   * - ``rop_partition``
     - 25.61
     - 11.18
     - -56.3%
     - at most 20.5
   * - ``rop_top``, four partitions included
     - 144.82
     - 67.81
     - -53.2%
     - at most 115.9
   * - ``rop_top``'s own cells
     - 42.38
     - 23.09
     - -45.5%
     -

Power by unit
-------------

Each leaf instance is in one row and one column. The top's table gives the
top's own cells; sign-off counts each partition at its own run's power
(25.61 mW in 1.0.1, 11.18 mW in 1.1).

.. table:: rop_partition, release 1.0.1 (mW)

   ===========================  ======  =====  =========  =====  =====  =====  ======  ============  =======  =====  ============  ======  =======
   unit                         cells   clock  registers  logic  SRAM   hold   repair  port buffers  antenna  tie    fill and tap  total   share %
   ===========================  ======  =====  =========  =====  =====  =====  ======  ============  =======  =====  ============  ======  =======
   drain port                   4982    1.439  3.950      0.043  0.000  0.015  0.021   0.003         0.000    0.000  0.000         5.471   21.4
   region writer                5742    1.085  3.953      0.182  0.000  0.000  0.185   0.000         0.000    0.000  0.000         5.406   21.1
   region buffer SRAM           757     0.013  0.000      0.000  1.188  0.062  0.012   0.000         0.000    0.000  0.000         1.274   5.0
   clusterer                    7477    1.738  2.620      0.141  0.000  0.000  0.152   0.000         0.000    0.000  0.000         4.652   18.2
   encoder                      4201    0.108  0.495      0.080  0.000  0.000  0.014   0.000         0.000    0.000  0.000         0.697   2.7
   merge node                   4381    1.081  3.248      0.135  0.000  0.005  0.061   0.009         0.000    0.000  0.000         4.539   17.7
   counters and registers       748     0.088  0.567      0.010  0.000  0.004  0.001   0.004         0.000    0.000  0.000         0.674   2.6
   scan lockups and scan ports  333     0.028  0.039      0.000  0.000  0.000  0.000   0.000         0.000    0.000  0.000         0.067   0.3
   logic, shared                334     0.000  0.000      0.032  0.000  0.000  0.035   0.000         0.000    0.000  0.000         0.067   0.3
   clock tree, shared           155     2.761  0.000      0.000  0.000  0.000  0.000   0.000         0.000    0.000  0.000         2.761   10.8
   fill and tap (no unit)       71809   0.000  0.000      0.000  0.000  0.000  0.000   0.000         0.000    0.000  0.000         0.000   0.0
   total                        100919  8.343  14.872     0.624  1.188  0.086  0.481   0.016         0.000    0.000  0.000         25.610  100.0
   ===========================  ======  =====  =========  =====  =====  =====  ======  ============  =======  =====  ============  ======  =======

.. table:: rop_partition, 1.1 (mW)

   ===========================  =====  =====  =========  =====  =====  =====  ======  ============  =======  =====  ============  ======  =======
   unit                         cells  clock  registers  logic  SRAM   hold   repair  port buffers  antenna  tie    fill and tap  total   share %
   ===========================  =====  =====  =========  =====  =====  =====  ======  ============  =======  =====  ============  ======  =======
   drain port                   4193   0.218  0.350      0.018  0.000  0.019  0.005   0.005         0.000    0.000  0.000         0.615   5.5
   region writer                5314   0.485  0.955      0.160  0.000  0.001  0.060   0.000         0.000    0.000  0.000         1.660   14.9
   region buffer SRAM           779    0.011  0.000      0.000  1.135  0.025  0.014   0.000         0.000    0.000  0.000         1.185   10.6
   clusterer                    7404   1.694  1.911      0.150  0.000  0.002  0.140   0.000         0.000    0.000  0.000         3.896   34.8
   encoder                      4058   0.113  0.493      0.079  0.000  0.000  0.013   0.000         0.000    0.000  0.000         0.699   6.2
   merge node                   3232   0.132  0.535      0.116  0.000  0.005  0.015   0.010         0.000    0.000  0.000         0.813   7.3
   counters and registers       725    0.036  0.235      0.010  0.000  0.005  0.001   0.003         0.000    0.000  0.000         0.289   2.6
   scan lockups and scan ports  417    0.026  0.037      0.000  0.000  0.000  0.000   0.000         0.000    0.000  0.000         0.064   0.6
   logic, shared                299    0.000  0.000      0.026  0.000  0.000  0.013   0.000         0.000    0.000  0.000         0.039   0.3
   clock tree, shared           84     1.920  0.000      0.000  0.000  0.000  0.000   0.000         0.000    0.000  0.000         1.920   17.2
   fill and tap (no unit)       71600  0.000  0.000      0.000  0.000  0.000  0.000   0.000         0.000    0.000  0.000         0.000   0.0
   total                        98105  4.634  4.517      0.558  1.135  0.057  0.262   0.018         0.000    0.000  0.000         11.180  100.0
   ===========================  =====  =====  =========  =====  =====  =====  ======  ============  =======  =====  ============  ======  =======

.. table:: rop_top, own cells, release 1.0.1 (mW)

   =========================  ======  =====  =========  =====  =====  =====  ======  ============  =======  =====  ============  =========  ======  =======
   unit                       cells   clock  registers  logic  SRAM   hold   repair  port buffers  antenna  tie    fill and tap  partition  total   share %
   =========================  ======  =====  =========  =====  =====  =====  ======  ============  =======  =====  ============  =========  ======  =======
   u_node_l1_0                5587    0.854  3.332      0.256  0.000  0.008  0.274   0.000         0.000    0.000  0.000         0.000      4.724   11.1
   u_node_l1_1                5614    0.837  3.317      0.271  0.000  0.018  0.241   0.000         0.000    0.000  0.000         0.000      4.684   11.1
   u_node_l2                  4574    0.671  3.510      0.428  0.000  0.000  0.333   0.000         0.000    0.000  0.000         0.000      4.943   11.7
   framer                     5773    0.550  3.406      1.118  0.000  0.001  0.445   0.000         0.000    0.000  0.000         0.000      5.519   13.0
   lane FIFOs and lane logic  3880    0.649  3.374      0.099  5.501  0.088  0.080   0.000         0.000    0.000  0.000         0.000      9.791   23.1
   AXI slave                  427     0.072  0.253      0.000  0.000  0.000  0.000   0.000         0.000    0.000  0.000         0.000      0.326   0.8
   register file              1222    0.045  0.688      0.000  0.000  0.000  0.003   0.000         0.000    0.000  0.000         0.000      0.737   1.7
   register block pipelines   2296    0.546  3.740      0.004  0.000  0.019  0.010   0.000         0.000    0.000  0.000         0.000      4.319   10.2
   BX counter and pipelines   329     0.018  0.608      0.002  0.000  0.002  0.101   0.000         0.000    0.000  0.000         0.000      0.731   1.7
   hold pipelines             236     0.016  0.432      0.007  0.000  0.000  0.042   0.000         0.000    0.000  0.000         0.000      0.497   1.2
   reset pipeline             103     0.000  0.086      0.000  0.000  0.000  0.000   0.000         0.000    0.000  0.000         0.000      0.086   0.2
   clock divider and mux      21      0.068  0.010      0.001  0.000  0.000  0.000   0.000         0.000    0.000  0.000         0.000      0.079   0.2
   port buffers               7089    0.003  0.000      0.000  0.000  0.108  0.003   0.242         0.000    0.000  0.000         0.000      0.357   0.8
   partitions                 4       0.000  0.000      0.000  0.000  0.000  0.000   0.000         0.000    0.000  0.000         0.000      0.000   0.0
   logic, shared              261     0.000  0.000      0.000  0.000  0.000  0.000   0.000         0.000    0.000  0.000         0.000      0.000   0.0
   links between partitions   148     0.000  0.000      0.000  0.000  0.000  0.000   0.000         0.000    0.000  0.000         0.000      0.000   0.0
   clock tree, shared         503     5.509  0.000      0.000  0.000  0.000  0.000   0.000         0.000    0.000  0.000         0.000      5.509   13.0
   clock tree to partitions   4       0.079  0.000      0.000  0.000  0.000  0.000   0.000         0.000    0.000  0.000         0.000      0.079   0.2
   fill and tap (no unit)     232190  0.000  0.000      0.000  0.000  0.000  0.000   0.000         0.000    0.000  0.000         0.000      0.000   0.0
   total                      270261  9.917  22.756     2.187  5.501  0.245  1.532   0.242         0.000    0.000  0.000         0.000      42.381  100.0
   =========================  ======  =====  =========  =====  =====  =====  ======  ============  =======  =====  ============  =========  ======  =======

.. table:: rop_top, own cells, 1.1 (mW)

   =========================  ======  =====  =========  =====  =====  =====  ======  ============  =======  =====  ============  =========  ======  =======
   unit                       cells   clock  registers  logic  SRAM   hold   repair  port buffers  antenna  tie    fill and tap  partition  total   share %
   =========================  ======  =====  =========  =====  =====  =====  ======  ============  =======  =====  ============  =========  ======  =======
   u_node_l1_0                4874    0.485  0.916      0.185  0.000  0.046  0.192   0.000         0.000    0.000  0.000         0.000      1.824   7.9
   u_node_l1_1                4857    0.504  0.890      0.173  0.000  0.042  0.180   0.000         0.000    0.000  0.000         0.000      1.790   7.8
   u_node_l2                  3910    0.918  1.556      0.333  0.000  0.031  0.182   0.000         0.000    0.000  0.000         0.000      3.020   13.1
   framer                     5056    0.731  1.910      1.073  0.000  0.033  0.542   0.000         0.000    0.000  0.000         0.000      4.289   18.6
   lane FIFOs and lane logic  3573    0.612  1.479      0.098  1.633  0.106  0.065   0.000         0.000    0.000  0.000         0.000      3.994   17.3
   AXI slave                  516     0.101  0.084      0.000  0.000  0.000  0.000   0.000         0.000    0.000  0.000         0.000      0.185   0.8
   register file              1309    0.042  0.191      0.000  0.000  0.002  0.000   0.000         0.000    0.000  0.000         0.000      0.235   1.0
   register block pipelines   3025    0.250  1.537      0.005  0.000  0.029  0.006   0.000         0.000    0.000  0.000         0.000      1.828   7.9
   BX counter and pipelines   310     0.045  0.606      0.002  0.000  0.001  0.106   0.000         0.000    0.000  0.000         0.000      0.760   3.3
   hold pipelines             229     0.040  0.432      0.005  0.000  0.001  0.038   0.000         0.000    0.000  0.000         0.000      0.517   2.2
   reset pipeline             141     0.000  0.084      0.000  0.000  0.000  0.000   0.000         0.000    0.000  0.000         0.000      0.084   0.4
   clock divider and mux      9       0.041  0.012      0.001  0.000  0.000  0.000   0.000         0.000    0.000  0.000         0.000      0.054   0.2
   port buffers               7256    0.003  0.000      0.001  0.000  0.128  0.000   0.278         0.000    0.000  0.000         0.000      0.410   1.8
   partitions                 4       0.000  0.000      0.000  0.000  0.000  0.000   0.000         0.000    0.000  0.000         0.000      0.000   0.0
   logic, shared              309     0.000  0.000      0.000  0.000  0.000  0.000   0.000         0.000    0.000  0.000         0.000      0.000   0.0
   links between partitions   161     0.000  0.000      0.000  0.000  0.000  0.000   0.000         0.000    0.000  0.000         0.000      0.000   0.0
   clock tree, shared         268     4.019  0.000      0.000  0.000  0.000  0.000   0.000         0.000    0.000  0.000         0.000      4.019   17.4
   clock tree to partitions   4       0.082  0.000      0.000  0.000  0.000  0.000   0.000         0.000    0.000  0.000         0.000      0.082   0.4
   fill and tap (no unit)     230046  0.000  0.000      0.000  0.000  0.000  0.000   0.000         0.000    0.000  0.000         0.000      0.000   0.0
   total                      265857  7.875  9.697      1.876  1.633  0.420  1.313   0.278         0.000    0.000  0.000         0.000      23.092  100.0
   =========================  ======  =====  =========  =====  =====  =====  ======  ============  =======  =====  ============  =========  ======  =======

At the partition, registers fell from 14.87 to 4.52 mW and the clock class
from 8.34 to 4.63 mW. The clusterer is now the largest unit (3.90 mW): its
gated stages open in under 1% of cycles on average, but 300 gates and their
tree cost 1.69 mW of clock power. At the top, registers fell from 22.76 to
9.70 mW, the clock class from 9.92 to 7.88 mW and the lane SRAMs from 5.50
to 1.63 mW.

Clock gating coverage
---------------------

A register is gated when a clock gate's output drives its clock pin. A
gate's open share is its gated clock's toggle rate over its clock's in the
workload's activity.

.. table:: Clock gating of rop_partition, release 1.0.1

   ===========================  =========  =====  =======  =====  ===========  ============  ==================  ====================
   unit                         registers  gated  gated %  gates  open % mean  open % range  gated registers mW  ungated registers mW
   ===========================  =========  =====  =======  =====  ===========  ============  ==================  ====================
   drain port                   848        0      0.0      0                                 0.000               3.950
   region writer                1122       448    39.9     64     0.74         0.23 to 1.32  0.331               3.622
   clusterer                    2150       1800   83.7     290    0.45         0.05 to 9.93  0.939               1.681
   encoder                      792        760    96.0     6      6.21         0.00 to 9.93  0.347               0.147
   merge node                   665        0      0.0      0                                 0.000               3.248
   counters and registers       112        0      0.0      0                                 0.000               0.567
   scan lockups and scan ports  8          0      0.0      0                                 0.000               0.039
   total                        5697       3008   52.8     360    0.60         0.00 to 9.93  1.617               13.254
   ===========================  =========  =====  =======  =====  ===========  ============  ==================  ====================

.. table:: Clock gating of rop_partition, 1.1

   ===========================  =========  =====  =======  =====  ===========  =============  ==================  ====================
   unit                         registers  gated  gated %  gates  open % mean  open % range   gated registers mW  ungated registers mW
   ===========================  =========  =====  =======  =====  ===========  =============  ==================  ====================
   drain port                   848        800    94.3     32     1.47         0.00 to 3.53   0.094               0.256
   region writer                1122       1058   94.3     70     3.49         0.67 to 33.28  0.597               0.358
   clusterer                    2150       1992   92.7     300    0.97         0.05 to 25.57  1.124               0.788
   encoder                      792        760    96.0     6      6.21         0.00 to 9.93   0.345               0.149
   merge node                   665        621    93.4     5      7.49         0.02 to 18.63  0.332               0.203
   counters and registers       112        64     57.1     4      0.31         0.31 to 0.31   0.001               0.234
   scan lockups and scan ports  8          0      0.0      0                                  0.000               0.037
   total                        5697       5295   92.9     417    1.58         0.00 to 33.28  2.492               2.024
   ===========================  =========  =====  =======  =====  ===========  =============  ==================  ====================

.. table:: Clock gating of rop_top, 1.1

   =========================  =========  =====  =======  =====  ===========  ==============  ==================  ====================
   unit                       registers  gated  gated %  gates  open % mean  open % range    gated registers mW  ungated registers mW
   =========================  =========  =====  =======  =====  ===========  ==============  ==================  ====================
   u_node_l1_0                670        626    93.4     5      15.47        0.86 to 37.04   0.711               0.204
   u_node_l1_1                670        626    93.4     5      15.21        0.89 to 36.39   0.684               0.207
   u_node_l2                  675        631    93.5     5      32.76        5.38 to 73.43   1.348               0.208
   framer                     641        580    90.5     7      27.37        0.00 to 73.74   1.606               0.304
   lane FIFOs and lane logic  640        520    81.2     8      16.81        11.10 to 22.52  0.885               0.594
   AXI slave                  98         66     67.3     2      0.31         0.03 to 0.58    0.001               0.083
   register file              134        98     73.1     3      0.36         0.28 to 0.54    0.004               0.187
   register block pipelines   724        432    59.7     12     0.30         0.26 to 0.32    0.011               1.526
   BX counter and pipelines   119        0      0.0      0                                   0.000               0.606
   hold pipelines             96         0      0.0      0                                   0.000               0.432
   reset pipeline             16         0      0.0      0                                   0.000               0.084
   clock divider and mux      1          0      0.0      0                                   0.000               0.012
   total                      4484       3579   79.8     47     13.80        0.00 to 73.74   5.249               4.448
   =========================  =========  =====  =======  =====  ===========  ==============  ==================  ====================

In release 1.0.1 no register of the top was gated (4,479 registers,
22.76 mW). The banks that each change gates, with their enables, are in the
specification's section Clock gating. Each RTL change was made for a row of
the 1.0.1 tables:

* drain port: ``head_hit`` and ``tail_hit``, 800 registers, 3.69 mW;
* region writer: bin counts, buffer address and data, taken hit, read
  pointer, 610 registers, 3.27 mW;
* clusterer: read pipeline and bin queue, 192 registers, 0.89 mW;
* merge node: heads, skids and output register, 621 registers, 3.05 mW at
  the partition and about 2.9 mW in each of the top's three nodes;
* drop counters: 64 registers, 0.33 mW;
* lane FIFOs: capture register and 130 of the 160 lane data registers of
  each lane, 520 registers (3.37 mW for all 640);
* framer: skid, item, open block and lane blocks, 3.00 mW for 580
  registers;
* register block: the count return and configuration pipelines, the
  register file and the AXI slave drew 4.55 mW; their return stage,
  configuration stages, result, masks and AXI data banks are gated.

The registers still free are listed in the tables of ``make power-units``
by bank. Those that load in every cycle (the reset pipeline, the BX count
and hold pipelines, the watermarks) are named with their reason in the
specification. The valid flags, pointers and occupancy of the writer,
clusterer, encoder and nodes change on most handshakes and stay free. The
partition's free registers draw 2.02 mW and the top's 4.45 mW.

Memories and data toggling
--------------------------

* The lane buffer's ``A_REN`` was driven in every cycle with the memory
  enabled. It is now driven only for a read (``enable & ~write``). The lane
  SRAMs' power fell from 5.50 to 1.63 mW.
* The region buffer's ports are enabled only by a write and by an issued
  read. The clusterer issues a read for each hit of a bin that it keeps, and
  it keeps no bin that opens with a count of 0 (``open_keep``), so no empty
  bin is read. Its power moved from 1.19 to 1.14 mW.
* No wide data path's logic showed power worth holding its inputs: the
  logic class is 0.56 mW at the partition and 1.88 mW at the top, of which
  the framer has 1.07 mW. The framer's logic was left as it was.

Clock trees
-----------

The partition's tree builder balances its gated branches itself. At the
top, the first gated layout under one tree per quarter clocked the gated
registers 0.6 to 0.8 ns after the free ones, and the skew across both
levels read 1.333 ns (limit 0.6 ns). The layout of ``c708cc8`` splits each
quarter with gates, and the AXI clock, into a free branch and a gated
branch that leaves ahead of the quarter's tap. The gates' trees are built
without the 160 um buffer spacing, padded with trunk buffers and held
0.15 ns after the free registers (specification, section Clock gating).

.. list-table:: Clock tree across both levels (``make clock-tree``)
   :header-rows: 1

   * - figure
     - 1.0.1 (release run)
     - 1.1 (layout of ``c708cc8``)
     - limit
   * - insertion, slow
     - 3.439 ns
     - 3.395 ns
     - 5.1 ns
   * - skew, slow
     - 0.500 ns
     - 0.462 ns
     - 0.6 ns
   * - skew, fast
     - 0.218 ns
     - 0.403 ns
     - 0.6 ns
   * - clock class, partition
     - 8.34 mW
     - 4.63 mW
     -
   * - clock class, top's own cells
     - 9.92 mW
     - 7.88 mW
     -

The partition's outline stays at 262 rows (1740 x 997.92 um), the outline
that the top places. With the clock gates the netlist would need 251 rows
at 53%; the partition's utilization is 50.22%.

The layouts depend on the thread count of the flow, so the gated layout is
built, signed off and released with ``THREADS=4``, the count that ``make
signoff`` uses.

Hold buffers of the top
-----------------------

The top's hold buffers rose from 5,175 cells (0.245 mW) to 8,154
(0.420 mW). Groups of the rows of ``make power-units``:

.. list-table:: Hold buffers of the top by path group
   :header-rows: 1

   * - paths
     - 1.0.1 cells
     - 1.1 cells
     - 1.1 mW
   * - register block, register file and AXI
     - 992
     - 2,077
     - 0.031
   * - drain and other inputs of the partitions
     - 1,957
     - 2,021
     - 0.024
   * - merge levels, and between them and the framer
     - 510
     - 1,653
     - 0.090
   * - framer, lane FIFOs and lane outputs
     - 1,357
     - 1,564
     - 0.217
   * - partition outputs to the first merge level
     - 328
     - 763
     - 0.049
   * - framer
     - 11
     - 59
     - 0.009
   * - others
     - 20
     - 17
     - 0.002

By what the hold buffers feed, past further data cells, the increase lies
on paths into gated registers (``make power-units`` at ``073ea92``, table
Hold buffers by what they feed, on both runs above).

.. list-table:: Hold buffers of the top by what they feed
   :header-rows: 1

   * - sinks
     - 1.0.1 cells
     - 1.1 cells
   * - gated registers only
     - 0
     - 3,481
   * - free registers only
     - 1,740
     - 1,009
   * - partition inputs
     - 1,342
     - 1,334
   * - output port buffers
     - 1,417
     - 1,597
   * - SRAM pins
     - 671
     - 661
   * - several kinds, or clock gate enables
     - 5
     - 72

The gated branches are held 0.15 ns after the free registers, so that the
gated registers do not lead the partitions' inputs at the fast corner. We
first took this lag to be the cause of the hold buffers into gated
registers and tried the top's layout with it at 0 (``gated_lag`` in the
clock tree stage, an uncommitted trial on ``e73c568``, ``make gds-top
THREADS=4`` from the partition of the same build). The trial shows that
the lag is not their cause.

.. list-table:: The top with and without the gated branches' lag
   :header-rows: 1

   * - figure
     - lag 0.15 ns (release)
     - lag 0 (trial)
   * - hold buffers, all
     - 8,154
     - 9,238
   * - hold buffers into gated registers only
     - 3,481
     - 3,498
   * - hold buffers into partition inputs
     - 1,334
     - 1,730
   * - skew across both levels, slow and fast
     - 0.462 and 0.403 ns
     - 0.386 and 0.380 ns
   * - least port budget margin on a maximum, slow, func and shift
     - 0.056 and 0.009 ns (``drain_ready``)
     - 0.001 and 0.004 ns (``drain_hit``)
   * - flat timing, worst port setup and hold
     - +0.646 and +0.341 ns
     - +0.756 and +0.348 ns
   * - power with the partitions
     - 67.81 mW
     - 67.68 mW

The trial's figures come from ``make flat-timing port-budgets clock-tree``,
``signoff run --only power`` and ``make power-units`` on its build. Without
the lag, the hold buffers into gated registers stay, and 1,084 more appear
on the partitions' inputs, the output port buffers, the SRAM pins and the
free registers. The lag therefore stays. What puts 3,481 hold buffers on
paths into gated registers was not traced. The gated banks' data paths lost
the multiplexers that held their value, which shortens their least delay,
and that is the first thing to measure. The hold buffers are 0.4 mW, 0.6% of
the top's power with its partitions, and no goal depends on them, but the
release asked to remove those that the clock plan can remove and none were
removed: it is listed as open below.

Tests
-----

* The locked testbench passes every test on the gated RTL at both levels
  (sign-off ``bench``, ``coverage``, ``mutants`` and ``gatesim``).
* The merge node testbench gained a seeded random run of 6,003 records with
  backpressure and wrap and checks of ``empty``; each new check fails once
  on a patched copy (``make merge-node merge-node-bad-fails``).
* Mutants: partition 100% and 90% of control mutants (bar met), top 93.3%
  and 100%. Two survivors are new and listed as pending: the reset term of
  a writer bin gate's enable, and bit 2 of a late count in the top's return
  stage.

Open
----

* The top's hold buffers rose by 2,979 cells (0.175 mW), 3,481 of them on
  paths into gated registers, with their cause not traced, as above.
* The fast corner's skew across both levels rose from 0.218 to 0.403 ns;
  the slow corner's is 0.462 ns, 0.138 ns inside the limit.
* The port budgets hold with less margin on a maximum: 0.009 ns in shift
  and 0.056 ns in func at the slow corner (``u_part2/drain_ready[15]``),
  against 0.162 ns in 1.0.1. The least margin on a minimum is 0.162 ns
  (``make port-budgets`` on this layout).
* The top's sign-off DRC on this layout ran apart from its other checks
  (``--only drc``), and its verdict is given in the release record.
