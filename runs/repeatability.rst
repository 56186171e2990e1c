Repeatable builds
=================

Two builds of release 1.2, route-7 and route-8, take the RTL of c5f6981 and the same stage
scripts, yet their sign-off reads +0.059 and +0.093 ns of core_clk setup slack at slow
(:doc:`runs`). route-7 ran on a clean clone of 023767c and route-8 on one of d6df315. From
synthesis to the final database the stage scripts of the two commits are the same. Only
``flow/views.tcl``, the ECO scripts of release 1.2 (``flow/clip_eco.tcl``,
``flow/patch_cells.py``) and the Makefile's handling of failed targets changed between
them.

Cause
-----

Some stage scripts gathered OpenDB objects in a list and ordered it with ``lsort
-unique``, which sorts the objects' handles as strings. A handle such as
``_5a3c..._p_odb__dbNet`` spells the object's address in memory, so the order follows the
heap layout of the session and can change from one run to the next (:doc:`route_6`).
Where that order decides the order in which cells are made, the later stages read the same
cells in another database order, and the tools, which walk the database in that order,
can reach other results. Three walks sorted handles:

.. list-table::
   :header-rows: 1

   * - script
     - objects
     - what their order decides
   * - ``flow/place.tcl``
     - reset and test nets built as trees
     - creation order and names of the tree buffers
   * - ``flow/lib/clock.tcl`` (``port_registers``)
     - ADC capture and DAC launch registers
     - creation order of the clock delay buffers of ``pad_early_registers`` in the cts stage
   * - ``flow/global_place.tcl``
     - reset and test nets held untouched
     - nothing, since the walk only marks each net

In route-7 and route-8 the first of these gave the same order by chance, and both
``place.odb`` have the same md5 sum. The second did not. Two DAC launch registers were
padded in the other order, so their delay buffers and nets were made in swapped order, as
the database order of ``clock_tree.odb`` shows::

  route-7  inst u_core/u_dac_if/clock_fall$_DFF_NN0__clock_delay_1
  route-8  inst u_core/u_dac_if/launch_rise\[1\]$_DFF_PN0__clock_delay_1

Written as DEF, the clock_tree, cts and grt databases of the two builds hold the same
cells, places and connections. The wires of the route stage then part at a clock net of
lane 0 (``clknet_0_u_core/lane_slot[0].u_lane/u_lane_gate/u_cell_clone_11_net``), and the
two eco rounds end 4 cells apart.

Fix
---

Each of the three walks now takes the names of its objects, sorts them with ``lsort
-unique`` and finds each object again by name. The set of objects is unchanged and only
its order is now fixed. The trees of the place stage are built in name order, from
``scan_en_core`` to ``u_core/u_out_fifo/write_clear_n``, where route-8 began with
``u_core/core_rst_n``.

Every stage script from synthesis through the ECO stage was read for other walks whose
order decides a creation order, a name or a choice. The other sorts already order names
(``remove_buffer_chains`` in ``flow/lib/timing.tcl``, the touched nets of
``flow/dac_port.tcl`` and ``flow/clip_eco.tcl``, the pad registers of
``flow/report_clock.tcl``) or numbers, and Tcl's sort is stable, so ties keep the database
order. The remaining loops follow the database order of ``getInsts``, ``getNets`` and
``getITerms``, the order of the constraints or the insertion order of Tcl dicts, all of
which repeat. The timer's object lists in ``flow/eco.tcl`` (``get_pins -hierarchical
*/CLK``, ``get_cells -hierarchical *u_ram``) follow the netlist hierarchy, and three
sessions on route-8's ``place.odb`` returned them in the same order. ``flow/patch_cells.py``
loops over dicts and sorted lists only, and its random words are seeded from strings,
which the random module turns into the same seed in every run.

Comparison of two builds
------------------------

``scripts/compare_builds.sh`` compares every stage database of a build folder with the
database of the same stage in a second folder, in stage order from ``floorplan`` to
``final``::

  make compare-builds FIRST=build/flow SECOND=../other/build/flow
  bash scripts/compare_builds.sh build/flow ../other/build/flow

Each database is read with the technology, cell and SRAM LEFs as the stages read them and
written as DEF by ``scripts/stage_def.tcl``. ``write_def`` of the installed OpenROAD (26Q2)
writes no date and no tool version, so the two DEFs are compared whole. It also sorts
components and nets by name, so a DEF does not show the order in which cells were made.
The script therefore writes every instance and net name in database order beside the DEF
and compares that list too. Compared by DEF alone, route-7 and route-8 read the same up to
the route stage.

The script prints one line per stage, either ``same`` or the first differing line with its
number. A stage missing from the second folder, an OpenROAD session that fails and an empty
file are failures, and any failure or difference makes the script exit with 1. The files
go to ``COMPARE_DIR`` (by default ``compare_builds`` in the temporary folder), and those of
a matching stage are deleted. ``STAGES`` can name fewer stages. Global route guides, parasitics and
dont_touch marks are not written to a DEF, so they are not compared.

Results
-------

