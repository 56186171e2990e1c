Eco capacitance margin, trial cap20
===================================

Release run signoff-5 left one pin over the 300 fF capacitance limit at slow,
``u_core/place11485/X`` at 301.2 fF (:doc:`signoff_route5`). The eco rounds repair
capacitance with a 10% margin and then route every signal net again, and the long net of
this ``sg13g2_buf_1`` (``sine_write_data[26]`` to both lanes, about 750 um) grew past the
limit in the last routing (:doc:`route_5`).

Trial cap20 took a copy of route-5's build folder and reran the stages from eco_1 on, with
``repair_design -slew_margin 10 -cap_margin 20`` in ``flow/eco.tcl`` and nothing else
changed, on 6 threads beside the release run (eco_1 2,844 s, eco_2 3,544 s). It was judged
by ``signoff run signoff/ramie.toml --only electrical,slack`` on its final database.

.. list-table::
   :header-rows: 1

   * - figure
     - route-5, margin 10%
     - cap20, margin 20%
   * - capacitance violations found, eco_1 / eco_2
     - 2 / 2
     - 9 / 7
   * - pins over the capacitance limit (sign-off)
     - 1 (301.2 fF)
     - 0
   * - pins over the slew limit (sign-off)
     - 0
     - 0
   * - core_clk setup slow / hold fast (ns)
     - +0.024 / +0.014
     - +0.055 / +0.019
   * - DAC output setup / hold at slow (ns)
     - -0.114 / -0.124
     - -0.114 / -0.101
   * - DAC output setup, typical / fast (ns)
     - -0.164 / -0.161
     - -0.176 / -0.168
   * - cell area (um2)
     - 834,767
     - 834,845

The electrical check passed every item on the trial; its only failure was the pending row
that nothing failed under any more. The margin of 20% is now in ``flow/eco.tcl``, after
release 1.0. No whole sign-off run and no DRC or LVS has been run on a build with it, so
the electrical row stays in ``signoff/pending`` until one does.

Whole build route-6
-------------------

Route-6 (:doc:`route_6`) is the first whole build with the 20% margin, from an empty build
folder on a clean clone of 4414faf. Its first global route differs from route-5's, so its
eco rounds are not those of cap20: they found 8 and 9 capacitance violations against the
margin. ``signoff run --only electrical,slack`` on its final database then passed every
electrical item in both modes at all three corners, and the electrical row left
``signoff/pending``. The whole sign-off run on it is :doc:`signoff_route6`.
