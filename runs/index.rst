Runs
====

Each row is one flow run. Slack is at the slow corner with 5% derates and
the constraints' uncertainty: with placement parasitics and ideal clocks up
to placement, with global route parasitics and the built clock tree in
the first full pass to global route, and from the sign-off command's
extraction of the routed design in its sign-off run.
Figures that rest on the memories' typical-only views are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC count
     - Area
   * - :doc:`bringup_1`
     - 044feae
     - placement
     - -1,777
     - -146,130
     - -8.0
     - 0
     - not run
     - core 181.44 x 272.16 um, 7,273 um2 of cells
   * - :doc:`placement_1`
     - a38d1db
     - placement
     - -466
     - -1,186,232
     - -7.6
     - 0
     - not run
     - core 200.88 x 302.40 um, 12,976 um2 of cells
   * - :doc:`placement_2`
     - 3efbab1
     - placement
     - -14.8
     - -721
     - -7.6
     - 0
     - not run
     - core 203.04 x 306.72 um, 13,671 um2 of cells
   * - :doc:`placement_3`
     - bcf2fd2
     - placement
     - +8.8
     - 0
     - -7.6
     - 0
     - not run
     - core 205.20 x 308.88 um, 13,823 um2 of cells
   * - :doc:`trial_1`
     - ae40010 to 35fb210 (RTL 107347d)
     - global route (trial of the scripts)
     - -8.5
     - -36.5
     - +10.6 (SS), +2.8 (FF)
     - 0
     - not run
     - core 205.20 x 308.88 um
   * - :doc:`first_pass_1`
     - 35fb210
     - global route (detailed routing stopped at its 16th iteration with 10 markers)
     - -4.3
     - -7.8
     - +10.1 (SS), -3.6 (FF)
     - 0
     - 10 router markers
     - core 205.20 x 308.88 um, 54.4% with 17,574 um2 of cells
   * - :doc:`first_pass_2`
     - 20255a7, detailed routing of 123e7f2
     - whole sign-off run of the routed design (SIGNOFF FAIL)
     - -27.4
     - -464
     - -26.2 (SS), -12.4 (FF); removal -57.3 in shift
     - 0
     - 10 router markers; DRC 0 on 135 of 672 windows
     - die 209.52 x 313.20 um, 54.4% with 17,574 um2 of cells
   * - :doc:`second_pass_1`
     - e55f3b7
     - detailed route (no ECO, fill or sign-off run)
     - -15.5 (flow's extraction)
     - -100.6
     - -3.4 (SS), -25.4 (FF)
     - 0
     - 0 router markers
     - core 205.20 x 308.88 um
   * - :doc:`closure_1`
     - 38dd500 (RTL f7ba495), fill of 6588e47
     - whole sign-off run of the routed design without the ECO stage (SIGNOFF FAIL)
     - -3.5
     - -3.5
     - -3.9 (SS), -14.3 (FF), scan inputs only
     - 0
     - 0 router markers; DRC 0 on 135 of 672 windows
     - die 207.36 x 311.04 um, 54.7% with 16,926 um2 of cells
   * - :doc:`closure_2`
     - 55f5d43
     - whole sign-off run of the routed design without the ECO stage, whose router stopped on DRT-1231 (SIGNOFF OPEN)
     - -40.9
     - -556.1
     - -2.6 (FF), one endpoint
     - 0
     - 0 router markers; DRC 0 on 135 of 672 windows
     - core 205.20 x 308.88 um, 50.7% at the floorplan
   * - :doc:`closure_3`
     - d42a9fe to detailed route; ECO stage e97461f
     - whole sign-off run of the final design (SIGNOFF FAIL: clocks, and slack on a stale pending row; electrical open)
     - +0.25
     - 0
     - +2.1 (FF)
     - 0
     - 0 router markers; DRC 0 on 135 of 672 windows
     - core 205.20 x 308.88 um, 53.5% final
   * - :doc:`closure_4`
     - third pass to detailed route; ECO repair 3492b8c, new route 595cb5c, swaps eb9bf32
     - whole sign-off run of the final design (SIGNOFF PASS)
     - +7.78
     - 0
     - +2.79 (FF)
     - 0
     - 0 router markers; DRC 0 on 135 of 672 windows
     - core 205.20 x 308.88 um, 53.6% final
   * - :doc:`revision_b_1`
     - ECO session 3570846, swaps 73c78b7, on closure_4's final design
     - revision B: whole sign-off run (FAIL on one slew pin, 321.7 ps; then OPEN with it pending)
     - +6.38
     - 0
     - +2.13 (FF)
     - 0
     - 0 router markers; DRC 0 on 135 of 672 windows
     - core 205.20 x 308.88 um, 53.6% final
   * - :doc:`revision_b_2`
     - route session 6a6efb2, swaps 0133023, on revision_b_1's ECO session
     - revision B: whole sign-off run, SIGNOFF PASS
     - +6.86
     - 0
     - +2.19 (FF)
     - 0
     - 0 router markers; DRC 0 on 135 of 672 windows
     - core 205.20 x 308.88 um, 53.6% final
   * - :doc:`rtl_match_1`
     - abfc36b
     - floorplan, rtl check alone (PASS)
     - not run
     - not run
     - not run
     - not run
     - not run
     - core 205.20 x 308.88 um, 13,769 um2 of cells
   * - :doc:`rebuild_1`
     - a7b7a4a (flow), from a clean build folder
     - revision A rebuilt as released, compared stage by stage (in progress)
     - +3.8 (global route)
     - 0
     - +9.1 (FF)
     - 0
     - not reached
     - as released
   * - :doc:`eco_v4_trial_1`
     - 2a98cf2 to 94256db, by hand on the rebuild's detailed route
     - spill fix in metal, three trials (route, frozen check, timing)
     - -56.5 (spill path, AOI21 pair); +24.4 (AND2)
     - not run
     - +134.3 (FF, spill path)
     - 0
     - 0 router violations (trials 1 and 3), 1 short (trial 2)
     - 0 cells added, removed, resized or moved
   * - :doc:`eco_v4_trial_2`
     - 72e2e92, by hand on the rebuild's post-tree database
     - spill fix on the AND3 input with the most slack: placement estimate, then routed on the rebuild's first detailed route
     - +0.7 (spill register, routed, binding input gated since the others run above M3); estimate +279.8
     - not run
     - +159.7 (FF, spill register)
     - 0
     - 0 router violations (second attempt), 1 short at spare_070 (first); frozen 19 of 19, 5 nets rerouted
     - 0 cells added, removed, resized or moved
   * - :doc:`rebuild_2`
     - 72e2e92 (flow as a7b7a4a), from a clean build folder on another machine
     - revision A rebuilt as released through the ECO repair, stopped before the new route
     - +11.0 (ECO repair, flow's extraction)
     - 0
     - +5.0 (FF)
     - 0
     - 0 markers (first detailed route)
     - as released
   * - :doc:`a1_b1_layout_1`
     - d330281 (RTL of c65f1f0), from synthesis, A1 and B1 side by side
     - clock tree of both levels; the post-tree repair stopped on a removal check of -473.5 ps that the reset arrival without tree latency gives
     - -43.9 (A1), -45.3 (B1) at placement, both on rst_n to tok_tready
     - -43.9 (A1), -67.9 (B1)
     - +23.0
     - not run
     - not run
     - 51.7% at the floorplan (A: 50.7%)
   * - :doc:`a1_b1_layout_2`
     - 4550569 (RTL of ac6889e), from synthesis, A1 and B1 side by side
     - global route and repair of both levels, no overflow; detailed routing not run
     - -2.1 (A1, a token input path), -8.7 (B1, rst_n to tok_tready)
     - -2.1 (A1), -12.9 (B1)
     - +7.4 (A1), +9.7 (B1) at FF; shift mode met
     - 0
     - not run
     - 52.4% at the floorplan
   * - :doc:`a1_b1_layout_3`
     - 78900f4 (RTL of c246505), from synthesis, A1 and B1 side by side
     - global route and repair of both levels, no overflow; detailed routing not run
     - +6.5 (A1), +5.9 (B1), both on a token input path
     - 0
     - +5.7 (A1), +9.7 (B1) at FF; shift mode met
     - 0
     - not run
     - 53.0% at the floorplan
   * - :doc:`a1_b1_layout_4`
     - 97a2620 (RTL of fc1b4f6), from synthesis, A1 and B1 side by side
     - global route and repair of both levels, no overflow; A1 detailed route (0 markers) and ECO repair (+10.2 ps at SS, hold met); ECO route not finished; B1 not routed in detail
     - -4.5 (A1), -28.7 (B1), both ``rst_n`` to ``tok_tready``
     - -4.5 (A1), -44.8 (B1)
     - +10.0 (A1), +9.4 (B1) at FF; shift mode met
     - 0
     - not run (router: 0 markers on A1)
     - 53.0% (A1), 53.1% (B1) at the floorplan
