Ratline-BDE documents
=====================

Ratline-BDE is the design-memory backdoor engine of the emulator compute
chip. It lets the host load, dump and patch the memories of an emulated
design while the design runs, in the bank slots that the compiled schedule
leaves idle. The block is a top and eight placed copies of one lane
partition, built in ASAP7 at a 1.0667 GHz core clock.

* `Ratline-BDE specification`_ gives the design, its clocks, modes and
  resets, the floorplan and clock trees, and the sizes and margins behind
  them.
* `Ratline-BDE interface`_ gives everything seen at the ports and
  registers, in enough detail to build a testbench from.
* `Ratline-BDE design review`_ lists the faults found in the plan, their
  fixes and the tests that cover them.
* `Ratline-BDE integration notes`_ gives what the chip must supply and the
  rules it must keep.
* `Ratline-BDE clock crossings`_ lists every crossing of the engine with
  its slack and skew at each corner, generated from the flat clock report.

Measured results are in ``runs/`` and the README.

.. _Ratline-BDE specification: plan.html
.. _Ratline-BDE interface: interface.html
.. _Ratline-BDE design review: design_review.html
.. _Ratline-BDE integration notes: integration.html
.. _Ratline-BDE clock crossings: crossings.html
