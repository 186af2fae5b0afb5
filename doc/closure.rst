Timing closure
==============

bva's clk_core tree reaches about 11,000 sinks across a core over 3 mm wide, 18 of them the clock pins of the nine SRAM macros, and its stages repair timing on estimated wires before the layout is routed. Three targets of the specification cover this and are not measured by sign-off: the clock tree's insertion delay and skew over every sink, the layer RC table that the estimates use, and the guard band of each stage. The project measures them with its own scripts on the final layout of a full flow run. ``make`` copies the layout (build/bva/final.def and final.odb, with the stage reports) to build/closure/layout/ before any check, since the flow may rewrite its databases meanwhile, and refreshes the copy whenever the flow's final DEF differs. ``CLOSURE_KEEP=1`` holds the copy.

.. list-table:: Targets
   :header-rows: 1

   * - Target
     - What it does
     - Output under build/closure/
   * - ``clock-check``
     - clk_core insertion delay and skew over every sink, at each corner
     - clock/CORNER.log, clock/CORNER_sinks.csv
   * - ``layer-rc-fit``
     - fits flow/sky130hd/layer_rc.tcl to the extraction of the final layout
     - layer_rc_fit/fit.txt, layer_rc_fit/nets.csv
   * - ``layer-rc-check``
     - global-route against extracted delay of the 1,000 worst setup paths
     - layer_rc_check/paths.csv
   * - ``stage-record``
     - appends the run's stage slacks to runs/stage_wns.csv
     - record logs in logs/
   * - ``margins-check``
     - holds the last three recorded runs to the stage guard bands
     - printed only
   * - ``clock-check-bad``, ``layer-rc-check-bad``, ``margins-check-bad``
     - run each check on a bad input, and pass only if the check fails
     - clock/bad.log, layer_rc_check_bad.log, margins_bad.log

Every check exits non-zero on a miss, and also on a missing file, a report that it cannot read, or a session that stops. Each uses at most four threads (``CLOSURE_THREADS``).

Extraction
----------

All figures below rest on OpenRCX extraction of the final DEF in OpenROAD, the extractor and method of sign-off's timing. Each corner has the kit's OpenRCX rules of its calibre set. The flow's technology LEF gives no cut resistance, so before extracting, ``sky130hd::extract`` (flow/sky130hd/extract.tcl) sets each cut layer's resistance from the kit's nominal LEF (mcon 9.30, via 4.50, via2 3.41, via3 3.41 and via4 0.38 ohm), as sign-off does. Since release 1.6 that procedure, run by ``flow/extract.tcl`` in OpenROAD, is the only extraction of the flow: the route stage's reroute choice and report, the ECO round, the hand-off SPEF and every closure check read it, and on release 1.5's final layout it equals sign-off's parasitics net by net (runs/extraction_1_6.rst). The layout tool's own extractor, which the route stage and the views used before, is a different extractor and read the longest top clock net 20.8% lighter. ``make extraction-check`` fails any script that extracts by another way. At 98,000 instances one corner takes about a minute and 0.65 GB.

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells
     - SRAM view
     - Rules
   * - ss_100C_1v60 (slow)
     - sky130_fd_sc_hd__ss_100C_1v60
     - TT, 1.8 V, 25 C, read delay and setup x2.40 (section SRAM corner timing)
     - rules.openrcx.sky130A.max.calibre
   * - tt_025C_1v80 (typical)
     - sky130_fd_sc_hd__tt_025C_1v80
     - TT, 1.8 V, 25 C
     - rules.openrcx.sky130A.nom.calibre
   * - ff_n40C_1v95 (fast)
     - sky130_fd_sc_hd__ff_n40C_1v95
     - TT, 1.8 V, 25 C, read delay x0.25 and hold x0.42 (section SRAM corner timing)
     - rules.openrcx.sky130A.min.calibre

Before timing, every check requires parasitics on every net that has a load. The timer also lists drivers of unused carry outputs, spare tie outputs and unread ports, which have no wire to extract, and these are left out.

Clock tree
----------

The specification limits clk_core to 3.2 ns of insertion delay and 0.6 ns of skew at every corner. Release 1.1 holds the tree to 3.05 ns and 0.5 ns, and ``make clock-check`` applies those limits at every corner (``CLOCK_INSERTION_MAX`` and ``CLOCK_SKEW_MAX`` give others). ``scripts/check_clock_tree.tcl`` reads the final DEF with one corner's cell library and the SRAM views of that corner (section SRAM corner timing), the functional SDC with ``::clock_tree_built`` set, so that clocks are propagated, and the corner's extracted SPEF. Its sinks are the clock pins of every register that clk_core reaches, through the clock gates too, and the clk0 and clk1 pins of the nine SRAM instances, which it counts (18 are required). For each sink it takes the arrival of clk_core's rising edge and writes it to CORNER_sinks.csv. Insertion delay is the latest late arrival and skew is the latest minus the earliest late arrival, both with the SDC's 5% late derate. A sink without an arrival fails the check.

The SRAM's read starts at the clock's falling edge, so the check also reports the falling edge's arrival at the 18 SRAM clock pins, after the clock's fall, and holds it to the same insertion limit. The SRAM pin capacitance is the typical view's at every corner, since the kit gives no other, so the slow and fast figures for the SRAM clock nets are estimates.

The runs below used the tool's clock tree. The final layout, with the tree built by ``flow/clock_tree.tcl``, passes at every corner (section Final layout).

Run bva-20261221-1147 (final.def db32eba5d4e9, the same layout as run bva-20261221-1143), from which the layer RC table is fitted, gave:

.. list-table:: clk_core on run bva-20261221-1147
   :header-rows: 1

   * - Corner
     - Sinks
     - Insertion
     - Skew
     - SRAM clock pins
     - Verdict
   * - ss_100C_1v60
     - 11,162
     - 4.401 ns
     - 0.450 ns
     - 4.019 to 4.349 ns
     - fails insertion
   * - tt_025C_1v80
     - 11,162
     - 2.471 ns
     - 0.253 ns
     - 2.265 to 2.446 ns
     - passes
   * - ff_n40C_1v95
     - 11,162
     - 1.672 ns
     - 0.174 ns
     - 1.538 to 1.642 ns
     - passes

At every corner the earliest sink is u_analysis.u_result_pack.sequence_count[0], and the latest lies in u_analysis. The slow corner misses the insertion limit by 1.2 ns, while skew is within its limit at every corner. The other runs used other trees:

.. list-table:: clk_core on other runs, slow and typical corners
   :header-rows: 1

   * - Run
     - Sinks
     - Insertion, ss
     - Skew, ss
     - Insertion, tt
     - Skew, tt
   * - bva-20261221-1055
     - 10,707
     - 3.898 ns
     - 0.628 ns
     - 2.249 ns
     - 0.427 ns
   * - bva-20261221-1101
     - 10,707
     - 4.383 ns
     - 1.004 ns
     - 2.580 ns
     - 0.633 ns
   * - bva-20261221-1109
     - 10,707
     - 3.875 ns
     - 0.316 ns
     - 2.183 ns
     - 0.166 ns
   * - bva-20261221-1207
     - 11,162
     - 4.209 ns
     - 0.608 ns
     - 2.388 ns
     - 0.367 ns

Every fast-corner figure of these runs passed. The flow's own clock report of run bva-20261221-1109 gave 3.540 ns of insertion at the slow corner, on the place-and-route tool's extraction. The check gives 3.717 ns on that same SPEF and 3.875 ns on OpenRCX's, so the flow's report reads low by about 0.3 ns against this check.

``make clock-check-bad`` runs the slow corner with an insertion limit of 1.0 ns and passes only if the check fails it. On run bva-20261221-1147 the check printed ``FAIL insertion 4.401 ns over 1.000``.

Layer RC table
--------------

The stages estimate wire resistance and capacitance from the placement (``estimate_parasitics -placement``) and from the global routes (``estimate_parasitics -global_routing``), by the layer RC table of the sky130hd set-up (flow/sky130hd/layer_rc.tcl). The table is generated by ``scripts/fit_layer_rc.py`` from the final layout of one run and gives that layout's hash in its first line. Section Release 1.9 gives the values of the present table and the layout they were fitted to.

Derivation
~~~~~~~~~~

A global route is not the detailed route. On run bva-20261221-1147 the global routes of 39,147 nets were 9% longer than the routed wires and lay on other layers: 32% more met3, 19% more met2 and 24% less met4. Per-layer values fitted to the routed wires therefore made the estimates of a development layout's 1,000 worst paths 1.9% slow at the median and up to 12% slow on single paths. The table is fitted instead to the lengths that the estimates themselves use.

``scripts/layer_rc_probe.tcl`` finds these lengths on the final database. Each of four probes gives one routing layer a capacitance of 1 fF/um and one cut layer a resistance of 1 kohm, with every other value zero, and writes the global-route estimate as SPEF. A net's capacitance is then its estimated length on that layer, and its resistance its estimated number of those cuts. A fifth probe does the same for the placement estimate (the Steiner length of each net). The DEF gives each net's routed length by layer and its routed cuts, and the slow corner's SPEF gives its extracted total resistance and capacitance. ``layer_rc_fit/nets.csv`` holds all of these for every routed net.

The fit is by least squares over every routed net, each weighted by the inverse square root of its extracted value, which lies between fitting the long nets alone (unweighted) and the short nets alone (relative error):

- The cut resistances are fitted against the routed lengths and routed cuts, where every cut is counted. They come out within 6% of the kit's values.
- Layer capacitance is fitted against the estimated lengths.
- Layer resistance is fitted against the estimated lengths, on the extracted resistance less the estimated cuts times their fitted values.
- The signal and clock wire values are fitted against the Steiner length of signal and clock nets.

Every value must come out positive, or the fit stops. The per-layer resistances of the table are not the metals' own, because the global route and the router put many nets on different layers, met1 and met3 above all. The routed-length fit gives the physical values, and section Flow set-up lists both beside the platform's.

Against the extraction, the table's estimate of each net's capacitance has a median error of 11.0% and its resistance 7.8% on the layout it was fitted to (release 1.9's table; release 1.1's had 10.6% and 9.4%). The routed-length fit reaches 10.1% and 0.4%, but only for the routed wires, which the stages never see.

The table has one set of values for every corner. The place-and-route tool's global-route estimates do not follow ``set_layer_rc -corner``: on a development layout, a net estimated at 1.26 fF with equal values at both corners was estimated at 5.21 fF at the slow corner and 2.60 fF at the fast one once the fast values of met1 and met2 alone were halved. The values are fitted at the slow corner, where setup is repaired, so the fast corner's estimates use max-RC wires and make hold look slightly better than the extraction will. The margins check holds each stage's hold slack to the extracted one.

