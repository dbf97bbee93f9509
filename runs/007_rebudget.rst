Partition rebudget from flat timing
===================================

The first flat timing (run record "First full pass of both levels") showed
positive slack at every instance's ports, so we had taken the first port
budgets as holding in all four contexts. Slack at the ports only says that
each whole path meets. To see whether the top keeps to the partition's side
of the contract we wrote a port budget check (``make port-budgets``). At each
instance's pins it measures the outside delay that flat timing gives, counted
from that instance's mean register clock arrival midway between early and
late, and holds it against the budget that the partition's constraints of
the same mode set for that pin. Its failing case budgets the drain inputs at
3.0 ns and fails on 1,664 pin sides.

On the first layout (``1c9d1a4``) the check failed at the slow corner in five
groups, so the first budgets did not hold in all four contexts. The whole
paths met only because the partition met these budgets with room to spare.

.. list-table:: First budgets on the first layout, worst of four instances (ns)
   :header-rows: 1

   * - pins
     - budget, max
     - outside delay
     - worst pin
   * - ``cfg_mask``
     - 2.95
     - 4.613
     - ``u_part2/cfg_mask[12]``
   * - ``cfg_window``
     - 2.95
     - 4.506
     - ``u_part3/cfg_window[1]``
   * - ``bx_bcid``
     - 2.95
     - 3.762
     - ``u_part3/bx_bcid[7]``
   * - ``rec_ts``
     - 4.15
     - 4.614
     - ``u_part0/rec_ts[8]``
   * - ``scan_out``, functional
     - 1.65
     - 2.410
     - ``u_part2/scan_out[6]``
   * - ``scan_out``, shift
     - 13.95
     - 17.651
     - ``u_part3/scan_out[2]``

Every minimum held, with 0.35 ns or more to spare. The first constraints stay
in ``constraints/first_budgets/`` and in the hand-off.

Rule
----

Each new maximum is the worst outside delay over the four instances, both
corners and both modes, plus 0.25 ns, and each new minimum the earliest less
0.15 ns, rounded out to 0.05 ns. A maximum that the top met by more than
0.25 ns kept its first value. The scan enable and test mode are held by case
analysis at the top in both modes, so flat timing gives them no figure and
their budgets stayed. The top inputs and outputs that shared one budget were
split into the reset and BX count, configuration, record link inputs, record
link outputs and counts, each with its own.

Runs
----

Each run rebuilt both levels from the committed constraints in a clean
worktree. The figures are the port budget check's at the slow corner.

* Rebudget as by the rule (``187c401``). The partition closed with setup
  +0.452 ns against +0.150 ns, and 633 fewer cells. The top's first global
  route then overflowed by one Metal3 track where the level-1 merge node's
  payload buses meet its registers. Routability-driven placement cleared it,
  with the tightest gcell area at 92% (``d574f82``). Flat timing passed, but
  the port budget check failed on 39 pin sides. ``rec_ts`` of ``u_part1``
  took 5.724 ns against 4.90, ``cfg_mask`` 5.335 against 4.90, ``bx_bcid``
  4.335 against 4.05 and ``rec_hold_ts`` 3.363 against 3.10. The top's flow
  times the partition through its real views, so its repair stopped wherever
  the whole path met and spent the room that the partition now left.
  ``scan_out`` failed its minimum by 0.249 ns at the fast corner. The rule had
  raised both the chain output's minimum and the next instance's chain input
  minimum, which meet directly, so the pair no longer fitted.
* Budget views for the top's flow (``4de132e``). The view stage now writes,
  at each corner, the mean register arrival behind the clock pin (1.037 ns
  slow, 0.460 ns fast) and each port's budget, and ``flow/budget_view.py``
  turns the partition's view into one whose port arcs are the budgets. The
  top's layout stages read these views. Sign-off and flat timing read the
  real views and netlists. The chain outputs kept their first minimum
  (``e11b349``). The top's flow now missed by 0.026 ns on ``drain_ready``,
  because the top's 5% derate was applied to the budget arcs too. Arcs are
  now divided by the derate (``31d5064``).
* The check then failed only on four ``drain_ready`` pins, by up to 0.059 ns.
  The top's registers, which the drain port budget counts from, are clocked
  up to 0.3 ns after the partitions' registers, so the top put hold delay
  between each ``drain_ready`` pin and its port. With the first minimum of
  -0.40 ns (``10f5957``) the partition added 1.4 ns of hold delay inside as
  well, and the check failed by 0.129 ns on 32 pin sides.
* ``drain_ready`` got a maximum of 5.25 ns and a minimum of -0.15 ns
  (``17e0a6f``). The partition's side of that path is one flop with 0.93 ns
  to spare. The check passed at both corners in both modes.

We also tried to pad the partitions' clock branches up to the latest of the
top's quarter trees, which would have brought the skew across both levels
from 0.516 ns back to about 0.3 ns. The partitions' registers then lay
0.35 ns later against the drain ports' budgets, the repair put 1,072 hold
buffers on the drain inputs in the north strip, and the first global route
overflowed on 5,714 gcell edges. That change was not kept.

The partition's sign-off configuration held the constraints to the first
bars, and its ``sdc`` check failed 4 of 20 items on the new budgets. Its port
entries now give each group's rebudgeted bars (``2bb5156``).

Sign-off of the rebuilt top
---------------------------

