ECO changes
===========

rtl/ holds the base's design, unchanged since release 1.2 (commit ``c9fd8e1``), and ``make`` builds
the base's layout at both levels from it and from the flow in flow/. A change that is made as an ECO
stands here twice: as a patch against rtl/, written by ``git diff`` of the changed files, and as a
script that makes the same change on the base's finished partition from its spare cells.

.. list-table::
   :header-rows: 1

   * - file
     - change
     - applied by
   * - ``rop_drop_counters_saturate.patch``
     - ``OVF[k]`` and ``LATE[k]`` saturate at 65535
     - ``make eco-rtl``, to a copy in ``build/eco/rtl/``
   * - ``rop_drop_counters_saturate.tcl``
     - the same change on 24 spare cells beside the counters, Metal1 to Metal5 alone
     - ``make eco-partition``, into ``build/rop_partition_eco/``

The patched copy is the release's RTL. The bench, the own checks and sign-off's ECO configurations
(``signoff/rop_partition_eco.toml``, ``signoff/rop_top_eco.toml``) read it. The bench in tb/ checks
the saturating counts in runs that take the plusarg ``+saturation``, which the ECO's configurations
give and the base's do not, so the base keeps passing its own list of runs.
