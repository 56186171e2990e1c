Datapath reset tree in route-5 and route-6
==========================================

The datapath reset ``u_core/datapath_rst_n`` leaves its synchronizer and reaches 3,535
registers and two gates. The place stage builds it as a tree of at most 8 loads per
buffer (443 ``sg13g2_buf_2``, 56 ``sg13g2_buf_4`` and 7 ``sg13g2_buf_8``), and
``scripts/fanout_trees.tcl`` holds its insertion delay at slow, on the placement estimate,
to one core_clk period. The check passed on both release builds, but the figure grew by
1.06 ns with one sink more::

  signoff-5  u_core/datapath_rst_n   3541   5   2.462  within the budget of 8.333 ns
  signoff-6  u_core/datapath_rst_n   3542   5   3.524  within the budget of 8.333 ns

Cause
-----

The extra sink is an antenna diode. The sinks column counts every input pin below the
buffers, and the antenna repair of the grt stage put 4 diodes on this tree in route-5 and
5 in route-6. The registers and gates reached are the same in both. The two global routes
differ (:doc:`route_6`), so the diodes landed in other places.

In route-6 the fifth diode (``ANTENNA_158``) went on the output net of one of the seven
top-level ``sg13g2_buf_8``, at (688, 1300) um, which drives 8 ``sg13g2_buf_4`` spread over
about 600 by 500 um around the update engine. With the diode the net has 9 loads, one over
the fanout limit of 8. The electrical repair of eco_1 mended it by placing
``u_core/fanout15578``, an ``sg13g2_buf_1``, beside the buffer and moving all 8 branches
onto it. On the placement estimate of eco_1 this buffer drove 0.328 pF with a 2.057 ns
slew, and the extraction of eco_1's routing read it over its limit at the start of
eco_2::

  u_core/fanout15578/X                    0.30    0.36   -0.06 (VIOLATED)

The capacitance repair of eco_2 then placed a second ``sg13g2_buf_1``,
``u_core/wire15673``, 11 um away, and gave it the four northern branches. The worst
branch now runs through two ``sg13g2_buf_1`` in series, and the second of them drives
0.222 pF.

Route-5 shows the same effect lower in the tree. Its 4 diodes went on one lane 0 net of a
``sg13g2_buf_4``, and eco_1 split that net with two ``sg13g2_buf_1`` (``fanout15573`` for
the 8 branches, ``fanout15574`` for the diodes). That branch is route-5's worst path, and
route-6 has it too, at 2.471 ns.

Worst path
----------

The paths were traced with an OpenROAD session set up as ``fanout_trees.tcl`` sets up its
own (slow corner, func constraints with the test pins' false paths removed, placement
estimate), which gives the script's figures on both final databases. Times are from the
synchronizer's output. The tree buffers carry other names in the two builds, so their
places are given.

.. list-table::
   :header-rows: 1

   * - build
     - cell
     - place (um)
     - loads
     - input (ns)
     - output (ns)
   * - route-5
     - ``sg13g2_buf_8`` (``load_slew14342``)
     - 1001, 1410
     - 5
     - 0.007
     - 0.353
   * - route-5
     - ``sg13g2_buf_8`` (tree level 3)
     - 1461, 1334
     - 8
     - 0.567
     - 0.959
   * - route-5
     - ``sg13g2_buf_4`` (tree level 2)
     - 1294, 1368
     - 2
     - 0.988
     - 1.272
   * - route-5
     - ``sg13g2_buf_1`` (``fanout15573``, eco_1)
     - 1275, 1368
     - 8
     - 1.273
     - 1.882
   * - route-5
     - ``sg13g2_buf_2`` (tree level 1)
     - 1277, 1368
     - 8
     - 1.883
     - 2.442
   * - route-5
     - ``lane_slot[0].u_lane/sine_data[5]`` RESET_B
     - 1246, 1610
     -
     - 2.462
     -
   * - route-6
     - ``sg13g2_buf_8`` (tree level 3)
     - 688, 1300
     - 2
     - 0.088
     - 0.417
   * - route-6
     - ``sg13g2_buf_1`` (``fanout15578``, eco_1)
     - 621, 1297
     - 5
     - 0.419
     - 1.019
   * - route-6
     - ``sg13g2_buf_1`` (``wire15673``, eco_2)
     - 621, 1308
     - 4
     - 1.019
     - 2.242
   * - route-6
     - ``sg13g2_buf_4`` (tree level 2)
     - 977, 1603
     - 7
     - 2.374
     - 3.077
   * - route-6
     - ``sg13g2_buf_2`` (tree level 1)
     - 1026, 1678
     - 8
     - 3.091
     - 3.512
   * - route-6
     - ``u_upd/bank_write_data[8]`` RESET_B
     - 959, 1550
     -
     - 3.524
     -

The step that matters in route-6 is the second ``sg13g2_buf_1``, here in the session's
path report (fanout, capacitance in pF, then slew, delay and arrival in ns)::

  4    0.222    1.403    1.223    8.607 ^ u_core/wire15673/X (sg13g2_buf_1)

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - route-5
     - route-6
   * - insertion at grt / eco_1 / final (ns)
     - 2.189 / 2.462 / 2.462
     - 2.189 / 3.396 / 3.524
   * - sinks (of them antenna diodes)
     - 3,541 (4)
     - 3,542 (5)
   * - ``sg13g2_buf_1`` on the worst path
     - 1
     - 2
   * - insertion at ``u_upd/bank_write_data[8]`` (ns)
     - 1.447
     - 3.524
   * - worst recovery slack of the tree in sign-off, slow (ns)
     - +4.062 (signoff-5)
     - +2.913 (signoff-6)

The recovery slacks come from the sign-off timing tables (extracted parasitics), where the
three worst endpoints of route-6 all lie below ``wire15673``.

Action
------

No fix is needed for this release. The insertion is 3.524 ns against a budget of 8.333 ns,
and sign-off times every endpoint of the tree with at least 2.913 ns of recovery slack at
slow (5.049 ns typical, 6.247 ns fast). The weakness remains that a single antenna diode
on a full tree net makes the fanout repair hang a whole branch on an ``sg13g2_buf_1``. The
base is frozen, so a change (trees of at most 7 loads per buffer, or larger cells for the
two buffers) waits for the next base release or an ECO stage.

Not checked
-----------

The tree was not traced at the fast corner, and the insertion figures rest on the
placement estimate, not on extraction. The scan_en tree, which also gained sinks (6,028 to
6,039), was not traced.