Check
~~~~~

``scripts/check_layer_rc.py`` times the final database twice at the slow corner in the place-and-route tool (``scripts/layer_rc_paths.tcl``), with the functional SDC and scan_en and test_mode held at 0 as sign-off holds them. The first session reads the extracted SPEF and reports the 1,000 worst setup paths, one to an endpoint. The second sources the table under test, runs ``estimate_parasitics -global_routing`` on the global routes that the database keeps, and times each of those paths again through every pin and edge of the path. A path that cannot be found again fails the check. The path delay is the data arrival at the endpoint less the arrival at the launch pin, so it leaves out the clock tree. The specification's limits are 5% on every path and 2% on the median of the absolute errors.

.. list-table:: Global-route against extracted delay, 1,000 worst setup paths
   :header-rows: 1

   * - Run
     - Table
     - Median error
     - Worst error
     - Paths over 5%
     - Verdict
   * - bva-20261221-1207
     - the flow's table (fitted to run bva-20261221-1147)
     - 0.61%
     - -10.98%
     - 1
     - fails
   * - bva-20261221-1207
     - fitted to this run
     - 0.60%
     - -10.79%
     - 1
     - fails
   * - bva-20261221-1147
     - the flow's table (fitted to this run)
     - 0.40%
     - -6.26%
     - 1
     - fails
   * - bva-20261221-1147
     - fitted to run bva-20261221-1101
     - 0.40%
     - -6.55%
     - 1
     - fails
   * - bva-20261221-1147
     - platform values
     - 1.89%
     - +6.02%
     - 2
     - fails
   * - bva-20261221-1147
     - the flow's table scaled by 1.2 (``layer-rc-check-bad``)
     - 4.24%
     - +7.96%
     - 39
     - fails
   * - bva-20261221-1109
     - fitted to run bva-20261221-1101
     - 0.58%
     - +2.79%
     - 0
     - passes
   * - bva-20261221-1101
     - fitted to run bva-20261221-1101
     - 0.35%
     - -3.02%
     - 0
     - passes
   * - bva-20261221-1101
     - platform values
     - 1.33%
     - +9.37%
     - 9
     - fails

The fitted table holds the median well inside its limit on every run, and every path that misses it is a tile RAM read path. The one on run bva-20261221-1147 runs from tile RAM 2's port 1 (g_tile[2].u_tile_ram.u_macro/clk1) to g_tile[2].u_tile_ram.p1_rdata[8], 2.560 ns extracted and 2.392 ns estimated. Its first nets run in the strip between the die edge and the south macro row, on met1 in the global route and on met3 in the detailed route (net5592, 139 um against 133 um), so the estimate gives them too little capacitance, and no value per layer can mend that. On run bva-20261221-1207 the one path that misses runs from tile RAM 3's port 0 to g_tile[3].u_tile_ram.p0_rdata[21], 2.197 ns extracted and 1.956 ns estimated. Its net net3941 has 440 um of global route, nearly all on met1, against 484 um routed over met1, met2 and met3, so the table gives it 63 fF where the extraction has 82 fF. A table fitted to that run itself misses the path by the same amount. On two development layouts of an earlier netlist up to ten SRAM read paths missed, by up to 8.6%, most with met1 and met3 swapped the other way. The layer and length of these nets follow the router, so the remedy lies in their routing, or in capture registers nearer the macro pins, and not in the table. The paths that start at an SRAM pin rest on its typical view, so their delays are estimates at the slow corner.

Stage margins
-------------

Each stage repairs with a guard band of the sky130hd set-up, listed in section Flow set-up. A stage's worst slack may exceed the routed, extracted worst slack by no more than its guard, for setup and for hold, on each of the last three full runs.

``make stage-record`` takes the worst setup and hold slack of each stage from its report (the ``worst max slack at CORNER`` and ``worst min slack at CORNER`` lines of reports/3_place.txt, 4_cts.txt and 5_grt.txt), worst over the slow and fast corners. The routed slack comes from ``scripts/stage_wns.tcl``, which loads the stages' own libraries, corners and SDC, reads the extracted SPEF of the slow corner (max RC) and of the fast corner (min RC) onto the final database, and writes the same report with the stages' own procedure (build/closure/reports/routed.txt). The record refuses a run whose stage reports are newer than its final DEF, since they belong to a later run, and records each final layout once. Each row of runs/stage_wns.csv holds the run, the layout's hash, the checkout at the time of recording, the eight slacks and the guard bands in force.

``make margins-check`` then compares the last three rows. Fewer than three recorded runs fail the check, as does a missing guard. ``make margins-check-bad`` runs it on the record's first row alone and passes only if it fails.

.. list-table:: Recorded runs, stage worst slack less routed worst slack, ns
   :header-rows: 1

   * - Run
     - Placement setup
     - Placement hold
     - Clock tree setup
     - Clock tree hold
     - Global route setup
     - Global route hold
   * - bva-20261221-1109
     - -0.248
     - -0.012
     - -0.020
     - +0.010
     - -0.073
     - +0.012
   * - bva-20261221-1137
     - -0.350
     - -0.020
     - -0.120
     - +0.020
     - -0.010
     - +0.010
   * - bva-20261221-1143
     - -0.370
     - -0.020
     - -0.130
     - +0.020
     - +0.020
     - 0.000
   * - bva-20261221-1145
     - -0.280
     - -0.030
     - -0.030
     - +0.010
     - +0.030
     - +0.010
   * - bva-20261221-1153
     - -0.370
     - -0.020
     - -0.130
     - +0.020
     - +0.020
     - 0.000
   * - bva-20261221-1207
     - +0.010
     - +0.040
     - +0.050
     - +0.020
     - -0.020
     - +0.020
   * - bva-20261221-1222
     - +0.340
     - +0.030
     - +0.050
     - +0.010
     - -0.310
     - 0.000
   * - bva-20261221-1231
     - -0.030
     - +0.030
     - -0.150
     - +0.010
     - -0.040
     - 0.000

The margins check fails on the last three runs (bva-20261221-1207, -1222 and -1231). On run bva-20261221-1222, placement's setup slack exceeded the routed one by 0.34 ns, over its guard of 0.10 ns, and the guard was raised to 0.40 ns for the next run. Every other figure of the three runs is within its guard. The closest to its guard is placement hold, 0.04 ns of 0.05 ns on run bva-20261221-1207. Two more recorded runs are needed before the last three leave run bva-20261221-1222 out. Before run bva-20261221-1153 the guards were those of the earlier settings, and runs bva-20261221-1143 and -1145 exceeded the global-route setup guard of 0 by 0.02 and 0.03 ns. The flow produced the layouts of runs bva-20261221-1143 and -1222 a second time, and the record kept each once. On a development layout of an earlier netlist (run bva-20261221-1031 of the scratch flow), global route's hold slack exceeded the routed one by 0.065 ns, over the 0.05 ns guard.

These runs estimated their wires with the platform's RC values, since the stages did not yet source the fitted table. In the layer RC check of run bva-20261221-1101, the worst estimated slack of the 1,000 paths was 1.340 ns with the platform's values and 1.364 ns with the fitted table, against 1.419 ns extracted. The stage reports of these runs give slacks to 0.01 ns.

Final layout
------------

Runs bva-20261222-0344, -0344-d2 and -0344-d3 are the flow of release 1.2 with three placement draws: the spare cells and the slew-bounded clk_core tree (:doc:`floorplan`, sections Clock tree and Spare cells). They were laid out side by side and wrote their final DEF in the same minute, so the second and third carry the draw in their names. Run bva-20261222-0344 is the final layout. On these three runs:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock tree, runs -0344, -d2 and -d3
     - insertion 2.793, 2.795 and 2.756 ns and skew 0.391, 0.426 and 0.439 ns at ss; tt 1.566 to 1.581 ns and 0.219 to 0.244 ns; ff 1.077 to 1.083 ns and 0.159 to 0.177 ns; every clock pin within 150 ps at tt (at most 143.8, 145.6 and 141.9 ps); passes on all three against the release's limits of 3.05 and 0.5 ns
   * - spares, runs -0344, -d2 and -d3
     - 70, 72 and 65 groups (1,050, 1,080 and 975 spare cells, 3.23%, 3.32% and 3.00% of the synthesized standard cells); every register within 175.0, 181.6 and 180.1 um of a group; passes
   * - layer RC, runs -0344, -d2 and -d3
     - median error 0.52%, 0.56% and 0.94%, worst +3.07%, +4.83% and +4.29%; passes with the table fitted to run bva-20261221-1147, so it was not refitted
   * - stage margins, runs -0344, -d2 and -d3
     - fails on run -0344: the tree stage read 1.734 ns of setup slack against 1.623 ns routed, 0.111 ns over its guard of 0.100 ns; every other stage of the three runs is within its guard

No guard was changed. The tree stage times the new tree on placement estimates. On the routed final layout the worst path (u_analysis.u_void_label.head[2] to base_area[2]) sees its launch clock 0.34 ns after its capture clock, through a clkinv_16 tap with 12 loads against a clkinv_8 tap with 6 under the same level-3 inverter, which the estimate is likely to have placed closer together; the tree stage's own worst path was not compared with it. Draws 2 and 3 read the tree stage 0.476 and 0.432 ns below routed. No ECO of the final database was tried for the 11 ps, so the miss stands for this release. The flow's own clock report after routing reads 0.05 ns below the clock check (2.746 ns on draw 1), on the layout tool's extraction.

Release 1.1's final layout, run bva-20261221-2119, gave 2.640 ns and 0.423 ns at ss by the same check, with 30 clock pins over 150 ps at tt, and release 1.0's, run bva-20261221-1543, 3.128 ns and 0.444 ns (runs/clock_trees.rst).

Release 1.3
-----------

