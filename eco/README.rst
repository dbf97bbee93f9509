ECO changes
===========

The layout is built from rtl/ by ``make``. A change that has to go in on the metal layers alone is
made here, as a patch against rtl/ written by ``git diff`` of the changed files, and as a script that
makes the same change on the finished partition from its spare cells.

.. list-table::
   :header-rows: 1

   * - file
     - change
     - state
   * - ``rop_drop_counters_saturate.patch``
     - ``OVF[k]`` and ``LATE[k]`` saturate at 65535
     - part of rtl/ since the late rule's repair
   * - ``rop_drop_counters_saturate.tcl``
     - the same change on 24 spare cells beside the counters, Metal1 to Metal5 alone
     - release 1.3's ECO, no longer built

The repair of the late rule takes 240 cells in the partition's synthesis, 24 of them registers,
which the spare cells cannot give (the counters' change took 14), so the layout was built anew
from rtl/ with both changes. The ECO's script, its
sign-off configurations (``signoff/rop_partition_eco.toml``, ``signoff/rop_top_eco.toml`` with
``designs/rop_partition_eco.json`` and ``designs/rop_top_eco.json``) and its metal-only check
(``checks/metal_only.py`` with ``tests/cases/metal_only_edit.py``) are outside the build and CI.
They run at commit ``aca9dad``, whose ``make all`` and ``make signoff`` build release 1.3's base and
apply the ECO to it. The next metal-only change starts from the spare cells of the current layout,
as the integration notes, section Spare cells and ECOs, describe.
