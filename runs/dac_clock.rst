Forwarded dac_clk structures
============================

Each dac_d bit leaves as the XOR of a rising-edge and a falling-edge adc_clk register and
must switch within 1.0 ns of each dac_clk edge at 8 pF. After uncertainty this leaves
-0.95 to +0.25 ns for data minus clock at the pins. The two forwarded-clock structures of
DR3 were timed on the cts database of the flow at commit 688e63a (``build/flow/cts.odb``,
copied to ``build/dac_clock``). The tree stage of that build read ``flow/clock.tcl`` and
``flow/lib/clock.tcl`` with changes not yet committed (their checksums stand in
``build/flow/cts.md5``). The project's script built and chose the delay of structure 2,
timed both and wrote ``build/dac_clock/dac_clock/dac_clock_structures.txt``::

  BUILD_DIR=build/dac_clock STAGE=cts THREADS=4 openroad -no_init -no_splash -threads 4 \
    -exit scripts/dac_clock_structures.tcl

Each corner is timed in an openroad session of its own, as sign-off does, in the func mode
(``TEST_PINS_FREE=0``) with placement parasitics. The spread is the largest minus the
smallest data-minus-clock offset over the 14 pins, both dac_clk edges and both data
transitions, with late data against the early clock and early data against the late clock,
common-path credit included, as the checks count them. It is 1.20 ns minus the worst setup
and hold slacks.

Structures
----------

Structure 1 is the one in the RTL and constraints: a register pair and an XNOR beside the
pad, declared as a generated clock on the dac_clk port with ``-edges {2 3 4}``. For
structure 2 the script disconnects the XNOR and drives the dac_clk pad from the east leaf
(``clknet_leaf_54_adc_clk_core``, the net that clocks most launch registers directly)
through an ``sg13g2_inv_1``, a chain of delay cells and an ``sg13g2_buf_8``, the buffer that
the flow put in front of every dac_d pad. The new cells are placed at the XNOR and
legalized. Its constraints are a copy of ``ramie_common.sdc`` in which dac_clk is generated
with ``-divide_by 1 -invert``. The script timed the inverter alone and four cells of each
``sg13g2_dlygate4sd*`` at both corners and took the chain with the best worst slack over
both corners, one ``sg13g2_dlygate4sd2_1`` and one ``sg13g2_dlygate4sd1_1``. Its slacks came
within 0.02 ns of the prediction.

.. list-table::
   :header-rows: 1

   * - structure
     - corner
     - setup slack (ns)
     - hold slack (ns)
     - offsets (ns)
     - spread (ns)
   * - 1, register pair and XNOR
     - slow
     - -1.058
     - -1.374
     - -2.324 to +1.308
     - 3.632
   * - 1, register pair and XNOR
     - fast
     - -0.289
     - +0.015
     - -0.935 to +0.539
     - 1.474
   * - 2, leaf, inverter and two delay cells
     - slow
     - -0.572
     - -0.557
     - -1.507 to +0.822
     - 2.329
   * - 2, leaf, inverter and two delay cells
     - fast
     - -0.315
     - -0.006
     - -0.956 to +0.565
     - 1.521

On this first tree structure 2 had the smaller spread at the slow corner by 1.30 ns and
lifted the worst of the four slacks from -1.374 to -0.572 ns. At the fast corner its spread
was 0.047 ns larger. Much of structure 1's spread came from the flow rather than from the
structure (see below), so both were timed again on the second tree, where structure 1 has
the smaller spread and is kept.

Where the spread comes from
---------------------------

The script takes the 5% derates off in steps, first on the 15 DAC pads, then on the cells
between the tree and the pads (launch and clock registers, their clock inverters, the
gates, buffers and delay cells), then everywhere. It also times once with common-path
pessimism removal off.

.. list-table::
   :header-rows: 1

   * - ns
     - 1, slow
     - 1, fast
     - 2, slow
     - 2, fast
   * - spread as the checks count it
     - 3.632
     - 1.474
     - 2.329
     - 1.521
   * - removed by common-path credit
     - 0.479
     - 0.217
     - 0.487
     - 0.242
   * - variation on the DAC pads
     - 0.772
     - 0.335
     - 0.770
     - 0.307
   * - variation on registers, gates and delay cells
     - 0.289
     - 0.104
     - 0.207
     - 0.070
   * - variation on tree and wires after the credit
     - 0.094
     - 0.076
     - 0.120
     - 0.080
   * - spread without derates
     - 2.477
     - 0.959
     - 1.232
     - 1.064

Common-path pessimism removal applies to this generated clock. OpenSTA (``sta_crpr_enabled``
1, ``sta_crpr_mode`` same_pin, as sign-off leaves them) follows the source path of dac_clk
back through the XNOR and register, or the inverter and chain, to the adc_clk tree and
credits the part shared with the launch register's clock. In the worst paths that is the
adc_clk pad and tree down to ``clkbuf_1_1_1_adc_clk_core``, 0.243 ns at the slow corner.