Release 1.3 keeps the RTL, outline, pins, macro placement, constraints and spare groups of release 1.2 and changes how the tree stage times the clock, how the top clock trunks are routed, and adds a hold round to the ECO stage. Runs bva-20261222-0747, -0747-d2 and -0747-d3 are its three placement draws, built from the committed tree of commit a26fee0 (the stage record's commit column names 3dd14a5 and 933cf30, which change no flow file after it). Run bva-20261222-0747 is the final layout. Its layout was rebuilt byte for byte from the same commit (final.def hash 58b09795697f, and 7cbd6d7e842e and 88342e693b80 on draws 2 and 3) before the figures below that name build/closure were taken.

Where the estimate parted from the route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make stage-paths`` (``scripts/stage_paths.py`` with ``scripts/stage_paths.tcl``) takes the 100 worst setup paths of each stage (the tree stage's and global route's databases with their own estimates, and the routed database with the slow extracted SPEF), times every path of the union at every stage, and writes each pair's slack, launch and capture clock arrival, local skew (launch less capture, with the common path taken off) and data path, with a summary of each stage less routed (build/closure/stage_paths/summary.txt). Ports are left out of the local skew.

On release 1.2's final layout (run bva-20261222-0344) the tree stage timed the built tree on placement estimates of the clock nets. On the routed worst path the tree stage read a launch arrival of 2.547 ns and a capture arrival of 2.288 ns, against 2.652 and 2.310 ns routed: 0.116 ns of local skew at the tree stage against 0.192 ns routed. The data path was within a few ps. The estimate had placed two sibling taps under one level-3 inverter too close together in delay: the routed launch tap (clkinv_16, 12 loads) ran slower than the capture tap (clkinv_8, 6 loads) than the placement estimate of their wires showed. Global route was within 0.1 ns of routed on every pair. So the cause lay in how the tree stage timed the clock nets, with the sibling taps' spread as the part that it misjudged, and not in the data path.

Fix
~~~

- The tree stage (flow/cts.tcl) now routes globally once the tree is balanced, estimates every net from its global route, clock nets included, and does its slew repair, balance and setup and hold repair on those estimates inside an incremental global route. Its report (reports/4_cts.txt) is taken on the global routes. The global-route layer adjustments that it needs are now in the sky130hd set-up (``grt(adjustment)``), read by both stages.
- Global route (flow/grt.tcl) no longer upsizes cells for speed after its repair: on draw 1 that made 199 cells stronger for 15 ps of slack and 0.3 mW.
- No guard band was changed.

The tree's structure, and so the sibling taps' spread, is that of release 1.2: the fix removes the estimate's error, not the spread. Local skew on the worst paths rose (below), and setup still improved, since the repairs now see it.

Result on the three draws
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Stage worst slack less routed worst slack, ns (runs/stage_wns.csv; guards in brackets)
   :header-rows: 1

   * - Run
     - Placement setup (0.40)
     - Placement hold (0.08)
     - Tree stage setup (0.10)
     - Tree stage hold (0.10)
     - Global route setup (0.10)
     - Global route hold (0.05)
     - Routed setup, hold
   * - bva-20261222-0747
     - -0.482
     - +0.022
     - -0.542
     - +0.010
     - +0.013
     - -0.016
     - 1.846, 0.091
   * - bva-20261222-0747-d2
     - -0.176
     - +0.029
     - -0.232
     - +0.009
     - -0.103
     - -0.015
     - 1.647, 0.091
   * - bva-20261222-0747-d3
     - -0.527
     - +0.025
     - -0.674
     - +0.010
     - -0.027
     - -0.020
     - 2.007, 0.090

``make margins-check`` passes on these three runs. The tree stage now reads 0.23 to 0.67 ns below routed, since part of the setup repair is still to come at global route, and global route reads within 0.013 ns above routed at worst. On draw 1, stage-paths gives over 147 pairs: tree stage less routed, launch median -0.054 ns, capture -0.039 ns and local skew -0.001 ns (range -0.103 to +0.051); global route less routed, local skew median -0.004 ns (range -0.085 to +0.112) and data path +0.012 ns. The tree stage's worst path (void_seg area left[0] to area[11], 1.299 ns) is not the routed one (void_label column[2] to head[2], 1.847 ns), because the tree stage's data paths are 0.57 ns longer at the median before global route's repair.

Local skew on the worst paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Local skew, launch arrival less capture arrival with the common path taken off, on the register paths among the 100 worst routed setup paths:

.. list-table:: Local skew, ns
   :header-rows: 1

   * - Draw
     - Release 1.2 (runs bva-20261222-0344, -d2, -d3), median and worst
     - Release 1.3 (runs bva-20261222-0747, -d2, -d3), median and worst
   * - 1
     - 0.103, 0.314
     - 0.127, 0.347 (69 register paths, 48 over 0.100 ns)
   * - 2
     - 0.120, 0.295
     - 0.169, 0.377
   * - 3
     - 0.133, 0.359
     - 0.122, 0.395

The figures of release 1.3's draws 2 and 3 come from stage-paths runs on trial layouts of the same commit with the same final DEF hashes as the recorded ones. Local skew did not fall: the tree is release 1.2's, and its taps under one parent still differ in drive and load. Setup rose all the same (1.846 ns against 1.623 ns routed on draw 1), because the tree stage and global route now repair against the routed skew. Balancing sibling taps by drive and load, a change of flow/clock_tree.tcl, was not tried in this release.

Detoured clock trunks
~~~~~~~~~~~~~~~~~~~~~

On draw 1 the timing-driven router put 407 um of clk_core_top_0_0_r1_out on met1, among four parallel top wires of 600 um whose guides lay on met3 and met4, and the top inverters' loads then missed 150 ps at tt. flow/drt.tcl now extracts the routed database in the same session, and every top clock net with a non-default rule whose load slew at the slow corner exceeds ``route(clock_transition)`` (0.22 ns, sky130hd set-up) has its wires destroyed and its rule taken off, and is routed again with the router's timing-driven layer choice off (``REROUTE_OPTIONS``, tools/). The attempts that led there are in runs/clock_trees.rst, section Release 1.3. Since release 1.6 the step is flow/drt_reroute.tcl, which reads sign-off's extraction of the routed database and routes a net again only where its wire is also 25% longer than its pins' box (section Release 1.6).

Hold ECO
~~~~~~~~

The worst hold paths of draw 1 are shift paths of the peak finder's history registers (u_accum.u_peak_finder.history0[453] to [489], Q to D) across two copies of the root inverter. Detailed routing made their capture clock later than global route had: 0.075 ns of hold slack at global route fell to 0.041 ns routed, below release 1.2's 0.080 ns. The ECO stage (flow/eco.tcl) now reads the fill stage's layout extracted by the kit's rules at the slow and fast corners (eco/slow.spef and eco/fast.spef, by ``flow/extract.tcl``), removes the fillers, and repairs hold on the missed ends only, with the margin ``repair(eco_hold_margin)`` of 0.09 ns and no cell moved (``ECO_HOLD_OPTIONS``, tools/). It then legalises the new buffers, routes incrementally, runs the detailed router and places the fillers again. It inserted 43, 5 and 54 hold buffers on the three draws; the router's DRC after the ECO is clean on all three (reports/8_eco_drc.rpt), and routed hold is 0.091, 0.091 and 0.090 ns. This round changes the base layers and is not a metal-only change.

Layer RC on draws 2 and 3
~~~~~~~~~~~~~~~~~~~~~~~~~

With the existing table (fitted to run bva-20261221-1147), ``make layer-rc-check`` passes on the final layout and fails on draws 2 and 3:

.. list-table::
   :header-rows: 1

   * - Run
     - Median error
     - Worst error
     - Paths over 5%
   * - bva-20261222-0747
     - 0.22%
     - +2.48%
     - 0, pass
   * - bva-20261222-0747-d2
     - 0.36%
     - -6.31%
     - 1, fail
   * - bva-20261222-0747-d3
     - 0.92%
     - +5.59%
     - 3, fail

On draw 2 the one path is vote RAM 0's read port (u_accum.u_vote_ram0.u_macro/clk1 to u_accum.u_vote_ram0.p1_rdata[18]), 2.390 ns extracted and 2.240 ns estimated, with 3.19 ns of slack. Its error lies in three buffered nets (the loads of rebuffer651, rebuffer7940 and rebuffer649 take 0.04, 0.07 and 0.03 ns longer extracted), the same kind of SRAM read path as in section Derivation, where the router's layers differ from the global route's. On draw 3 the three paths run from the m_axis_tready port to u_analysis.u_result_pack.entry registers, about 3.5 ns each, estimated up to 5.6% slow. A table refitted to the final layout by ``make layer-rc-fit`` was checked against the same three layouts: 2.14% worst on draw 1, -5.78% on draw 2 (the same path) and 4.85% on draw 3, with a median of 1.25% at most. Since it still failed draw 2 and would have changed every stage's estimates, it was not committed, and the layouts were not run with it. The layer RC target therefore holds on the final layout and is **missed** on draws 2 and 3 of release 1.3; release 1.2's draws passed with the same table.

Release 1.5
-----------

Release 1.5 times the SRAM at the slow and fast corners from the kit's evidence (section SRAM corner timing). Synthesis reads the slow copy of the view, so the netlist changed (32,488 cells against 32,526) and the layout was built again from synthesis. The RTL, outline, macro placement, limits and testbench are those of release 1.4, and so are the pins. The netlist-driven pin placement of the floorplan had moved 163 of the 173 signal pins on the first builds, so the floorplan now puts every pin on the layer and box of release 1.4's final DEF (flow/pins.tcl, written by flow/pins.py with ``make pins-freeze``). Runs bva-20261223-0103, -0103-d2 and -0103-d3 are the release's three placement draws, built with four threads from the tree of commit 0a290d5 and rebuilt byte for byte, all three, from commit 98b7a01 and again from release commit ef0732f in clean clones (runs/release_1_5.rst), and run bva-20261223-0103 is the final layout (final.def hash 5f8eb22f1018, and f1156d549d54 and c80ac241e1b3 on draws 2 and 3). Their pins equal release 1.4's, box for box.

SRAM read nets
~~~~~~~~~~~~~~

With the read arcs 2.64 times the view at the slow corner, the read paths of port 1 joined the 1,000 worst setup paths, about 3.2 ns of slack among paths of 1.8 to 3.3 ns. Their nets run from the macros' outer edges around the macros to the read registers, and the layer RC check then failed on every draw of the first build (runs bva-20261222-2253, -d2 and -d3), and on release 1.4's own layout too:

.. list-table::
   :header-rows: 1

   * - Layout
     - Worst error
     - Paths over 5%
   * - release 1.4, run bva-20261222-0747, with the corner figures
     - -7.86%
     - 2
   * - bva-20261222-2253, draws 1, 2 and 3
     - -7.04, -5.28, -9.15%
     - 8, 3, 20
   * - bva-20261223-0008, draws 1, 2 and 3, pins placed anew
     - -5.07, -3.10, -3.12%
     - 1, 0, 0
   * - bva-20261223-0103, draws 1, 2 and 3, release 1.4's pins
     - -3.85, -3.90, +5.52%
     - 0, 0, 37

On the worst path of the first build (g_tile[0].u_tile_ram.u_macro/dout1[19] to its read register), an inv_2 drove 314 um of met1 and an inv_4 550 um of met4, met3 and met2, on the same layers as their guides, and extraction made the two stages 0.084 and 0.070 ns slower than the estimate. A weak repeater turns the difference in a long net's capacitance into delay. The global-route stage (flow/grt.tcl) therefore sizes every inverter and buffer between a dout pin and its read register after its repairs, to one unit of drive for each 7 um of the net's span, up to 12, and holds the first to what keeps the dout net under 80% of the macro's 27.6 fF. It made 703, 632 and 667 repeaters stronger on the release's three draws.

Three other remedies were run and not kept. A table refitted to the first build's final layout was nearly the same and still failed every draw (-7.10, -5.30 and -9.13%). Read registers moved to the row beside their dout pins (a trial of the placement stage) left the final draw at +5.82%, put 4.02% of the cells into spares and failed the clock check's slew on all three draws. A first version of the sizing, with the first repeater held to size 4, gave -5.27, -5.23 and -4.25%, and detailed routing without timing-driven layer choice on top of it gave -5.14, +1.95 and -5.34%. On run bva-20261223-0008, whose pins the floorplan had placed anew, the one path over 5% (g_tile[0].u_tile_ram.u_macro/dout1[3] to p1_rdata[3], -5.07%) had matching cell delays, and its error lay in the wire delay of its two long nets, 0.075 and 0.078 ns extracted against 0.031 and 0.028 ns estimated. With release 1.4's pins every read path is within 3.9% on all three draws. On draw 3 the 37 paths over 5% run from the m_axis_tready port to u_analysis.u_result_pack.entry registers (up to +5.52%, estimated slower than extracted), the kind of path that missed on release 1.3's draw 3 (section Layer RC on draws 2 and 3).

Result on the three draws
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - bva-20261223-0103
     - -0103-d2
     - -0103-d3
   * - stage margins (requirement 8)
     - pass
     - pass
     - pass
   * - clk_core insertion / skew at ss_100C_1v60
     - 2.789 / 0.462 ns
     - 2.732 / 0.373 ns
     - 2.763 / 0.382 ns
   * - SRAM clock pins, falling edge, at ss_100C_1v60
     - 2.504 to 2.676 ns
     - 2.493 to 2.678 ns
     - 2.416 to 2.681 ns
   * - worst clock-pin slew at tt_025C_1v80
     - 154.8 ps at 1 pin, **fail**
     - 141.9 ps, pass
     - 141.9 ps, pass
   * - layer RC, worst and median error
     - -3.85% and 0.58%, pass
     - -3.90% and 0.27%, pass
     - +5.52% and 0.93%, **fail**
   * - spares, farthest register
     - 1,065 cells (3.28%), 176.5 um
     - 1,050 cells (3.23%), 206.5 um, **fail**
     - 1,080 cells (3.32%), 175.2 um
   * - floorplan targets
     - 39 of 39
     - 39 of 39
     - 39 of 39

On the final draw the pin over 150 ps is the input of the top inverter clk_core_top_4_0_1_1_3_2, on net clk_core_top_3_0_1_1_3_s1_out, at 154.8 ps. Its driver, a clkinv_16, stands 433 um west and 463 um south of it, and the net takes nearly the shortest way (490 um of met4 and 432 um of met3). After detailed routing the flow's own extraction gave the pin 0.209 ns at the slow corner, under 0.22 ns, the route stage's threshold for routing a top net again, while sign-off's extraction gives 0.2495 ns at the slow corner and 0.1548 ns at the typical one, 19% more than the flow's at the slow corner. The ratio of the two corners in sign-off's extraction (0.62) is within the two thirds that the threshold assumes; the gap between the two extractions on this net is not. Routing the net again would not shorten it. A repeater on top nets of this length in the tree script, or a second driver beside the clkinv_16, would lower the slew; neither was tried in this release, since either changes the tree's insertion at a skew of 0.462 ns against the 0.5 ns limit and would need three new draws. On draw 2 the register u_edge_ram.p1_read_q lies 206.5 um from the nearest spare group. On draw 3 the layer RC miss is on the m_axis_tready paths above.

The first builds with the new figures and pins placed anew (runs bva-20261223-0008, -d2 and -d3, identical to runs bva-20261222-2359, -d2 and -d3) passed sign-off on draw 1 (SIGNOFF PASS, setup +1.768 ns, hold +0.093 ns) but missed layer RC there by 0.07% and the clock-pin slew on draw 2, where two pins reached 178.8 ps: the free buffer clk_core_free_7_90 and the antenna load beside it, at the die's south edge under vote RAM 3, which the top inverter clk_core_top_4_0_1_0_5_5 drives from above the macro, 1,438 um routed for 768 um apart. A trial that repaired clock slew in the ECO round on extracted wires (stronger cells and copies) passed draws 1 and 3 of that build but left draw 2 at 347 ps, and was not kept.

Release 1.6
-----------

Release 1.6 re-spins the base layers once more, so that the flow extracts as sign-off does and the tree and the spares meet their targets on every draw. The RTL, outline, pins, macro placement, SRAM corner figures, limits and locked testbench are release 1.5's, and so is the netlist (32,488 cells). Runs bva-20261223-0846, -0846-d2 and -0846-d3 are the release's three placement draws, built with four threads in a clean clone of commit 7f48b2d, and run bva-20261223-0846 is the final layout (final.def hash 1487b91092f2, and 7a2bef2dfc28 and 94c22308df95 on draws 2 and 3).

One extraction
~~~~~~~~~~~~~~

Release 1.5 missed 150 ps at one clock pin of its final layout (154.8 ps), on a net that the route stage had read at 0.209 ns at the slow corner, under its 0.22 ns threshold, where sign-off read 0.2495 ns. The route stage and the hand-off views extracted with the layout tool's own extractor and without cut resistance. Measured on release 1.5's final layout (runs/extraction_1_6.rst), the cut resistance explains 0.002 ns of the gap and the extractor the rest: the layout tool's extractor gave the net 20.8% less capacitance than OpenRCX on the same wires, and OpenRCX with the kit's cut resistance equals sign-off's parasitics on all 42,105 nets. Every extraction now runs flow/extract.tcl in OpenROAD (section Extraction). The route stage is split in three sessions, routing, rerouting and report, with an extraction between them, and the hand-off SPEF files are that extraction too. On the final layout each hand-off SPEF equals sign-off's parasitics of its corner net by net (``make views-spef-signoff``).

With the corrected extraction the reroute of detoured top clock nets would have taken 11 nets of release 1.5's final layout, most of them long straight nets that a second route cannot shorten and that would lose their double spacing. It now takes a net over 0.22 ns only where its wire is also 25% longer than its pins' box. It rerouted 3, 0 and 0 nets on the release's draws and kept 1, 1 and 5 straight nets over the aim, none of them over 150 ps at the typical corner.

The tree at its cause
~~~~~~~~~~~~~~~~~~~~~

On sign-off's extraction the failing net's clkinv_16 already gave 0.2388 ns at its own output, for 0.174 pF of wire and one 38 fF input, so the slew came from the load, not from the wire's resistance, and the slew repair's copy of the driver could not split a net of one load. The tree stage now plans each top hop against that extraction (doc/floorplan.rst, section Structure): a node that the medians put inside a macro goes to the best point on the macro's halo, a child beyond 735 um or one that alone passes 0.17 pF gets its inverter halfway out along the hop, a hop still longer, measured around any macro that blocks both L-shaped routes, gets clkinv_16 pairs, and top inverters on long wires are neither trimmed nor slowed. On global routes, slowed cells keep to 0.20 ns and stop 0.08 ns short of the latest leaf, and leaves more than 0.35 ns early get a pad. Eight versions were run on the three draws, the last one kept, and their figures are in runs/clock_trees.rst, section Release 1.6. The first kept clkbuf_16 repeaters on the straight line between a hop's ends, which the legalizer pushed out of the SRAMs; the review (doc/design_review.rst, section Review of release 1.6's extraction, tree and spares) and the routed draws led to the rest.

The SRAMs leave strips about 20 um tall between their rows and the north and south die edges, and the placer puts registers there. A clock wire between the core and such a strip runs around the macro's end, and most repeated hops are of that kind (5, 8 and 10 on the three draws).

Spares
~~~~~~

Draw 2 of release 1.5 had one register 206.5 um from a spare group. Two causes were found. The placement stage had counted the SRAMs as registers, so some groups went to the macros' centres and the legalizer pushed them out; and the tree stage's leaf buffers and the repairs move registers after the groups are placed. The SRAMs are no longer counted, and the global-route stage measures every register's distance to the nearest group's centre again and adds a group over any beyond 180 um: it added 1, 2 and 0 groups on the three draws, where the farthest register had reached 184.6, 207.7 and 176.7 um. The base mix now holds an inv_4 and a buf_4 in place of an inv_2 and the buf_2, and groups within 75 um of a top clock wire also hold a clkbuf_16 and a clkinv_16 (doc/floorplan.rst, section Spare cells).

Result on the three draws
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - bva-20261223-0846
     - -0846-d2
     - -0846-d3
   * - stage margins (requirement 8)
     - pass
     - pass
     - pass
   * - clk_core insertion / skew at ss_100C_1v60
     - 2.986 / 0.372 ns
     - 2.942 / 0.371 ns
     - 2.866 / 0.387 ns
   * - SRAM clock pins, falling edge, at ss_100C_1v60
     - 2.675 to 2.918 ns
     - 2.596 to 2.846 ns
     - 2.584 to 2.826 ns
   * - worst clock-pin slew at tt_025C_1v80
     - 140.8 ps
     - 134.6 ps
     - 134.0 ps
   * - layer RC, worst and median error
     - -5.00% and 0.53%, pass
     - +3.60% and 0.26%, pass
     - +3.10% and 1.02%, pass
   * - spares, farthest register
     - 1,069 cells (3.29%), 174.6 um
     - 1,071 cells (3.30%), 175.9 um
     - 1,067 cells (3.28%), 176.7 um
   * - floorplan targets
     - 39 of 39
     - 39 of 39
     - 39 of 39

Sign-off of the final layout, in the clean clone that built it (``signoff run signoff/bva.toml --record``), gave SIGNOFF PASS with 29 checks:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5, run bva-20261223-0103
     - Release 1.6, run bva-20261223-0846
   * - func setup slack, ss / tt / ff
     - +1.718 / +4.616 / +5.151 ns
     - +1.778 / +4.710 / +5.156 ns
   * - func hold slack, ss / tt / ff
     - +0.510 / +0.205 / +0.095 ns
     - +0.479 / +0.191 / +0.093 ns
   * - scan_shift setup slack, ss / tt / ff
     - +7.504 / +10.081 / +11.212 ns
     - +6.425 / +9.679 / +11.017 ns
   * - scan_shift hold slack, ss / tt / ff
     - +0.510 / +0.205 / +0.095 ns
     - +0.479 / +0.191 / +0.093 ns
   * - power, clock group
     - 145.37, 15.505 mW
     - 145.04, 15.243 mW
   * - static IR drop
     - 0.465% (8.36 mV)
     - 0.463% (8.34 mV)

The worst scan_shift setup path runs from rst_core_n to the GATE pin of a clock-gate copy of the void segmenter; it was not compared with release 1.5's worst path. The worst hold path is still the peak finder's history shift (history0[350] to history0[386]).

The final layout's worst layer RC path sits at -5.00%, on the limit. Against release 1.5 the insertion rose by 0.10 to 0.20 ns, because the repeated hops and the halfway inverters lengthen the branches into the edge strips and the balancing brings the rest up to them; the skew fell from 0.373 to 0.462 ns to 0.371 to 0.387 ns.

Release 1.7
-----------

Release 1.7 changes the result of a tile whose labels overflow (doc/interface.rst, section Result beat) as a metal-only ECO on release 1.6's final database. Release 1.8's layout holds the change in its RTL, so make and CI no longer run the ECO's steps. Its scripts, patches and configuration stay in the tree (eco/, flow/eco_*.tcl, scripts/eco*.py and *.mk, signoff/bva_eco.toml) and run at commit 798ed55. Release 1.6's RTL, scripts, testbench and cases are left as they are, and ``make`` still rebuilds its database byte for byte (final.def 1487b91092f2). The RTL and model changes are patches in eco/, which ``make eco-source`` applies to a copy under build/eco/src, and the ECO has its own sign-off configuration, signoff/bva_eco.toml, with the same limits.

The change in gates
~~~~~~~~~~~~~~~~~~~

The patch makes the ratio enable ~framing, sets the void_count field to 127 on an overflowed tile, and ORs the result's label_overflow bit (pending[40], held through the division) into each quotient's shift-in bit, so that ten division steps leave 1023. ``make eco-cones`` synthesizes the patched RTL with release 1.6's script and compares every register input of the two netlists over 4,096 random words. Exactly ten cones changed, those of the plan: the seven void_count bits of the pending register, pending_ratio_en, and bit 0 of each quotient.

On release 1.6's netlist each void_count bit enters its pending register through an a32o whose enable term is nor2(label_overflow, framing) (cell _23445_). That gate's label_overflow pin and the same pin of the ratio enable's o32ai (_40229_) move to the framing net, which the other input of each already carries, so they read ~framing with no new cell. Each a32o's void_count pin is fed by void_count | label_overflow from spares, and each quotient register's o21ai takes ~(shift & (fits | pending[40])) from a spare inverter and an o21ai or a21oi. eco/netlist_edits.txt lists the 56 pin edits, and eco/spares_used.txt the 16 cells:

.. list-table::
   :header-rows: 1

   * - Function
     - Spare cells
     - Group
     - Distance to the gate fed, um
   * - void_count[0] and [4] | label_overflow
     - mux2_1 (A0 on label_overflow, A1 and S on the count bit)
     - spare_13, spare_59
     - 95.0, 111.2
   * - void_count[1], [2], [5], [6] | label_overflow
     - nor2_1 and inv_2 or inv_4
     - spare_13, spare_59
     - 94.0 to 122.3
   * - void_count[3] | label_overflow
     - nor3_1 and a21oi_1 as the inverter
     - spare_13
     - 85.0
   * - total quotient shift-in
     - inv_2 and o21ai_1
     - spare_23
     - 92.5
   * - largest quotient shift-in
     - inv_4 and a21oi_1
     - spare_23
     - 32.3

Unused inputs stay on their group's tie. After the ECO the three groups keep 10, 12 and 13 of their 19 cells, and every register still has a group within 174.6 um (``make eco-spares-check``).

Routing the changed nets alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-layout`` runs three sessions on release 1.6's final database. flow/eco_spares.tcl makes the pin edits, adding no cell and moving none, and removes the wires of the nets whose pins changed. flow/eco_route.tcl reads that layout in a scratch session and turns every other net into special wiring, its wires and vias fixed shapes, so that the router can neither move nor reroute it; it then routes the 32 changed nets globally and in detail. scripts/eco_splice.py takes those 32 nets' wiring and global routes into the base DEF, and flow/eco_final.tcl writes the final database. The router reported 0 violations and, after 3 layer jumpers on 2 nets, 0 antenna violations. Against release 1.6's final DEF exactly the 32 net entries differ, and every cell, fill and tap line is the same. The 32 nets are the 16 new ones, the seven void_count nets, label_overflow's and framing's buffered nets, the shift net, pending[40], the two nets from which the quotient inverters read, and the three groups' tie nets. The ECO's final DEF hash is 2122a55fc736.

The [frozen] table of the ECO's configuration starts from release 1.6's final DEF as rebuilt and keeps base_layers, clock_tree, pins, pin_order, outline and ports, with no exception. Sign-off's reader cannot open the layout tool's database (schema 0.139 against its 0.129), so the start is the DEF. Its report:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
           pass base_layers: 0 changes
           pass clock_tree: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
           pass ports: 0 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=32

The changed paths
~~~~~~~~~~~~~~~~~

``make eco-timing`` times the paths through the eleven gate pins that the ECO feeds, on each layout's extracted parasitics, at both corners and in both modes. Every one meets setup and hold. The worst in the functional mode:

.. list-table::
   :header-rows: 1

   * - Paths through
     - Setup at ss_100C_1v60, ns, release 1.6 / 1.7
     - Hold at ff_n40C_1v95, ns, release 1.6 / 1.7
   * - void_count pins of the seven a32o
     - +10.799 / +8.521
     - +0.277 / +0.472
   * - _23445_ and _40229_, the moved pins
     - +9.500 / +9.523
     - +0.540 / +0.521
   * - total quotient shift-in (_23505_/B1)
     - +5.559 / +4.386
     - +0.506 / +0.552
   * - largest quotient shift-in (_23605_/B1)
     - +5.192 / +4.617
     - +0.544 / +0.489

In the scan_shift mode the same paths have +30.253 ns of setup or more and the same hold. The ORs cost up to 2.3 ns of setup, for the spare's gate and about 100 um of wire each way, where the cone had 10 ns to spare. Hold rises on the count bits, whose path now crosses a spare gate.

The ECO's layout against release 1.6's
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every project step runs on the ECO's layout as on release 1.6's (``make signoff``, runs/release_1_7.rst). The spares check reads the used list and measures the reach of the spares that are left:

.. code-block:: text

   spares used by ECOs 16 in 3 groups, fewest left in a group 10 (group 13)
   registers 12584, largest distance to the nearest group 174.6 um (Manhattan, limit 200)
   spares check: PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6, run bva-20261223-0846
     - Release 1.7, run bva-20261223-0846-eco
   * - Sign-off setup / hold slack
     - +1.778 / +0.093 ns
     - +1.778 / +0.093 ns
   * - clk_core insertion and skew at ss_100C_1v60
     - 2.986, 0.372 ns
     - 2.986, 0.373 ns
   * - Worst clock-pin slew at tt_025C_1v80
     - 140.8 ps
     - 140.6 ps
   * - Layer RC, worst and median error of 1,000 paths
     - -5.00%, 0.53%
     - -5.00%, 0.53%
   * - Floorplan targets
     - 39 of 39
     - 39 of 39
   * - Power at the sign-off workload, clock group; static IR drop
     - 145.04, 15.243 mW; 0.463%
     - 145.04, 15.243 mW; 0.463%
   * - Wire length
     - 2,474,090 um
     - 2,476,480 um
   * - Spare cells unused; farthest register from a group
     - 1,069; 174.6 um
     - 1,053; 174.6 um

The clock tree is the same cells in the same places, and its nets are not rerouted; the skew and slew figures move by a picosecond from the new wires' coupling. The layer RC check reads release 1.6's global routes for every net but the 32, whose global routes come from the scratch session.

Release 1.8
-----------

Release 1.8 is built again from synthesis, because its RTL holds release 1.7's change and two mends (the ratios of a void area above the ball area and the link reset's path to the write side, doc/spec.rst). The outline, pins, macro placement, flow settings, limits and locked testbench are release 1.7's. The netlist has 33,646 cells against release 1.6's 32,488. Runs bva-20261224-0520, -d2 and -d3 are the release's three placement draws, built with four threads in a clean clone of commit 1c27bf6, and run bva-20261224-0520 is the final layout (final.def hash 2d1832af02fb, and 2e25eca1e9a1 and 94a4e2804356 on draws 2 and 3).

Two faults that sign-off passes showed on the development builds. On the first, timing-driven global placement had put an inv_4 ahead of the address pins addr0[5] and addr0[8] of tile RAM 0, whose slew rose to 0.385 and 0.330 ns at the route stage against sign-off's eased 1.0 ns. flow/place.tcl now marks the nets from the pin inverters dont_touch before global placement, and ``make sram-pin-slew-check`` fails a pin over 0.046 ns at the slow corner. On the second, run bva-20261224-0339, whose layout the final one equals byte for byte, ``make sram-evidence-check`` failed the fast read figure of 0.40, because an inv_2 on the edge RAM's csb0 speeds up 0.281 times, and the figure became 0.25 (section SRAM corner timing). The figure moved no cell.

.. list-table:: Release 1.8 against release 1.6
   :header-rows: 1

   * - Figure
     - Release 1.6, run bva-20261223-0846
     - Release 1.8, run bva-20261224-0520
   * - Setup slack at ss_100C_1v60, func / scan_shift
     - +1.778 / +6.425 ns
     - +1.781 / +8.667 ns
   * - Hold slack at ff_n40C_1v95
     - +0.093 ns
     - +0.091 ns
   * - clk_core insertion / skew at ss_100C_1v60, draws 1, 2, 3
     - 2.986, 2.942, 2.866 / 0.372, 0.371, 0.387 ns
     - 2.917, 2.906, 2.893 / 0.399, 0.352, 0.383 ns
   * - Worst clock-pin slew at tt_025C_1v80, draws 1, 2, 3
     - 140.8, 134.6, 134.0 ps
     - 136.6, 138.8, 137.3 ps
   * - Layer RC worst error, draws 1, 2, 3
     - -5.00, +3.60, +3.10%
     - -2.42, -2.29, +2.79%
   * - Spares, farthest register, draws 1, 2, 3
     - 174.6, 175.9, 176.7 um
     - 175.8, 178.7, 176.3 um
   * - Clock group power; top inverters, top repeaters, pads
     - 15.243 mW; 3.607, 0.253, 0.862 mW
     - 17.222 mW; 4.678, 0.967 (38 cells), 0.532 mW (328 cells); draws 2 and 3 15.948 and 15.719 mW, with 18 and 20 repeaters
   * - Wire length
     - 2,474,090 um
     - 2,581,384 um

The clock power rose by 1.98 mW, 1.78 mW of it in the top tree's inverters and repeaters. The top tree is planned from the medians of the gate copies and free buffers, which follow the placement of the new netlist, and more of its hops passed the repeating length. The tree was not changed for this release, and the miss stands (README, section Release 1.8).

Release 1.9
-----------

Release 1.9 holds the link receiver's handshake mend and three layout changes for clock power: no register in the strips between the SRAM rows and the die edge (flow/strips.tcl), the tree's centre beside the edge RAM and clk_link's trimmed last buffers (runs/clock_trees.rst, section Release 1.9). The first layout with them, run bva-20261224-1047 (final.def f867be0f233d), took 14.963 mW in the clock group but failed the layer RC check: +17.73% on one path, and +41.58% on its draw 3 (774040714997). This section is how the check was brought back within its limits.

Where the estimate parted from the route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The path that failed runs from vote RAM 1's port 1 (u_accum.u_vote_ram1.u_macro/clk1) to u_accum.u_vote_ram1.p1_rdata[17], 2.323 ns extracted and 2.735 ns estimated. Its net net639, from a buf_12 in the strip north of the macro to the a22o_1 ahead of the register south of the row, had 1,118 um of global route on met1 and 607 um on met2, and was routed on 968 um of met3, 555 um of met4 and 79 um below. Its wire delay was 0.327 ns estimated and 0.088 ns extracted.

Two causes lie under this:

- The capture registers of port 1 stand on the far side of their macro from its pins for 217 of the 256 read bits of the eight row macros (run bva-20261224-1047): the pins face the die edge, and the placer puts the registers toward the central band, so the read wire, which takes the half period, goes round the macro through a strip and a channel. On attempts B and C below, read nets of 449 and 351 um of pin span were routed on 1.1 and 2.1 mm of wire. The strip change moved the 31 registers of vote RAM 1 that had stood in the north strip into the channel beside it, which lengthened their nets as well. The architecture puts these registers in the outer channel; the layout does not follow it, and this release does not change that (README, section Release 1.9).
- The table's per-layer values make up on average for nets that the global route and the router put on different layers. A fit to the routed wires gives met3 and met4 0.23 ohm/um; the table had 0.63 and 0.46 ohm/um, because many short nets that the global route puts on met3 are routed on met1 and met2. A long net that both put on met3 and met4 was therefore estimated about three times too resistive, and one that the global route put on met1 against met3 in the router five times.

A third showed once long nets were held to one layer range: the strip south of vote RAM 3 meets the channel to its west in a corner that the global route reads as full (103% of what detailed routing can fill, attempt F's draw 2). There the global route let read nets give way to others, and some went round the macro where the router went straight: net3246 of draw 2, 339 um of pin span, had about 2.3 mm of global route on attempts E and F against 348 um of routed wire. On E the antenna repair had made it, after the stage's full route, and an incremental route took it alone after the rest; on F a full route after the antenna repair went round the macro as well.

Attempts
~~~~~~~~

All attempts ran the full flow with four threads on release 1.9's netlist. Each is named by its run and final.def hash; the runs of one minute are told apart by the hash. "Draws" are placement draws 1, 2 and 3.

.. list-table:: Layer RC check, worst error on each draw
   :header-rows: 1

   * - Attempt
     - Runs (final.def)
     - Table
     - Worst error, draws 1, 2, 3
     - Outcome
   * - release 1.9 as first laid out
     - bva-20261224-1047 (f867be0f233d), draws 6fbdbde8c9f3, 774040714997
     - fitted to run bva-20261221-1147
     - +17.73, +3.76, +41.58%
     - fails on draws 1 and 3
   * - A: the router's layer choice without timing
     - bva-20261224-1505 (c6d9cd1aae1e), draw 1 only
     - the same
     - +5.80%
     - fails; a fit to this layout gave met3 0.676 ohm/um, no nearer the routed 0.23
   * - B: nets over 400 um of pin span held to met3-met4 in both routers
     - bva-20261224-1507 (04e54e6f71cf), -1524 (9b3c46a4d4ac), -1525 (1a0026f55e90)
     - the same
     - +4.94, +6.15, +35.63%
     - fails on draws 2 and 3; on draw 3 a held net of 403 um went round vote RAM 3 in the global route (2.3 mm against 0.44 mm routed)
   * - C: as B at 250 um
     - bva-20261224-1507 (fffc2c6c7eec), draw 1 only
     - the same
     - +9.73%
     - fails; a held net of 351 um went round vote RAM 1 in both routers, on met3 and met4, which the table priced three times too high
   * - D: B with the table fitted to B's draw 1
     - bva-20261224-1526 (d202c0ce3bae), -1539 (b75d3bb9120c), -1539 (4d7f247b76a1)
     - fitted to 04e54e6f71cf: met3 0.323, met4 0.193 ohm/um
     - -3.88, +32.01, -6.02%
     - fails on draws 2 and 3; clock group 15.140 mW on draw 1
   * - E: D, and a full global route after the repairs in place of an incremental one
     - bva-20261224-1540 (9790bba725f0), -1551 (48f906f338a0), -1550 (e5942913c524)
     - the same
     - -4.01, +30.66, +3.58%
     - fails on draw 2, on a net to a repeater that the antenna repair added after that route; clock group 15.155 mW on draw 1
   * - F: E, and a second full global route after the antenna repair
     - bva-20261224-1602 (324310b6202d), -1602 (bcf8d4121c88), -1601 (3a3e63ebe33c)
     - the same
     - -1.57, +31.04, -5.49%
     - fails on draw 2 (net3246 above) and draw 3 (m_axis_tready to u_result_pack.sequence_count[1], estimate fast)
   * - G: F, and the SRAM read nets routed first
     - bva-20261224-1620 (f316e2a203e0), -1620 (167827ce0fa9), -1619 (975a403f7a84)
     - the same
     - -1.96, +4.75, -4.90%
     - passes on all three; kept

Two fits were tried on run bva-20261224-1047 itself and not used: the same fit gave met3 0.698 and met4 0.416 ohm/um, and a fit weighted by each net's capacitance, so that long nets count more, gave 0.822 and 0.787, further from the routed values. Timed with the table fitted to B's layout, B's draw 1 read +3.25%; that table was fitted to that layout, so the figure is not an independent check, and D to G were judged on new layouts.

What the flow does now
~~~~~~~~~~~~~~~~~~~~~~

The global route stage (flow/grt.tcl) gives every signal net whose pins span more than ``grt(long_net_span)`` (400 um) the layers ``layers(long_nets)`` (met3-met4) in both routers, and gives every SRAM read net, from a dout pin through the logic to its capture registers, a greatest length of twice its pin span, or its span and ``grt(read_net_slack)`` (100 um) if more, so that both routers take these nets first (both settings in flow/sky130hd/settings.tcl). The stage's last two global routes route every net at once, before and after the antenna repair, and the read nets' lengths are set again before each, for the nets that the repairs made. The place-and-route tool's own command for both settings is called through the hooks in tools/ (tools/README.rst). The layer RC table (flow/sky130hd/layer_rc.tcl) is the fit to attempt B's draw 1, final.def 04e54e6f71cf: met1 1.245, met2 1.117, met3 0.323 and met4 0.193 ohm/um, and 0.146, 0.145, 0.167 and 0.156 fF/um. That layout was built in a development tree from release 1.9's first layout's tree-stage database with the long nets held, and no commit rebuilds it; the table is a generated file and says so.

On attempt G's draw 1, 1,840 read nets are routed first. The median errors are 0.35, 0.65 and 0.44% on the three draws. The worst errors of draws 2 and 3 (+4.75% on vote RAM 1's p1_rdata[27], -4.90% on its p1_rdata[18]) are within 0.3 points of the limit.

Release 1.9's final layout, run bva-20261224-1709, rebuilt by ``make signoff`` in a clean clone of commit ae62500, equals attempt G's draw 1 byte for byte (final.def f316e2a203e0), and its draws 2 and 3 are attempt G's (runs/release_1_9.rst). Against the first layout the routed setup slack moved from +1.494 to +1.678 ns and the clock group from 14.963 to 15.158 mW.

SRAM corner timing
------------------

The SRAM macro, sky130_sram_2kbyte_1rw1r_32x512_8, comes with a typical Liberty view only (TT, 1.80 V, 25 C). Its read data follow the clock's falling edge, 0.38 to 0.53 ns after it in that view, and its inputs are checked at the rising edge with 0.103 ns of setup and -0.056 ns of hold. Up to release 1.4 every corner used that view with a 10% derate. Since release 1.5 the macro is timed at the slow and fast corners with figures taken from the kit's other views, which constraints/bva_sram_corners.toml lists with their reasons:

.. list-table:: SRAM corner figures
   :header-rows: 1

   * - Corner
     - Read delay
     - Setup
     - Hold
     - Largest or smallest ratio in the kit's views
   * - ss_100C_1v60
     - x2.40
     - x2.40
     - as typical
     - cells' clock to output up to 2.107, cells' setup up to 2.361, sibling macro 1.164
   * - ff_n40C_1v95
     - x0.25
     - as typical
     - x0.42, toward zero
     - cells' delay down to 0.281, cells' hold down to 0.427

The fast read figure of 0.25 lies below the fastest driver of an SRAM pin on the release's layouts, an inv_2 on u_edge_ram.u_macro/csb0 that speeds up 0.281 times from a 0.30 ns input slew into 8 fF (run bva-20261224-0339), and leaves room for the drivers of a later layout. ``make sram-evidence-check`` fails a figure above the fastest driver of the layout it reads. The 10% on-chip-variation derate stays on top of these figures, and slews, pin capacitance and power stay typical. A constraint figure applies as max(value, value x figure), so it never eases a requirement. The negative hold values therefore keep their typical figure at the slow corner and move toward zero at the fast one.

Sign-off times one corner a session on the typical view. Both mode constraint files therefore turn the figures into derates on the macro's library cell when SIGNOFF_CORNER names the corner. At ss_100C_1v60 the read arcs take 2.64 late (2.40 x 1.10) and 0.90 early, and the setup checks 2.40. At ff_n40C_1v95 the read arcs take 0.225 early (0.25 x 0.90) and 1.10 late. Elsewhere the macro keeps 0.90 and 1.10. The hold figure of 0.42 has no derate in sign-off's sessions, because its constraint check takes an early check derate below 1 for relief, as it would be on a positive hold value. Every hold value of the view is -0.056 ns, so the figure moves the requirement by a constant 0.0325 ns (0.056 x (1 - 0.42)), and at ff_n40C_1v95 both files give the macros' clock pins, the capture clock of every hold check into the macro, a hold uncertainty of 0.0825 ns: the clocks' own 0.050 ns, which an uncertainty on a pin replaces there, plus 0.0325 ns. The pin's uncertainty replaces the clock's for setup too: in the sign-off timer a pin with -hold alone takes no setup uncertainty (the layout tool keeps the clock's), so the same branch gives the pins the largest setup uncertainty of the mode's clocks, since a pin's uncertainty names no clock: clk_link's 0.600 ns in the functional mode, where only clk_core (0.400 ns) reaches the pins, and 1.200 ns in scan shift. Sign-off's constraint check fails 0.400 ns there, against clk_link's least of 0.6 ns. ``make uncertainty-check`` runs OpenROAD, the sign-off timer, in each mode and corner as sign-off reads the constraints, and requires the worst setup and hold path into each macro port, and each clock's worst path, to carry at least the specification's least uncertainty; ``make uncertainty-check-bad`` runs it on copies of both files whose pins have -hold alone, which must fail on the 36 setup rows into the macros at ff_n40C_1v95 and on nothing else. Up to commit 6c07cb7 sign-off checked those holds against the typical figure, 33 ps easier than the flow. A first version of the change set 0.0325 ns alone, which sign-off's constraint check refused (hold uncertainty of at least 0.05 ns), and then 0.0504 ns, which the arc comparison below failed by 50 ps, because it replaced the clocks' 0.050 ns at those pins. ``make sram-evidence-check`` requires the uncertainty to equal clk_core's hold uncertainty plus the view's hold value times (figure - 1), to four decimals, the view's hold values to be one number, and the pins' setup uncertainty to equal the largest of the file's clock setup uncertainties, and ``make sram-evidence-bad`` runs it on a copy with 0.0325 ns and on a copy with -hold alone, which must fail. The tolerance below shows 0.154 ns of hold margin on those inputs at the least.

The flow's sessions hold both corners at once, and a derate cannot differ between them. The technology set-up therefore writes copies of the view with the read arcs and checks scaled by the same figures (build/tech/sram/), and each layout stage reads the slow copy as the late library of the slow corner and the fast copy as the early library of the fast corner, with the typical view on the other side of each. Synthesis reads the slow copy. The hand-off Liberty views, the port-arc check, the clock check, the layer RC probe and the test-timing report read the same pair for their corner. With the 10% derate of the constraints on top, the flow times each read arc as sign-off does. ``make sram-arc-compare`` shows it on one path of each group of macros, in sign-off's sessions and in a session that reads the libraries as flow/sky130hd/load.tcl does, both on sign-off's extraction. At the fast corner it also compares the hold requirement (library hold time plus clock uncertainty) at each group's worst hold check into its macros: 0.0265 ns at sign-off and 0.02648 ns in the flow on run bva-20261223-0103.

The figures rest on the cells and not on a characterization of the macro. Sign-off says so with a note that paths touching the macro are estimates, and the figures at the slow and fast corners that involve an SRAM pin remain estimates.

Evidence
~~~~~~~~

``scripts/sram_corner_evidence.py`` writes the tables below from the kit's installed views, and ``make sram-evidence`` compares them with this copy. The drivers of the SRAM pins and their slews and loads come from the routed layout and sign-off's typical extraction (``scripts/sram_pin_drivers.tcl``), here those of run bva-20261223-0846. ``make sram-evidence-check`` holds the figures to the bounds, and to the derates of both constraint files and the first line of each scaled copy. ``make sram-evidence-bad`` runs it on seven bad inputs (a slow delay of 1.10 and of 2.05, a fast hold figure of 1.00, a late read derate of 2.53 in place of 2.64, a copy that names x2.3, a fast hold uncertainty of 0.0325 ns in place of 0.0825, and a fast branch that gives the pins -hold alone), each of which must fail for its own reason.

The sibling macro (32x256 1rw1r, the same family) is the only one with views at other conditions. Its SS and 1.7 V views give a read delay of 1.164 times its typical view together, far less than the cells, and its views keep setup, hold and pin capacitance the same at every condition, so they say nothing about those. Its 100 C view gives 13.17 times the typical read delay and minimum period while its clock-pin energy falls to 1/13.18, which is one scale factor over the whole view, and it is left out for that reason. If it were real, the read delay at the slow corner would be about 15 times the typical view, and the tolerance below shows that the block fails setup above 9.28 times. The figures of the slow corner would then not hold, and the receiving team must check the macro's own corner views (integration notes, section SRAM timing).

.. include:: sram_corner_evidence.inc

Tolerance
~~~~~~~~~

``make sram-tolerance`` measures, in sign-off's own sessions of a run (``SIGNOFF_OUT``), how far each group of macros can move before a path fails: the tile RAMs (g_tile[0..3].u_tile_ram), the vote banks (u_accum.u_vote_ram0..3) and the edge RAM (u_edge_ram). For each group on its own it puts an instance derate on the read arcs, which replaces the library cell's, and finds the largest scale of the typical view at which every path out of the group meets setup at ss_100C_1v60, and the smallest at which hold holds at ff_n40C_1v95. A check derate does the same for the setup constraints into the group, and the hold slack into it gives the hold requirement that the inputs can take. Each session's worst slacks must first equal sign-off's. ``make sram-tolerance-bad`` runs it without the SPEF and with a group of no instance, and passes only if both fail.

.. list-table:: Tolerance in the functional mode, as multiples of the typical view (runs/sram_tolerance_1_4.rst and runs/sram_tolerance_1_5.rst)
   :header-rows: 1

   * - Group
     - Read delay at ss_100C_1v60, release 1.4 (run bva-20261222-0747)
     - Read delay at ss_100C_1v60, release 1.5 (run bva-20261223-0103)
     - Setup of the inputs at ss_100C_1v60, release 1.5
     - Hold added at the inputs at ff_n40C_1v95 on top of the 0.42 hold figure, release 1.5
   * - tile RAMs
     - 9.49 (4.50 ns)
     - 9.28 (4.53 ns)
     - 63.7
     - 0.265 ns
   * - vote banks
     - 8.03 (4.13 ns)
     - 9.36 (4.47 ns)
     - 39.7
     - 0.241 ns
   * - edge RAM
     - 10.98 (4.90 ns)
     - 10.66 (5.05 ns)
     - 49.3
     - 0.154 ns

The figures in use are 2.64 for the read delay at the slow corner and 2.40 for setup, so each group has more than three times that margin in read delay. The read paths are bound by the capture registers of port 1 (g_tile[3].u_tile_ram.p1_rdata[9], u_accum.u_vote_ram0.p1_rdata[20] and u_edge_ram.p1_rdata[11] on release 1.5), whose data arrive 8.0 to 8.2 ns after the falling edge at the limit. In the scan_shift mode the read delay may grow 34.9 to 37.1 times. At the fast corner every path launched by a macro holds with no read delay at all, since it starts half a period before its capture edge, and the hold slack into the macros' inputs allows the added requirement above.

Flow set-up
-----------

The flow's sky130hd set-up lies in flow/sky130hd/ and is shared by the blocks after bva. It holds the technology set-up, the layer RC table, the stage guard bands with the electrical margins and routing layers, the loading of views and corners for a layout session, and a make include. None of it names a cell, instance, net or floorplan value of a block. bva's own settings (the macro halo in flow/settings.tcl, the outline, the power grid, the constraints and the stage scripts) stay in flow/ and are read after the set-up, so a block's setting of the same name overrides it.

.. list-table:: Files of flow/sky130hd/
   :header-rows: 1

   * - File
     - Contents
   * - tech_setup.py
     - builds build/tech from the installed kit (``make tech``)
   * - load.tcl
     - reads build/tech/tech.tcl and settings.tcl, the technology, cell and SRAM LEF, and the cell and SRAM libraries at the slow and fast corners, and defines ``sky130hd::apply_settings``
   * - settings.tcl
     - routing layers, stage guard bands and electrical margins
   * - layer_rc.tcl
     - layer RC table, sourced by ``sky130hd::apply_settings`` with the dont-use list and the routing layers
   * - sky130hd.mk
     - the rule for build/tech, and ``SKY130HD_STAGE_INPUTS`` (the three Tcl files above)

Adoption
~~~~~~~~

A block takes the set-up without changing it:

- Its flow make include sets ``TECH_DIR``, ``DESIGN_JSON`` and ``PYTHON``, defines the content ``stamp`` function as bva's Makefile does, includes flow/sky130hd/sky130hd.mk, and adds ``$(SKY130HD_STAGE_INPUTS)`` to the stamp of every layout stage.
- Its design.json lists its SRAM master under ``macros``. The set-up takes one master at most, from the kit's sky130_sram_macros, and a block without one gets no SRAM views.
- Each layout session has ``TECH_DIR`` and ``THREADS`` in its environment, sources flow/sky130hd/load.tcl and then the block's own settings, and calls ``sky130hd::apply_settings`` after every ``read_sdc``, as bva's ``read_constraints`` does.
- A value that the block needs otherwise goes into its own settings with its reason. The guard-band record then reads both files (``check_margins.py record --settings``), and so does the floorplan check.

``make settings-dump`` writes every global variable of a stage session, and each technology command that its loading and ``read_constraints`` run, to build/bva/settings_dump.txt. It runs in the layout tool on an empty design, and its diff shows what a change of the set-up changes.

The set-up was moved out of flow/ without a change of setting. Before and after the move, build/tech differed only in the generator's path on the first line of tech.tcl and tracks.tcl and in the reason text of the six weak clock cells in tech.json, and the settings dump was the same. The floorplan stage, run on one synthesized netlist before and after the move, wrote the same 2_floorplan.def byte for byte. No later stage was run.

Technology set-up
~~~~~~~~~~~~~~~~~

``make tech`` runs flow/sky130hd/tech_setup.py on sky130A under $PDK_ROOT and the sky130hd platform of the OpenROAD flow scripts. It only tightens or removes what the kit gives, and stops on a missing kit file, on a named cell that the merged LEF lacks, and on an exclusion pattern that matches no cell of the slow library. No run chose an item of the technology set-up or compared it with another choice, except where the text names one.

.. list-table:: Technology set-up
   :header-rows: 1

   * - Item
     - Setting
     - Reason
   * - tracks
     - the kit's tracks.info on li1 and met1 to met5, none removed
     - The global router wants tracks on every routing layer, and the grid's straps and pins snap to the met5 tracks. Signals are held to met1-met4 by the routing layers instead.
   * - pin layers
     - met3 on the west and east edges, met2 on the south and north edges
     - met4 carries the grid's vertical straps and the SRAM pins, and pins there would crowd the edge straps. met5 is left to power.
   * - taps
     - tapvpwrvgnd_1 at most 13 um apart, 2 um clear of macros
     - The kit's rule is 15 um to a tap and the platform places them 14 um apart. 13 um leaves a site of slack in rows cut by blockages.
   * - end caps
     - decap_3
     -
   * - corners
     - ss_100C_1v60 (slow), tt_025C_1v80 (typical), ff_n40C_1v95 (fast), with the kit's OpenRCX rules max, nom and min
     - The stages repair at the slow and fast corners, and the hand-off views add the typical corner.
   * - SRAM timing view
     - the kit's TT view without its 0.04 ns max_transition on the address and mask buses, for the stages only, and copies of it with the read delay and checks scaled to the slow and fast corners by the figures of constraints/bva_sram_corners.toml (section SRAM corner timing)
     - No cell meets the limit at the slow corner, and repair would stall on it. Sign-off reads the kit's view, and the routing stage reports the pins against it. The flow's sessions hold both corners, so the corner figures that sign-off takes as derates come to the stages as libraries.
   * - SRAM abstract
     - the kit's LEF with ANTENNAGATEAREA 0.06 on every input pin, as LEF 5.7
     - The kit's LEF has no antenna values, so nets into the macro would escape the antenna check.
   * - physical cells
     - fill_8 to fill_1, decap_12 to decap_3, diode_2, conb_1
     -

The dont-use list keeps 71 cells out of every stage and of synthesis (``set_dont_use`` and build/tech/dont_use.txt).

.. list-table:: Cells kept out of the flow
   :header-rows: 1

   * - Pattern
     - Cells
     - Reason
   * - probe_p_*, probec_p_*
     - 2
     - probe points with metal on every layer
   * - lpflow_*
     - 34
     - power-gating and isolation cells, where the block has one supply
   * - a2111oi_0, a21boi_0, and2_0, o21ai_0, o311ai_0, or2_0, buf_16, fa_4, mux4_4, xor3_*, xnor3_*, clkdlybuf4s15_1, clkdlybuf4s18_1
     - 17
     - in the kit's DRC exclusion list (libs.tech/openlane/sky130_fd_sc_hd/drc_exclude.cells)
   * - einv*, ebufn_*
     - 13
     - three-state drivers, where no bus is shared inside the block
   * - dlclkp_*
     - 3
     - clock gates without a test enable, which would stop the clock of a scan chain in shift
   * - edfxtp_*, edfxbp_*
     - 2
     - their scan twins (sedfxtp, sedfxbp) take twice the setup time of sdfxtp at the slow corner

Synthesis also leaves out 48 more cells (build/tech/synth_dont_use.txt, 119 in all).

.. list-table:: Cells kept out of synthesis only
   :header-rows: 1

   * - Pattern
     - Reason
   * - sdf*, sedf*
     - Scan flops are swapped in after the floorplan, and synthesis must not use one as a multiplexer.
   * - clkbuf_*, clkinv_*, clkinvlp_*
     - Clock cells are kept for the tree, so that clock and data nets differ by cell.
   * - clkdlybuf4s*, dlygate4sd*, dlymetal6s*
     - Delay cells are left to hold repair.

The tool's tree builder is given clkinv_16, clkinv_8, clkbuf_16 and clkbuf_8, with clkbuf_16 at the root. The inverters joined the buffers when the tool's tree with clock inverters was chosen, on the trees compared before the runs were named (run record clk_core trees, section Earlier trees). In bva it builds clk_link's tree only. A block's own tree script, such as bva's flow/clock_tree.tcl, may also take the short-span cells below, each for the use given, and the clock gates (sdlclkp_*) with their copies. ``make clock-cells-check`` traces both trees of the final layout from their ports and fails when a cell on them is not on the list or matches an exclusion; ``make clock-cells-bad`` shows it failing on a leaf buffer made a clkdlybuf4s18_1. Cells that drive nothing, such as the router's antenna loads, are counted apart.

.. list-table:: Short-span clock cells
   :header-rows: 1

   * - Cells
     - Use
   * - clkbuf_4
     - free buffer of a few free-running sinks, or a slowed leaf buffer, on a net within one leaf span (120 um)
   * - clkbuf_2, clkbuf_1
     - slowed leaf or free buffer on a net within one leaf span
   * - clkinv_4
     - slowed inverter of an early top branch, or a link tree inverter sized down
   * - clkinv_2, clkinv_1
     - link tree inverter sized down, on a net within one leaf span
   * - clkdlybuf4s15_2, clkdlybuf4s25_2, clkdlybuf4s50_2
     - pad ahead of an early leaf buffer, the last step of balancing

These cells are too weak for the 150 ps clock slew over spans of millimetres, which is why the tree builder is not given them, but within a leaf span the clock check holds every clock pin to 150 ps at tt_025C_1v80 with them in place.

.. list-table:: Clock cells left out of every tree
   :header-rows: 1

   * - Cells
     - Reason
   * - clkinvlp_*
     - slow and unbalanced low-power inverters
   * - clkdlybuf4s15_1, clkdlybuf4s18_1
     - in the kit's DRC exclusion list
   * - clkdlybuf4s18_2, clkdlybuf4s25_1, clkdlybuf4s50_1
     - the three pads above cover the balancing window

Routing layers, guard bands and margins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Signals are routed on met1 to met4 and clocks on met3 and met4, since the flow's first set-up. met5 carries the power grid, and the layer RC table covers met1 to met4 only.

Each stage's repair aims for its guard band, and the margins check holds each stage's worst slack to the routed one within it (section Stage margins). The electrical margins tighten every slew and capacitance limit in ``repair_design``, at placement and after global route.

.. list-table:: Guard bands and margins in flow/sky130hd/settings.tcl
   :header-rows: 1

   * - Setting
     - Value
     - Use
     - Chosen
   * - ``place_setup_margin``
     - 0.40 ns
     - setup repair at placement, which times with ideal clocks, so the guard also covers what the routed tree takes
     - 0.10 ns from run bva-20261221-1153, raised after run bva-20261221-1222, whose placement setup slack exceeded the routed one by 0.34 ns
   * - ``place_hold_margin``
     - 0.08 ns
     - guard only, since placement repairs no hold, covering what the tree and the routes take
     - 0.05 ns from run bva-20261221-1153, raised for runs bva-20261221-1543, -d2 and -d3, whose built tree took up to 0.056 ns
   * - ``cts_setup_margin``
     - 0.10 ns
     - setup repair after the clock tree
     - from run bva-20261221-1153
   * - ``cts_hold_margin``
     - 0.10 ns
     - hold repair after the clock tree
     - first set-up
   * - ``grt_setup_margin``
     - 0.10 ns
     - setup repair on global-route estimates
     - from run bva-20261221-1153
   * - ``grt_hold_margin``
     - 0.05 ns
     - hold repair on global-route estimates
     - first set-up
   * - ``slew_margin``, ``cap_margin``
     - 20%
     - electrical repair at placement and after global route
     - first set-up

The runs before bva-20261221-1153 had guards of 0 for setup at every stage and none for hold at placement. Runs bva-20261221-1247, -1250 and -1254 held every guard of that time (run record Guard-band runs), and runs bva-20261221-1543, -d2 and -d3 held every guard of release 1.0's settings, and runs bva-20261221-2119, -d2 and -d3 hold every guard of the final settings, as section Final layout sums up.

Layer RC table
~~~~~~~~~~~~~~

flow/sky130hd/layer_rc.tcl was fitted by ``make layer-rc-fit`` to run bva-20261221-1147 (final.def db32eba5d4e9, the same layout as run bva-20261221-1143) at the slow corner with max RC, as section Layer RC table derives. The file gives kohm and pF per um and kohm per cut, and the tables below give the same values in ohm/um, fF/um and ohm a cut. The per-layer values and the cut resistances serve ``estimate_parasitics -global_routing``. The signal and clock wire values serve ``estimate_parasitics -placement`` against each net's Steiner length. The same values hold at both corners, and the platform's values are those of its setRC.tcl.

.. list-table:: Layer RC table, fitted to run bva-20261221-1147
   :header-rows: 1

   * - Layer
     - Table, ohm/um
     - Table, fF/um
     - Routed-length fit, ohm/um
     - Routed-length fit, fF/um
     - Platform, ohm/um
     - Platform, fF/um
   * - met1
     - 1.1227
     - 0.1441
     - 1.6767
     - 0.1711
     - 0.8929
     - 0.1724
   * - met2
     - 0.9143
     - 0.1453
     - 1.6693
     - 0.1600
     - 0.8929
     - 0.1362
   * - met3
     - 0.6316
     - 0.1680
     - 0.2312
     - 0.1761
     - 0.1567
     - 0.2150
   * - met4
     - 0.4639
     - 0.1651
     - 0.2318
     - 0.1576
     - 0.1567
     - 0.1481
   * - signal wire
     - 1.3366
     - 0.1708
     -
     -
     - (met1)
     - (met1)
   * - clock wire
     - 1.0283
     - 0.1569
     -
     -
     - (met3)
     - (met3)

.. list-table:: Cut resistance, ohm a cut
   :header-rows: 1

   * - Cut
     - Table
     - Kit's nominal LEF
     - Platform
   * - mcon
     - 9.515
     - 9.30
     - 9.249
   * - via
     - 4.688
     - 4.50
     - 4.500
   * - via2
     - 3.616
     - 3.41
     - 3.369
   * - via3
     - 3.418
     - 3.41
     - 0.377

What was not run
----------------

- The table was fitted at the slow corner only, and no hold path was checked against it.
- The clock check covers the functional mode only. The scan-shift clocks were not measured.
- The guard bands were measured with the fitted table in the stages on fifteen runs only (bva-20261221-1247, -1250 and -1254 with the tool's tree, and bva-20261221-1543, -2027, -2040 and -2119 with three draws each of the built trees).
- The routed slack and the clock figures use this extraction, not the SPEF that sign-off writes.