The partition's sign-off at ``2bb5156`` gave SIGNOFF PASS (28 checks, setup
+0.174 ns, hold +0.113 ns). The top's sign-off on the same build failed
``slack`` on three endpoints, while the flow and the flat timing had read
that layout with positive slack everywhere::

    fail setup/func/slow_1p08V_125C: -0.32162 ns (at least 0),
    u_reg_block.u_axi_slave.request_write$_DFFE_PP_/Q to
    u_reg_block.u_register_file.count_value[2]$_DFF_P_/D; 3 of 11145 endpoints miss

The path runs from the AXI request register through the count select to the
register file's count register, over nets of up to 0.58 pF. Sign-off's own
extraction at the slow corner read it 0.62 ns slower than the flow's (flat
timing gave +0.297 ns on the flow's parasitics). The top then took a second
ECO round before finishing (``0388a52``). Make ran sign-off's parasitic
extraction alone on the first ECO's layout, and the round repaired on those
parasitics with the usual 0.1 ns of setup margin. That round was removed
again when the flow's extraction was fixed (run record "Extraction against
sign-off's"). Before it the round read
setup -0.323 ns, and after it +0.063 ns on the flow's extraction, with 0
router violations, 553 more cells and 3,836 nets rerouted. Sign-off's
``slack`` then passed 42 of 42 items at ``0388a52``.

Result
------

.. list-table:: Rebudgeted groups on the final layout at ``0388a52``, worst of four instances (ns)
   :header-rows: 1

   * - pins
     - first budget
     - new budget
     - outside delay
     - margin
   * - ``bx_bcid``, max
     - 2.95
     - 4.05
     - 3.198
     - +0.852
   * - ``cfg_*``, max
     - 2.95
     - 4.90
     - 3.968
     - +0.932
   * - ``rec_ready``, ``rec_hold_ts``, max
     - 2.95
     - 3.10
     - 2.369
     - +0.731
   * - record link outputs, max
     - 4.15
     - 4.90
     - 4.673
     - +0.227
   * - ``drain_ready``, max
     - 4.95
     - 5.25
     - 4.997
     - +0.253
   * - ``scan_out``, max (functional, shift)
     - 1.65, 13.95
     - 2.70, 17.95
     - 1.174, 17.646
     - +1.526, +0.304
   * - drain inputs, min
     - -0.40
     - -0.20
     - -0.011
     - +0.189
   * - ``drain_ready``, min
     - -0.40
     - -0.15
     - 0.230
     - +0.380
   * - reset and BX count, min
     - -0.30
     - -0.10
     - 0.098
     - +0.198
   * - configuration and record link inputs, min
     - -0.30
     - -0.05
     - 0.100
     - +0.150
   * - record link outputs, min
     - -0.45
     - -0.05
     - 0.263
     - +0.313
   * - counts and ``rec_empty``, min
     - -0.45
     - -0.10
     - 0.233
     - +0.333
   * - ``scan_in``, min
     - -0.30
     - 0.25
     - 0.594
     - +0.344

The port budget check passes at both corners in both modes. The least
margins are 0.227 ns on a maximum (``u_part3/rec_ts[2]``, slow) and
0.150 ns on a minimum (``u_part0/cfg_window[0]``, fast). It leaves out 16
pin sides held by case analysis (``scan_en`` and ``test_mode``), the unread
``bx_strobe`` and, in the functional mode, the last instance's chain outputs,
which no top register captures in that mode.

.. list-table:: Flat timing at each instance's ports on the final layout at ``0388a52`` (ns)
   :header-rows: 1

   * - instance
     - setup slow, inputs
     - setup slow, outputs
     - hold fast, inputs
     - hold fast, outputs
   * - u_part0
     - +0.530
     - +1.787
     - +0.319
     - +0.475
   * - u_part1
     - +0.534
     - +1.670
     - +0.317
     - +0.501
   * - u_part2
     - +0.528
     - +1.790
     - +0.322
     - +0.488
   * - u_part3
     - +0.529
     - +1.709
     - +0.321
     - +0.480

In shift the worst port setup is +1.327 ns and the worst port hold
+0.316 ns. The whole design has setup WNS +0.528 ns (slow) and hold WNS
+0.126 ns (fast), with no negative slack anywhere.

.. list-table:: Flow figures before and after
   :header-rows: 1

   * - figure
     - first pass
     - after the rebudget (``0388a52``)
   * - partition 6_final setup, hold (ns)
     - +0.150, +0.140
     - +0.189, +0.126
   * - partition cells at 6_final, utilization
     - 29,840, 52.25%
     - 28,894, 51.11%
   * - top 6_final setup, hold (ns)
     - +0.527, +0.141 (real views)
     - +0.063, +0.095 (budget views)
   * - top cells at 6_final
     - 34,090
     - 36,721
   * - global route overflow, router violations
     - 0, 0
     - 0, 0
   * - clock insertion, skew across both levels, slow (ns)
     - 2.789, 0.270
     - 3.059, 0.514
   * - skew, fast (ns)
     - 0.197
     - 0.265

At ``0388a52`` the top closed against the budgets, which cost it about
2,100 cells, most of them hold buffers for the raised minimums, and the
sign-off ECO round 553 more. The skew across both levels rose to 0.514 ns against the
limit of 0.6 ns. The quarter trees of quarters 1 and 2 came out 0.30 and
0.16 ns later than the partitions' insertion, and the balance step can only
add latency, so the top's registers lie later than the partitions'. This is
the weakest margin of the rebuilt design and was not mended here (run
record "Top scan order and clock skew").
