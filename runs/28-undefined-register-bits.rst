Undefined register bits: faults on read data and the bench
==========================================================

The interface specification (section Registers) says that bits the register
table does not define read 0 and ignore writes. A one-line fault in the read
multiplexer of ``rtl/core_regs.sv`` that reads bit 7 of ``STATUS`` as 1
passed every check that CI runs, because the bench compared only bits 6:0 and
8 of ``STATUS``, bit 0 of ``CONTROL`` and bits 3:0 of ``BOUNDARY``. Two faults
of the same kind were written for ``CONTROL`` and ``BOUNDARY``. No RTL was
changed: each fault lived only in a scratch copy.

What was run
------------

Each run is ``signoff run signoff/campion_mwpm.toml --only lock,design,bench
-j 4`` in a scratch clone, with the RTL of commit afea32a and one fault
applied, and with either the bench of afea32a ("old bench") or the bench of
the commit that adds this record ("new bench"). The clones had no locked
limits beside them, so ``lock`` was not applicable there; ``design`` passed
in every run.

===================================================================== ============ ============
Fault (read data in ``core_regs``)                                    Old bench    New bench
===================================================================== ============ ============
``STATUS``: ``{23'h0, idle, 1'b1, queue_count}`` (bit 7 reads 1)      PASS (13/13) FAIL (0/9)
``CONTROL``: ``{31'h1, enable}`` (bit 1 reads 1)                      PASS (13/13) FAIL (10/13)
``BOUNDARY``: ``{28'h1, boundary_rdata}`` (bit 4 reads 1)             PASS (13/13) FAIL (11/13)
===================================================================== ============ ============

With the ``STATUS`` fault, all nine runs of the new bench fail, each with
``STATUS 00000180 has undefined bits set (mask fffffe80)`` at a
``STATUS`` read (at the end of its traffic, at the start of ``latency``, or
after a core reset); with no run passing, the bench judges 9 items in place of
13. With the ``CONTROL`` fault, ``registers``, ``core_reset`` and
``axi_reset`` fail on a ``CONTROL`` read (for example ``read 00000003,
expected 00000001 under mask ffffffff``). With the ``BOUNDARY`` fault,
``registers`` fails on ``BOUNDARY[3] after writing ones above bit 3`` and
``core_reset`` on ``BOUNDARY[0] after core reset``.

What changed in the bench
-------------------------

* Every ``STATUS`` read (at the end of each run, after resets, and with both
  outputs stalled) fails when bits 31:9 or bit 7 are set.
* ``CONTROL`` and ``BOUNDARY`` reads are compared on all 32 bits, as
  ``TABLE_LO``, ``TABLE_HI``, ``ID`` and the counters already were.
* The ``registers`` run writes ones to undefined bits and reads back:
  ``CONTROL`` written 0xFFFF_FFFF must read 0x1, ``BOUNDARY[3]`` written
  with bits 31:4 set must read its four bits alone, and ``TABLE_HI[5]``
  written with bits 31:16 set must read back bits 15:0 alone.

The unfaulted RTL with the new bench: ``signoff run
signoff/campion_mwpm.toml --only lock,design,bench,mutants,coverage -j 8``
passed every group (bench 13 of 13, coverage 3 of 3, mutants 96.7% of all
and 95.0% in control, the same survivors 9 and 106 as before), 5 min 27 s.

Not run
-------

* A fault in the ``TABLE_HI`` read path's upper bits (``{16'h0000,
  table_rdata[47:32]}``) was not applied; the bench already compared
  ``TABLE_HI`` on all 32 bits.
* Faults on the write side of undefined bits were not applied.