The pads' variation (0.77 ns at slow) and their rise-fall difference (3.91 against
3.73 ns) make up the 1.10 ns of the plan's budget and are the same in both structures. The
difference lies in the spread without derates. In structure 1 the falling dac_clk edge
leaves 0.7 to 0.8 ns later against the data than the rising edge at the slow corner. Its
register ``clock_rise`` also drives a scan link to a register about 1.5 mm away (a query of
the same database), and the XNOR drives the pad without a buffer::

   1.371    3.852 ^ u_core/u_dac_if/clock_rise$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   1.044    4.896 v u_core/u_dac_if/_71_/Y (sg13g2_xnor2_1)
   3.988    8.884 v u_pad_dac_clk/pad (sg13g2_IOPadOut30mA)
  -0.237    8.698   clock reconvergence pessimism
           -1.374   slack (VIOLATED)

Most launch registers had been upsized and every XOR buffered by the flow's repair, which
leaves the clock path alone, so the nominal delays of the two sides no longer cancel. In
structure 2 the rising dac_clk edge leaves 0.6 to 0.7 ns later against the data than the
falling edge at the slow corner. The adc_clk input pad falls 0.65 ns slower than it rises
(0.90 against 0.25 ns). The falling-edge launch registers make up for it by their clock
inverters, which hang higher on the tree, but the forwarded clock takes both edges through
one path. In both structures dac_d[0] and dac_d[3] sit 0.6 to 0.9 ns above the other
pins at the slow corner on the edge of the falling-edge registers, whose Q pins
(``launch_fall[0]`` and ``launch_fall[3]``) also carry scan links of about 1.6 mm. The
worst setup path of structure 2 is one of them::

   0.951   16.063 ^ u_core/u_dac_if/launch_fall[3]$_DFF_NN0_/Q (sg13g2_sdfrbpq_2)
   0.513   16.575 ^ u_core/u_dac_if/_40_/X (sg13g2_xor2_1)
   3.695   19.880 ^ u_pad_dac_clk/pad (sg13g2_IOPadOut30mA)
           -0.572   slack (VIOLATED)

Second tree
-----------

The findings above led to three changes in the flow (commit ee18c6c): the gates in front of
the 15 DAC pads and their nets are held as built from global placement on, so that neither
side gets a buffer or a larger cell that the other lacks; each launch register's scan link
leaves through a buffer beside it; and the 30 launch registers are brought to one clock
arrival by buffers in front of their clock pins (commit 08c9e05). Both structures were then
timed by the same script on the cts database of the flow at commit 370b05b
(``build/dac_clock2``), with the script's dont-touch marks cleared in its own copy before
structure 2 was built. The chain it chose for structure 2 was one ``sg13g2_dlygate4sd2_1``
and two ``sg13g2_dlygate4sd1_1``.

.. list-table::
   :header-rows: 1

   * - structure
     - corner
     - setup slack (ns)
     - hold slack (ns)
     - offsets (ns)
     - spread (ns)
   * - 1, register pair and XNOR
     - slow
     - -1.519
     - -0.500
     - -1.450 to +1.769
     - 3.219
   * - 1, register pair and XNOR
     - fast
     - -0.854
     - -0.003
     - -0.953 to +1.104
     - 2.057
   * - 2, leaf, inverter and three delay cells
     - slow
     - -1.053
     - -1.024
     - -1.974 to +1.303
     - 3.277
   * - 2, leaf, inverter and three delay cells
     - fast
     - -0.516
     - -0.363
     - -1.313 to +0.766
     - 2.079

Structure 1 now has the smaller spread at both corners, by 0.058 ns at slow and 0.022 ns
at fast, so it is kept, and the RTL and constraints stay as they are. Its nominal spread
fell from 2.477 to 2.051 ns at slow, but the spread grew at fast (0.959 to 1.547 ns
nominal). Without the buffer in front of each data pad, each ``sg13g2_xor2_1`` drives its
30 mA pad directly, and a rising data pin now leaves about 0.55 ns later than a falling one
against the same dac_clk edge at slow (0.47 at fast), for example on dac_d[0]::

  structure  corner pin         rise/rise  rise/fall  fall/rise  fall/fall
  1          slow  dac_d[0]        0.531     -0.060      0.817      0.218

The two dac_clk edges also differ by about 0.3 ns. A symmetric driver of equal strength in
front of all 15 pads is the next step, and it has not been built.

Not run
-------

The figures of both trees rest on placement parasitics of the tree database. ``signoff run
--only timing``, which DR3 names, was not run on either tree database, and nothing was
routed or extracted for structure 2. The kept structure is timed by the whole sign-off run
on the routed database. Only
the func mode was timed. The structure 2 database is a copy edited by the script, with no
check beyond legalization. With a bare inverter dac_clk keeps running while rst_n is low,
which *Ramie interface* (Resets) does not allow, and no gated form of structure 2 was
timed.
