Ramie documents
===============

Ramie is a six-reflector radar target emulator chip on IHP SG13G2, a 40 MSPS digital RF
memory with a 120 MHz core.

* `Ramie interface <interface.rst>`_: pins, sample arithmetic, chirp update, SPI frames,
  register map and resets, the contract for the RTL, the model and the testbench
* `Ramie plan <plan.rst>`_: units, memories, clocks, converter ports, latency, test,
  floorplan and verification
* `Ramie design review <design_review.rst>`_: the faults found in the plan, their fixes and
  the tests that cover them
* `Ramie integration notes <integration.rst>`_: pad ring, supplies, clocks, reset, bring-up
  and hand-off views
* `Ramie skew table <skew_table.rst>`_: delays of the converter lanes and clocks per corner