route-7 against route-8, the build folders of the two release runs, 14 stages in
1 min 36 s::

  floorplan     same
  scan          same
  global_place  same
  stitch        same
  place         same
  clock_tree    differs at line 44592 of the database order: "inst u_core/u_dac_if/clock_fall$_DFF_NN0__clock_delay_1" against "inst u_core/u_dac_if/launch_rise\[1\]$_DFF_PN0__clock_delay_1"
  cts           differs at line 44592 of the database order: "inst u_core/u_dac_if/clock_fall$_DFF_NN0__clock_delay_1" against "inst u_core/u_dac_if/launch_rise\[1\]$_DFF_PN0__clock_delay_1"
  grt           differs at line 44592 of the database order: "inst u_core/u_dac_if/clock_fall$_DFF_NN0__clock_delay_1" against "inst u_core/u_dac_if/launch_rise\[1\]$_DFF_PN0__clock_delay_1"
  route         differs at line 187298 of the DEF: "      NEW Metal2 ( 1761120 1287300 ) Via2_YX" against "      NEW Metal2 ( 1755840 1262520 ) Via2_YX"
  dac_port      differs at line 187329 of the DEF: "      NEW Metal2 ( 1761120 1287300 ) Via2_YX" against "      NEW Metal2 ( 1755840 1262520 ) Via2_YX"
  eco_1         differs at line 864 of the DEF: "COMPONENTS 137157 ;" against "COMPONENTS 137151 ;"
  eco_2         differs at line 864 of the DEF: "COMPONENTS 137168 ;" against "COMPONENTS 137172 ;"
  open_nets     differs at line 864 of the DEF: "COMPONENTS 137168 ;" against "COMPONENTS 137172 ;"
  final         differs at line 864 of the DEF: "COMPONENTS 137168 ;" against "COMPONENTS 137172 ;"
  14 stages compared, 9 differ or failed (route-7 against route-8)

The script also failed, as it must, on a second folder without ``floorplan.odb``, on a
``floorplan.odb`` cut to its first 100,000 bytes and on a first folder without databases.

The fixed flow (f89e9b7 with the edits above) was copied twice, and each copy ran the place
stage from a copy of route-8's ``stitch.odb`` and then the cts stage, on 3 threads, both
copies at the same time. The copies also carried the uncommitted tie and clock-tree settings
of that moment (``-max_fanout`` on ``repair_tie_fanout``, and ``sg13g2_buf_16``,
``sg13g2_buf_8`` and ``sg13g2_buf_4`` as root, tree and sink buffers of the clock tree),
which the place stage does not read. The cts figures hold for that trial of the clock tree
only.

.. list-table::
   :header-rows: 1

   * - stage
     - copy A (s)
     - copy B (s)
     - core_clk setup at slow, A / B (ns)
     - comparison
   * - place
     - 417
     - 379
     - -0.012 / -0.012
     - same
   * - cts
     - 867
     - 814
     - +0.158 / +0.158
     - same (clock_tree and cts)

The ``stitch.odb``, ``place.odb``, ``clock_tree.odb`` and ``cts.odb`` of the two copies also
have the same md5 sums. Against route-8's ``place.odb`` the fixed flow's differs, as
expected, in the names of the tree buffers::

  place         differs at line 1126 of the DEF: "    - tree13053 sg13g2_buf_2 + SOURCE TIMING + PLACED ( 1001280 427140 ) S ;" against "    - tree13309 sg13g2_buf_2 + SOURCE TIMING + PLACED ( 1001280 427140 ) S ;"

Two builds of the new base
--------------------------

Two clean clones of a2622ba, which carries the fix and the base changes of release 1.3, were
built from empty build folders at the same time, each with ``THREADS=7``: route-9, the
build of the release run (``make -j2 THREADS=7 signoff SIGNOFF_ARGS=--record``), and
repeat-9 (``make THREADS=7 route``). Both reached their routed database, route-9 in 58 min
and repeat-9 in 58 min of stage time. ``make compare-builds`` then read::

  floorplan     same
  scan          same
  global_place  same
  stitch        same
  place         same
  clock_tree    same
  cts           same
  grt           same
  route         same
  9 stages compared, 0 differ or failed (route-9 against repeat-9)

The ``place.odb``, ``cts.odb``, ``grt.odb`` and ``route.odb`` files of the two builds also
have the same md5 sums, so the databases are equal byte for byte through detailed routing,
the threaded global placement and detailed routing included.

Release 1.3's release commit
-----------------------------

The same comparison on cdc6d83, the commit of release 1.3's release run: route-14 (the
build of ``make -j2 THREADS=7 signoff SIGNOFF_ARGS=--record`` on a clean clone) and
repeat-14 (``make THREADS=7 route`` on a second clean clone, started a minute later and run
beside it). ``STAGES="floorplan scan global_place stitch place clock_tree cts grt route"
bash scripts/compare_builds.sh`` on the two build folders read::

  9 stages compared, 0 differ or failed

with every stage ``same``, and ``place.odb``, ``cts.odb``, ``grt.odb`` and ``route.odb`` have
equal md5 sums in both. Run on route-13 (the build before cdc6d83) against route-14 for the
place and clock_tree stages, the script reports ``place same`` and ``clock_tree differs at
line 862 of the DEF`` (44,446 against 44,447 components), where cdc6d83's change begins.

Not checked
-----------

The stages after detailed routing (the DAC port, the eco rounds and the ECO) were not
compared, since repeat-9 stopped at its routed database. The comparison holds at one thread
count. Two runs that match do not prove that the old flow would have parted, since route-7
and route-8 built their trees in the same order.
