Second full pass, route-2
=========================

Run route-2 took the unchanged RTL (2842cc1) through the flow as of commit 5381b1d on 8
threads, to the GDS that the second whole sign-off run judged (:doc:`signoff_route2`). Its
stitch stage ran before commit 610537a, which connects the supplies of the scan-link
buffers there; placement connected them in this run. It answers three findings of signoff-1614: the lane 1 complex
multiply spread around its delay line, the clock skews, and the flow's routed timing
report that read +0.040 ns where sign-off read -3.594 ns.

The routed report
-----------------

``flow/report_timing.tcl`` extracted the routed database but never read the result back,
so the timer saw no wires at all. OpenROAD's ``extract_parasitics`` fills the database
only, and a ``write_spef`` and ``read_spef`` are needed before any delay changes. The report
now writes and reads one SPEF a corner, scaled by 1.11 at slow and 0.89 at fast as the
sign-off extraction is (commit 0fc8a8c).

Lane placement
--------------

On route-1614 the placer had put 40,000 um\ :sup:`2` of lane 1 logic into the 150 um channel
between its sine table and delay line and 60,000 um\ :sup:`2` north of the delay line. The
placement estimate takes the nets between the two parts straight through the SRAM, which
blocks Metal1 to Metal4, so timing-driven placement and repair saw short wires, and the
global routes went round the delay line (-3.185 ns at global route, -3.594 ns at
sign-off). Global placement now holds each SRAM read register at its pin and closes the
rest of every channel between facing SRAMs until it ends (commit d83305e). Cell area by
200 um bin, lane 1, global placement:

.. list-table::
   :header-rows: 1

   * - region (core coordinates)
     - route-1614
     - route-2
   * - channel, x 800 to 1,600 um, y 200 to 400 um
     - 40,000 um\ :sup:`2`
     - 3,800 um\ :sup:`2` (the read registers)
   * - band north of the delay line, y 600 to 1,000 um
     - 59,000 um\ :sup:`2`
     - 63,000 um\ :sup:`2`
   * - west of the lane's SRAMs, x 400 to 800 um, y 0 to 600 um
     - 13,000 um\ :sup:`2`
     - 38,000 um\ :sup:`2`

The worst core_clk setup at global route went from -3.150 to -0.790 ns (first global
route of each run, before repair), and the worst path moved from lane 1 to the update
engine's multiply (``u_upd/m2_low``).

Clock trees
-----------

The trees were judged at the clock-tree stage by ``scripts/clock_insertion.tcl`` (slow
corner, placement parasitics) on trial databases built from one placement, each a copy of
``flow/clock.tcl`` up to the tree with one setting changed.

.. list-table::
   :header-rows: 1

   * - tree
     - core_clk skew (ns)
     - what it showed
   * - route-1614: gates cloned by 48, late gates advanced past 0.08 ns
     - 0.824
     - the advance hung up to 44 sinks on one tree buffer (fanout limit 8)
   * - gates cloned by 8, advance within the fanout limit
     - 1.315
     - the tree builder still put a buffer under each gate, so gated registers came
       0.8 ns late
   * - gates by 48, ``-balance_levels``, no advance
     - 1.295
     - each original gate stayed where placement left it, up to 800 um from its group
       (1.03 ns slew on ``u_lane_gate``)
   * - as above, every gate moved to the middle of its group
     - 0.870
     - gated groups late by the gate and its small subtree
   * - as above, gates late by more than 0.25 ns advanced
     - 0.611
     - kept
   * - as above, advance past 0.15 ns
     - 0.674
     - coarser steps overshoot
   * - gates by 8 with no tree below them
     - 1.0
     - ungated registers themselves fell into two groups 0.4 ns apart
   * - kept tree, plus one buffer in front of every core_clk register more than
       0.45 ns early, and the ADC capture and DAC launch registers brought to one arrival
     - 0.499
     - route-2

The ADC skew is now counted from the adc_clk pin (commit ba55d84), since each register
samples on its own edge there and the input pad passes a fall about 0.65 ns later than a
rise. From the pad's core pin the old tree's falling-edge registers, which the flow had
advanced to make up for that pad, read 0.75 ns early.

DAC port
--------

The two DR3 structures were timed again on this tree (:doc:`dac_clock`). The gates in
front of the DAC pads now stay as built from global placement on (commit ee18c6c), and
the register pair and XNOR is kept.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - core_clk setup, slow (ns)
     - hold, slow
     - cell area (um\ :sup:`2`)
   * - place
     - +0.006
     - not timed
     - 710,997 (51.8%)
   * - cts
     - -0.100
     - repaired (438 buffers)
     - 811,043 (55.6%)
   * - grt, first route
     - -0.790
     -
     -
   * - grt, after repair
     - -1.849
     - +0.051 (74 buffers)
     - 817,415 (55.9%)
   * - route, extracted
     - -1.655
     - -4.392
     - 817,415

The repair at global route (commit 370b05b) improved the worst path to -0.668 ns within
its 1,000 iterations but strung up to 30 ``rebuffer`` cells in a row along side paths of
the update engine, which took the later paths to -1.849 ns::

  1    0.016    0.114    0.209    7.660 ^ u_core/u_upd/rebuffer20228/X (sg13g2_buf_1)
  ...
  1    0.009    0.072    0.137   12.092 ^ u_core/u_upd/rebuffer20200/X (sg13g2_buf_1)

Taking the chains out inside the open incremental route crashed the global router (signal
11 in ``GlobalRouter::removeNet``), so that step was dropped from global route (commit
41524be).

ECO on the routed database
--------------------------

``flow/eco.tcl`` reads ``route.odb``, extracts it, removes the chained rebuffers (156),
repairs slew, setup and hold, moves only new and resized cells and reroutes the nets that
changed. On route-2 the removal took setup from -1.655 to -0.125 ns and the hold repair
took hold to +0.050 ns with 62 buffers. The detailed route then stopped twice::

  [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1513.68, 1735.15)
    end=(1513.92, 1733.34), layer Metal2 on net u_core/lane_slot\[0\].u_lane/u_dl/u_ram_B_CLK_net
  [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1977.12, 802.2)
    end=(1978.08, 803.46), layer Metal3 on net dac_d_core\[3\]

The router cannot read back the short diagonal jogs that it wrote itself where it reaches
an SRAM or pad pin off the track grid. The second attempt rerouted the SRAM nets too and
then stopped on the DAC pad nets, after its first iteration had reached 238,881
violations. The GDS was therefore made from ``route.odb`` without the ECO, and the eco
stage stands alone. Running the repair in the detailed router's own session, before the
database is written, avoids reading the wires back and is the next step.

Not run
-------

Shift-mode timing of the stages was not reported by the flow (sign-off times both modes).
The ECO never produced a database, so none of its figures passed through extraction of a
routed result.
