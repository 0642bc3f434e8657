Runs
====

One row for each run that decided something, newest last. Slack is setup at the slow corner and hold
at the fast one, in ps; before the clock tree it is on ideal clocks and placement estimates, on
routed rows it is sign-off's (or the flow's extraction where no sign-off ran). Cells count every
placed instance but the 18 macros and the fill; placement rows include the 3,354 taps, sign-off rows
leave them out, as sign-off's own count does. Area is standard-cell area. The record of each run is
the file named in the first column, and runs/signoff.csv holds the figures of the recorded sign-off
run.

.. list-table::
   :header-rows: 1
   :widths: 18 9 10 8 8 8 9 6 9 8

   * - Run (record)
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Cells
   * - Channel trial (``channel_trial.rst``)
     - 5fe421e
     - global route
     - n/a
     - n/a
     - n/a
     - 0 at 3.0, 4.3, 6.0 um
     - n/a
     - 7,247
     - 47,103
   * - Grid estimate (``grid_ir_estimate.rst``)
     - 5fe421e
     - placement, static IR
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 7,247
     - 47,103
   * - First placement (``first_placement.rst``)
     - 5fe421e
     - placement
     - +16.8
     - 0
     - n/a
     - n/a
     - n/a
     - 7,210
     - 46,555
   * - Placement, control RTL in (``first_placement.rst``)
     - aa4e9b5
     - placement
     - +12.0
     - 0
     - n/a
     - n/a
     - n/a
     - 7,260
     - 46,616
   * - LOOKAHEAD 2 (``lookahead_trial.rst``)
     - c17aa24
     - placement
     - +75.5
     - 0
     - n/a
     - n/a
     - n/a
     - 6,968
     - 43,623
   * - LOOKAHEAD 4 (``lookahead_trial.rst``)
     - c17aa24
     - placement
     - +56.9
     - 0
     - n/a
     - n/a
     - n/a
     - 7,132
     - 45,360
   * - LOOKAHEAD 6 (``lookahead_trial.rst``)
     - 8418f3f
     - placement
     - +43.9
     - 0
     - n/a
     - n/a
     - n/a
     - 7,400
     - 47,683
   * - First route (``first_route.rst``)
     - fd5969a
     - routed, GDS
     - +59.2
     - 0
     - +7.2
     - 0
     - 0
     - 7,661
     - 50,327
   * - First sign-off (``first_signoff.rst``)
     - fd5969a
     - sign-off, stopped
     - +39.8
     - 0
     - +6.3
     - 0
     - 0
     - n/a
     - 54,790
   * - Second sign-off (``second_signoff.rst``)
     - 90d2081
     - sign-off
     - +53.6
     - 0
     - +3.8
     - 0
     - 0
     - 7,983
     - 51,188
   * - Third sign-off (``second_signoff.rst``)
     - 46228b7
     - sign-off
     - +47.8
     - 0
     - +3.7
     - 0
     - 0
     - 7,974
     - 51,140
   * - Fourth sign-off, recorded (``second_signoff.rst``)
     - 46228b7
     - SIGNOFF PASS
     - +47.8
     - 0
     - +3.7
     - 0
     - 0
     - 7,974
     - 51,140
   * - Input register lead trial (``hold_repair.rst``)
     - f5ca40e
     - routed, GDS (flow)
     - +45.1
     - 0
     - +2.2
     - 0
     - n/a
     - 7,670
     - 46,918
   * - Fifth sign-off, hold repair (``fifth_signoff.rst``)
     - 3dc300a
     - SIGNOFF PASS
     - +44.5
     - 0
     - +1.1
     - 0
     - 0
     - 7,742
     - 46,842
   * - Crossbar strip trial (``crossbar_strip_trial.rst``)
     - 3dc300a
     - placement, stopped
     - -3.8
     - n/a
     - n/a
     - n/a
     - n/a
     - 7,864
     - 50,890
   * - Sixth sign-off, recorded (``fifth_signoff.rst``)
     - cc6bc2a
     - SIGNOFF PASS
     - +56.0
     - 0
     - +1.6
     - 0
     - 0
     - 7,715
     - 46,545
   * - Release run (``release.rst``)
     - 0838c48
     - SIGNOFF PASS at the release bars
     - +56.0
     - 0
     - +1.6
     - 0
     - 0
     - 7,715
     - 46,545
   * - ECO trial 1, no function group, stopped (``eco_first_fault.rst``)
     - before 238bf2f
     - frozen and electrical failed
     - met
     - 0
     - met
     - 0
     - n/a
     - n/a
     - 46,627
   * - ECO trial 2, no function group (``eco_first_fault.rst``)
     - before 238bf2f
     - all run checks pass
     - +55.9
     - 0
     - +1.6
     - 0
     - 0
     - 7,720
     - 46,636
   * - Run 8, ECO of release 1.1, recorded (``eco_first_fault.rst``)
     - a7fcf31
     - SIGNOFF PASS
     - +55.9
     - 0
     - +1.6
     - 0
     - 0
     - 7,720
     - 46,636
   * - Release run of release 1.1 (``release_1_1.rst``)
     - f4062a7
     - SIGNOFF PASS at the release bars, both levels
     - +55.9
     - 0
     - +1.6
     - 0
     - 0
     - 7,720
     - 46,636
   * - Spare trial: 24 groups of 21, and the short-reset fix on them (``spare_cells.rst``)
     - before efcef96
     - fix on the routed spare database, flow's extraction
     - -320
     - -905
     - +1.2
     - 0
     - 0
     - n/a
     - n/a
   * - Run 9, spare database, recorded (``spare_cells.rst``)
     - efcef96
     - SIGNOFF PASS
     - +55.9
     - 0
     - +1.6
     - 0
     - 0
     - 7,795
     - 47,257
   * - Run 10, metal-only fix of release 1.2, recorded (``short_reset_fix.rst``)
     - be893f6
     - SIGNOFF PASS
     - +55.9
     - 0
     - +1.6
     - 0
     - 0
     - 7,795
     - 47,257
   * - Release run of release 1.2 (``release_1_2.rst``)
     - 545eee2
     - SIGNOFF PASS at the release bars, all four levels
     - +55.9
     - 0
     - +1.6
     - 0
     - 0
     - 7,795
     - 47,257
   * - Grade, synthesized without its clock (``grade_1300_first_runs.rst``)
     - 6f941da
     - global route (stopped at the -40 ps floor)
     - -70.7
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - 51,191
   * - Run 11, grade's first sign-off (``grade_1300_signoff.rst``)
     - 9bf1d51
     - SIGNOFF FAIL (hold -0.87 ps at ``scan_in[0]``)
     - +38.3
     - 0
     - -0.9
     - 0
     - 0
     - 7,921
     - 48,880
   * - Grade, port 3 held north of the row (``grade_1300_port3_trial.rst``)
     - 9bf1d51 and the region of a6d0574
     - global route (congestion)
     - +12.1 (tree)
     - 0
     - n/a
     - failed
     - n/a
     - 8,183
     - 52,536
   * - Run 12, grade recorded (``grade_1300_signoff.rst``)
     - a6d0574
     - SIGNOFF PASS kvg-1300
     - +22.5
     - 0
     - +1.7
     - 0
     - 0
     - 7,905
     - 49,191
   * - Release run of release 2.0 (``release_2_0.rst``)
     - ceac056
     - SIGNOFF PASS at the release bars, all five levels
     - +22.5 (grade), +55.9 (fix)
     - 0
     - +1.7, +1.6
     - 0
     - 0
     - 7,905 (grade)
     - 49,191 (grade)
   * - Compact, row at the rule, free placement (``compact_outline_trials.rst``)
     - 8701f38
     - global route; through the flow, +42.8 and +4.06 in the flow's extraction
     - +24.1
     - 0
     - n/a
     - 0
     - n/a
     - 7,604
     - 48,751
   * - Compact, row 1 step lower (``compact_outline_trials.rst``)
     - 8701f38, ``row_steps_south`` 1
     - routed (flow); spare reach 43.5 um failed
     - -4.1 (global route), +33.2 (flow)
     - 0
     - +4.02 (flow)
     - 0
     - 0
     - 7,598
     - 48,844
   * - Compact, row 2 steps lower (``compact_outline_trials.rst``)
     - 8701f38, ``row_steps_south`` 2
     - global route (SLVT 22.3% at placement)
     - +15.6
     - 0
     - n/a
     - 0
     - n/a
     - 7,980
     - 53,718
   * - Compact, port 3 held north, row 1 and 2 steps lower (``compact_outline_trials.rst``)
     - 8701f38, ``port3_north`` 1
     - global placement stopped (the region closes the north strip)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - Run 13, compact derivative recorded (``compact_signoff.rst``)
     - 1ca60ad
     - SIGNOFF PASS kvg-compact
     - +57.6
     - 0
     - +0.7
     - 0
     - 0
     - 7,942
     - 49,182
   * - First release run attempt of release 3.0 (``release_3_0_attempt.rst``)
     - 5ebf552
     - SIGNOFF PASS kvg-compact, kvg-1300 and kvg-eco at the release bars; kvg killed (out of
       memory), spare and fix not run
     - +57.6 (compact)
     - 0
     - +0.7 (compact)
     - 0
     - 0
     - 7,942 (compact)
     - 49,182 (compact)
   * - Release run of release 3.0 (``release_3_0.rst``)
     - 8b3230d
     - SIGNOFF PASS at the release bars, all six levels, in 154 minutes
     - +57.6 (compact), +22.5 (grade), +55.9 (fix)
     - 0
     - +0.7, +1.7, +1.6
     - 0
     - 0
     - 7,942 (compact)
     - 49,182 (compact)
   * - Crossing fix of release 3.1, metal only (``release_3_1_eco.rst``)
     - 08ec113
     - routed, nine spares, no base-layer change
     - +321 (changed ends)
     - 0
     - +16.6 (changed ends)
     - 0
     - 0
     - 7,942
     - 49,182
   * - Run 14, release 3.1 (``release_3_1_eco.rst``)
     - 08ec113
     - SIGNOFF FAIL kvg-compact-eco, record only (no row yet)
     - +58.1
     - 0
     - +0.7
     - 0
     - 0
     - 7,942
     - 49,182
   * - Run 15, release 3.1 recorded (``release_3_1_eco.rst``)
     - 08ec113, bench of 94e73b8
     - SIGNOFF PASS kvg-compact-eco
     - +58.1
     - 0
     - +0.7
     - 0
     - 0
     - 7,942
     - 49,182
   * - Race fix of release 3.1, metal only (``release_3_1_races.rst``)
     - db7eb34
     - routed, eight spares, no base-layer change
     - +196 (changed ends)
     - 0
     - +12.0 (changed ends)
     - 0
     - 0
     - 7,942
     - 49,182
   * - Scan enable in the shift mode, five forms (``scan_enable_shift.rst``)
     - e652c65 to a6f6c5d
     - sign-off's timing groups on the layouts of release 1.0 and the grade; the fifth form passes
     - -2,080 (first form, shift)
     - n/a
     - -89.9 (fourth form, shift)
     - 0
     - 0
     - 7,715 (1.0)
     - 46,545 (1.0)
   * - Run 16, all seven levels recorded (``release_3_1_races.rst``, ``scan_enable_shift.rst``)
     - a6f6c5d
     - SIGNOFF PASS at every level with ``--record``
     - +59.7 (3.1)
     - 0
     - +0.8 (3.1)
     - 0
     - 0
     - 7,942 (3.1)
     - 49,182 (3.1)
