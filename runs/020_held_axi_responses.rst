Held AXI responses
==================

The testbench's AXI master took every response at the first edge at which
it was offered, so ``bready`` and ``rready`` were never 0 while ``bvalid``
or ``rvalid`` was 1. A slave that changed a response after that edge
passed every run. One such fault is line 229 of the AXI slave written as
``(abort | request_write) | fail_write``, which loads SLVERR into ``bresp``
at every edge after a write's result.

Change
------

The master can now hold ``bready`` or ``rready`` at 0 for a number of edges
while the response is offered, and at every edge the bench checks that a
response not taken at the edge before is offered again with the same
``bresp``, or ``rresp`` and ``rdata``. The config run holds writes and reads
for 1 to 3 edges, with OKAY, SLVERR and DECERR answers and for a write and
read taken in one cycle. No RTL changed.

``make bench-faults-bad-fails`` builds the bench on two faulty copies of
rtl/ and must see the config run fail on each with its message:

.. list-table:: Config run on the faulty slaves
   :header-rows: 1

   * - fault
     - bench at ``56b3ac0``
     - bench at ``1075dac``
   * - ``axi_write_response_any_write``, SLVERR into ``bresp`` at every
       edge after a write's result
     - BENCH PASS
     - BENCH FAIL, ``bvalid 1 bresp 2 at the edge after a write response
       with bresp 0 was not taken``
   * - ``axi_read_response_every_edge``, read response register loaded at
       every edge
     - BENCH PASS
     - BENCH FAIL, ``rvalid 1 rresp 2 rdata 0x00000000 at the edge after a
       read response with rresp 0 rdata 0x01010101 was not taken``

The first column comes from the same targets run with the bench files of
``56b3ac0``, where both bad cases end with ``bad case passed``.

Run
---

``make signoff-build THREADS=4`` at ``1075dac``, in a build folder that held
no layout, then ``make signoff-partition`` and ``make signoff-top``, from
20:59 on 2026-12-26 to 00:12 on 2026-12-27. Only the README and this record
were edited in the checkout meanwhile. Both DEF files equal those of run
record "The current layout's sign-off in one run" (SHA-256
``3509309123071c1b...`` and ``d737a6920f7b4d6f...``), and so do the
figures.

::

   PASS  gatesim      24 of 24 items passed, 2045 s
   PASS  mutants      2 of 2 items passed, 2229 s
   SIGNOFF PASS rop_partition: 31 passed; not applicable: frozen, levels, faults

::

   PASS  gatesim      24 of 24 items passed, 2886 s
   PASS  mutants      2 of 2 items passed, 4118 s
   PASS  drc          3 of 3 items passed, 9037 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS rop_top: 31 passed; not applicable: frozen, rebuilt, faults

.. list-table:: Sign-off with the held responses, at ``1075dac``
   :header-rows: 1

   * - figure
     - ``rop_partition``
     - ``rop_top``
   * - verdict
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 31 checks
   * - setup, hold slack
     - +0.588, +0.096 ns
     - +0.194, +0.060 ns (estimate)
   * - power, workload
     - 11.36 mW
     - 68.26 mW with four partitions
   * - DRC with the kit's extra rules
     - clean (1,749 s)
     - clean (9,037 s)
   * - mutants, all and control
     - 100%, 90%
     - 96.7%, 100%
   * - coverage, lines and branches
     - 99.6%, 99.3%
     - 99.5%, 99.4%
   * - bench runs, time in all
     - 76 s
     - 71 s

The same survivors remain: the writer's bin 11 gate reset term and
region 1's next timestamp at the partition, the framer's empty flag at the
top.

CI ran ``.ci/run`` at ``1075dac`` in a clean clone with an empty home
folder: 25 of 25 steps passed in 1,873 s.

What failed or went unchecked
-----------------------------

* This machine is slower than the one of the run at ``85c5f71``. The bench
  of ``56b3ac0`` took 73 s at the top here against 46 s there, and the new
  bench 71 to 80 s, so the runs stay over the 40 s that sign-off asks for
  and CI took 1,873 s, over its 20 minute aim. The config run took 1.29 s
  of simulation wall time against 1.33 s before, within the noise.
* The own checks of ``make signoff`` were not run again, since no RTL,
  constraint or layout file changed. Of those that use the bench,
  ``make bench-bounds-bad-fails`` passed at ``1075dac``, and the saturation,
  late rule and bench fault cases passed in CI.
* The register block testbench (``make registers``) still takes every
  response at once. Only the top's bench holds them.
