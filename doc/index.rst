============
Petworth-SWA
============

The symbol window aligner delays the upstream samples of eight VDSL2 lines by
their own offsets, so that their FFT windows open together, and drops the
cyclic extension. These documents specify the sky130 block.

* `Petworth-SWA plan <plan.rst>`_ is the specification, with the
  floorplan, clocking and budgets.
* `Petworth-SWA ports and registers <interface.rst>`_ gives what is seen at
  the ports and in the registers.
* `Petworth-SWA integration notes <integration.rst>`_ say what the chip
  provides and receives.
* `Petworth-SWA design review <design_review.rst>`_ lists the review findings
  and the tests that cover them.
* `Petworth-SWA releases <releases.rst>`_ keeps the figures of each release
  with the commit and run record that they come from.
