Runs
====

Each row is one flow or sign-off run that decided something. Timing is
setup and hold worst slack at the slow corner with the grade derates
(ss_100C_1v60, 1.134 late on cells), func mode, unless the row says
otherwise. Area is the standard-cell area with scan flops, clock gates
and repair buffers, without macros. Sign-off's figure (cell_area_um2)
leaves out taps, fill and decap cells; rows from another stage say so
where they leave out taps, and earlier rows from the flow's own reports
may hold them.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cells (no taps)
     - area (mm2)
   * - synth-l2
     - 1630b25
     - synthesis, L = 2
     - 
     - 
     - 
     - 
     - 
     - 56,591
     - 0.407
   * - synth-l4
     - 1630b25
     - synthesis, L = 4
     - 
     - 
     - 
     - 
     - 
     - 71,326
     - 0.496
   * - place-1
     - 1630b25
     - detailed placement, ideal clocks
     - +1.039
     - 0.000
     - +0.210
     - not routed
     - not routed
     - 62,029
     - 0.581
   * - backend-1
     - 4edc832
     - clock tree, global route; antenna repair stopped (GRT-0183)
     - -1.329 (global route)
     - -563.7
     - -0.074
     - 0
     - not routed
     - 
     - 
   * - cts-2
     - e2e9b7f
     - clock tree stage only, func mode
     - +0.461
     - 0.000
     - +0.075 (fast)
     - 
     - 
     - 
     - 
   * - route-2
     - 4edc832
     - detailed route stopped in iteration 3
     - -1.352 (global route)
     - -580.2
     - -0.073
     - 0
     - 58,085 (iteration 2)
     - 
     - 

   * - place-3
     - 153385c
     - detailed placement at density 0.45, ideal clocks
     - +0.541
     - 0.000
     - +0.179
     - not routed
     - not routed
     - 62,371
     - 0.583
   * - cts-3
     - 5498d17 (script)
     - clock tree stage only, variants on place-3
     - +0.111 (func)
     - 
     - +0.088 (fast)
     - 
     - 
     - 
     - 
   * - route-3
     - 153385c, finish 5498d17
     - routed and filled, cts-2 script; whole sign-off run on it
     - -0.929 (sign-off)
     - 
     - -1.460 (shift, sign-off)
     - 0
     - 0 (router and DRC deck)
     - 76,426 (with taps)
     - 0.600

   * - route-5
     - 5498d17 and 901b30c, sign-off at 7d449fb
     - routed and filled, cts-3 tree; whole sign-off run on it
     - -1.107 (sign-off)
     - 
     - -0.689 (shift removal, sign-off)
     - 0
     - 0 (router and DRC deck)
     - 77,689 (with taps)
     - 0.668

   * - route-6
     - 8c5ad88 to 4bb4cb6, ECO 173cd8d, sign-off 0a6ac50
     - frozen RTL routed, filled, ECO stage; whole sign-off run by make signoff
     - -0.050 (sign-off, after the ECO stage; -1.052 before it)
     - -0.050
     - +0.108 (sign-off, both modes)
     - 0
     - 0 (router and DRC deck)
     - 77,134 (with taps)
     - 0.668

   * - route-7
     - 1949679 from a clean clone, ECO of d7099b0 (trial branch)
     - frozen outline, routed, filled, ECO stage; whole sign-off run: FAIL (hold, one SRAM pin; clocks and goals met)
     - +0.107 (sign-off, after the ECO stage; -0.208 before it)
     - 0.000
     - -0.014 (sign-off, fast corner, 2 endpoints)
     - 0
     - 0 (router and DRC deck)
     - 
     - 0.668

   * - route-8
     - 6f13bea from a clean clone, ECO c35a2e4, sign-off 843cfdd
     - trunk rule on clock nets only; ECO clock edits in its first round; whole sign-off run: SIGNOFF PASS
     - +0.071 (sign-off, after the ECO stage; -0.207 before it, kit's extraction)
     - 0.000
     - +0.116 (sign-off, both modes, fast corner)
     - 0
     - 0 (router and DRC deck)
     - 77,562 (sign-off, placed cells)
     - 0.670

   * - route-9
     - b46123e from a clean clone
     - trunk order rule in global routing; clock balance in the ECO stage's second round; whole sign-off run: SIGNOFF PASS
     - +0.051 (sign-off, after the ECO stage; -0.112 before it, kit's extraction)
     - 0.000
     - +0.115 (sign-off, both modes, fast corner)
     - 0
     - 0 (router and DRC deck)
     - 78,327 (sign-off, placed cells)
     - 0.678

   * - route-10
     - 2aad21f from a clean clone
     - third clock tree design (rib repeaters, two trunk drivers); whole sign-off run: SIGNOFF FAIL on one data pin's slew (wire21110/A, 1.105 ns)
     - +0.118 (sign-off, after the ECO stage; -0.064 before it, kit's extraction)
     - 0.000
     - +0.094 (sign-off, both modes, fast corner)
     - 0
     - 0 (router and DRC deck)
     - 79,620 (sign-off, placed cells)
     - 0.687

   * - route-10b
     - route-10's build, last ECO round from 944a54b
     - the ECO stage's slow-wire rule mended; whole sign-off run: SIGNOFF PASS
     - +0.114 (sign-off)
     - 0.000
     - +0.095 (sign-off, both modes, fast corner)
     - 0
     - 0 (router and DRC deck)
     - 79,622 (sign-off, placed cells)
     - 0.687

   * - route-11
     - f992efe from a clean clone
     - the release run of route-10b's flow; stopped in the ECO stage's last round on RSZ-0074 (net16424), no sign-off
     - -0.004 (the ECO stage's extraction, before its last round)
     - -0.004
     - +0.081 (the same)
     - 0
     - 0 (router)
     - 
     - 
   * - route-11b
     - route-11's build, last ECO round from 36e4fc1
     - the RSZ-0074 retry; whole sign-off run: SIGNOFF FAIL on one setup endpoint (u_solver.operand_a[8], the path the retry left)
     - -0.011 (sign-off)
     - -0.011
     - +0.094 (sign-off, both modes, fast corner)
     - 0
     - 0 (router and DRC deck)
     - 79,537 (sign-off, placed cells)
     - 0.686
   * - route-11c
     - a copy of route-11's build, last ECO round from c106070
     - the ECO round run again from its input database after RSZ-0074, with the net routed globally again; whole sign-off run: SIGNOFF PASS
     - +0.085 (sign-off)
     - 0.000
     - +0.095 (sign-off, both modes, fast corner)
     - 0
     - 0 (router and DRC deck)
     - 79,523 (sign-off, placed cells)
     - 0.686
   * - route-12
     - c106070 from a clean clone
     - the release run of 1.0; whole sign-off run: SIGNOFF PASS; own checks miss clk skew, clk insertion and the trunk share
     - +0.085 (sign-off)
     - 0.000
     - +0.095 (sign-off, both modes, fast corner)
     - 0
     - 0 (router and DRC deck)
     - 79,523 (sign-off, placed cells)
     - 0.686
   * - tree-4 C
     - 645d4b4 (branch tree4-trials) on route-12's scan database
     - clock tree stage, placement parasitics; stopped: clk skew 0.825 ns, insertion 3.877 ns (release tree there: 0.976 and 3.448 ns)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - route-13
     - 8ae952e from a clean clone
     - release tree with clock nets named apart and rib drivers spread; whole sign-off run: SIGNOFF FAIL (slack); own checks clk skew 1.243 ns, insertion 4.034 ns, trunk share 82.13%
     - -0.254 (sign-off)
     - -0.254
     - +0.099 (sign-off, both modes, fast corner)
     - 0
     - 0 (router and DRC deck)
     - 78,502 (sign-off, placed cells)
     - 
   * - route-14
     - 5cc2c64 from a clean clone
     - as route-13, with unchanged trunk wires kept in the ECO stage; stopped in the first ECO round's check: clk_rib_4_5_far_net cut apart in the extraction
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - route-15
     - 2dff74e from a clean clone
     - stopped in global route, since the first form of its ECO change stopped on route-13's filled database (EST-0104)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - route-16
     - f3d4759 from a clean clone (release 1.1)
     - release tree with clock nets named apart; whole sign-off run: SIGNOFF PASS dfb, 28 passed; own checks clk skew 0.896 ns, insertion 3.869 ns, trunk share 78.90%; scan shift passed
     - +0.085 (sign-off)
     - 0.000
     - +0.095 (sign-off, both modes, fast corner)
     - 0
     - 0 (router and DRC deck)
     - 79,536 (sign-off, placed cells)
     - 0.686
   * - route-17
     - 4fbc649 (branch eco-hybrid-2) from a clean clone
     - route-16's flow with ECO rounds that estimate the nets they change; stopped in the last ECO round (GRT-0703) after the second read -0.318 ns
     - -0.318 (second ECO round's extraction)
     - -0.379
     - +0.064
     - 0
     - 
     - 
     - 
   * - eco-13h
     - 4fbc649's ECO rounds on route-13's filled database, four threads
     - trial; after the last round setup -0.114 ns (route-13: -0.254 ns), hold +0.101 ns, on the round's own extraction
     - -0.114
     - -0.114
     - +0.101
     - 
     - 
     - 
     - 
   * - synth-a
     - r12 (8f3efc4), worktree, eight threads
     - trial; area mapping, setup repair at placement; stopped after placement
     - -22.078 (placement)
     - -1,631.396
     - +0.399
     - 
     - 
     - 45,705 (placement)
     - 0.494 (placement, without taps)
   * - synth-b
     - r12, worktree, four threads
     - trial; Booth multipliers and Kogge-Stone adders mapped for area; stopped after global route, where repair left -1.614 ns in the floating-point unit
     - -0.791 (placement); -1.614 (global route, repaired)
     - -12.934; -52.583
     - +0.063 (global route)
     - 0
     - 
     - 46,041 (placement)
     - 0.500 (placement, without taps)
   * - synth-c
     - r12, worktree, four threads
     - trial; synth-b with the solver mapped for delay; passed both gates, not taken (more cells and area than synth-d)
     - +0.014 (placement); 0.000 (global route, repaired)
     - 0.000
     - +0.057 (global route)
     - 0
     - 
     - 57,133 (placement)
     - 0.519 (placement, without taps)
   * - synth-d
     - r12, worktree, four threads (global route again at eight)
     - trial; synth-b with the floating-point unit mapped for delay; global route hold -0.113 ns at one scan endpoint (RSZ-0064) until hold delay cells were added there, then both gates passed
     - +0.099 (placement); 0.000 (global route, repaired)
     - 0.000
     - +0.055 (global route)
     - 0
     - 
     - 51,076 (placement)
     - 0.513 (placement, without taps)
   * - route-18
     - 20b32bc from a clean clone, eight threads
     - release run for 1.2, second launch (the first was cut off in its ECO stage when the machine shut down); global route repaired to -0.583 ns on one endpoint; route stage 10,984 s; stopped after 5 h 5 min in the first ECO round, whose antenna reroute stood at 78 violations and then at 1 up to its 43rd iteration; no sign-off run, release 1.1 stays
     - -0.583 (global route, repaired); -0.841 (route stage extraction)
     - -0.583; -1.852
     - +0.005 (global route); +0.009 (route stage)
     - 0 (global route)
     - 0 (route stage)
     - 60,467 (route stage, scripts/cell_classes.tcl)
     - 0.635 (route stage, without taps)
   * - route-19
     - b59d8ac from a clean clone, eight threads (beside route-19b)
     - release run for 1.2; antenna diodes at global route at 30%; SIGNOFF PASS (28 passed), with fewer cells, less area and less power than route-16, but clk skew 1.188 ns, insertion 4.033 ns and trunk share 75.94%, all worse than route-16's, so not released; release 1.1 stays
     - +0.042
     - 0.000
     - +0.096 (fast corner, shift)
     - 0 (global route)
     - 0
     - 66,148
     - 0.656
   * - route-19b
     - 80c3e59 (branch r19b) from a clean clone, eight threads (beside route-19)
     - route-19 with a 10% antenna margin at global route; route stage 7,081 s; SIGNOFF PASS (28 passed), clk insertion 3.947 ns, skew 1.080 ns, trunk share 76.55%, worse than route-16's, so not released
     - +0.051
     - 0.000
     - +0.098
     - 0 (global route)
     - 0
     - 65,768
     - 0.656
   * - route-20
     - 374fc9e from a clean clone, eight threads (beside route-20b)
     - main's flow with the SRAMs' slow-corner grade at 10% OCV on top of the corner ratio (1.945 late); SIGNOFF PASS (28 passed); own checks clk skew 1.060 ns, insertion 3.876 ns, trunk share 75.62%; scan shift passed; the run of record for that grade
     - +0.007
     - 0.000
     - +0.091 (fast corner, both modes)
     - 0 (global route)
     - 0
     - 66,001
     - 0.655
   * - route-20b
     - cec07dc (branch rel11-ocv, release 1.1's flow with the same grade) from a clean clone, eight threads (beside route-20)
     - every slack met; SIGNOFF FAIL (27 passed; placement: 17 cells over 15 um from a tap after the ECO stage's second round moved three taps); own checks clk skew 1.265 ns, insertion 3.974 ns, trunk share 78.97%
     - +0.087
     - 0.000
     - +0.098 (fast corner)
     - 0 (global route)
     - 0
     - 79,522
     - 0.687
   * - route-21
     - aa2edfa from a clean clone, eight threads (beside route-22)
     - trunk nets under trunk_order in every global route after the clock tree, taps kept fixed in the ECO rounds; stopped at the second ECO round; first round's trunk share 78.82% (route-20: 79.41%), every tap still locked
     - -0.021 (first ECO round)
     - -0.021
     - +0.006 (first ECO round)
     - 0 (global route)
     - 0
     - 
     - 
   * - route-22
     - fab83a3 from a clean clone, eight threads (beside route-21)
     - route-21's flow and passes that route a trunk net on met1 or met2 again with the signal nets over its runs moved; ended with its session in the first ECO round's third detailed route (80 violations), after 75 antenna nets and a 30-iteration detailed route
     - 
     - 
     - 
     - 0 (global route)
     - 
     - 
     - 
   * - route-23
     - ed02b2c from a clean clone, eight threads (beside two ECO trials)
     - trunk nets' met1/met2 guide runs moved to met3/met4 after every global route; SIGNOFF PASS (28 passed); no tap moved; own checks clk skew 1.011 ns, insertion 3.929 ns, trunk share 78.05% (route stage 86.17%), each worse than the figure listed for it, so not a run of record
     - +0.068
     - 0.000
     - +0.098 (fast corner, both modes)
     - 0 (global route)
     - 0
     - 66,199
     - 0.656
   * - route-24
     - 4a3b475 from a clean clone to the filled database, then 7291408's ECO stage, twelve threads
     - first ECO round; its clock slew pass stopped on a script error; route stage 31 clock pins over 0.5 ns at the slow corner (worst clk_rib_5_5_far/A 1.158 ns); no sign-off
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - route-24b
     - route-24's filled database, 4a3b475's ECO stage and sign-off from a clone of 4a3b475, four threads
     - SIGNOFF PASS (29 passed); own checks clk skew 0.967 ns, insertion 3.804 ns, trunk share 81.99%; scripts/clock_transition.tcl: 4 clock pins over 0.5 ns in each mode, worst clk_rib_5_7_far/A 0.6505 ns
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - route-25
     - 9cc891d from a clean clone, eight threads (beside route-24b)
     - rib repeaters placed round the macros that their ribs cross; SIGNOFF PASS (28 passed); the run of record until route-26; own checks clk skew 0.855 ns, insertion 3.607 ns, trunk share 82.32% (route stage 86.98%), each within its listed figure; clock pins over 0.5 ns at the slow corner: 2 in each mode (worst clk_tap_182/A 0.5095 ns)
     - +0.066
     - 0.000
     - +0.097 (fast corner, both modes)
     - 0 (global route)
     - 0
     - 66,395
     - 0.659
   * - route-26
     - f35ffac from a clean clone, eight threads
     - two rib repeaters for a rib group on both sides of a macro, sides by the shorter way; SIGNOFF PASS (28 passed); run of record; own checks clk skew 0.781 ns, insertion 3.533 ns, trunk share 82.30% (route stage 85.56%), each within its listed figure; no clock pin over 0.5 ns at the slow corner in either mode (worst clk_tap_80/A 0.4267 ns)
     - +0.087
     - 0.000
     - +0.098 (fast corner, both modes)
     - 0 (global route)
     - 0
     - 66,430
     - 0.660

Records:

* synth_sizing.rst: the lane count from the two syntheses.
* place_1.rst: the first placement of the full design, and the early
  sign-off run on it.
* function.rst: testbench, coverage and mutants on the RTL.
* backend_1.rst: scan stitching, the first clock tree and the first
  global routes.
* cts_2.rst: the clock tree rework at its own stage.
* route_2.rst: the detailed route that was stopped, and the plan for the
  next one.
* cts_3.rst: the clock tree with taps under the ribs.
* route_3.rst: the first routed database and the first whole sign-off
  run, with the fixes that followed.
* route_5.rst: the tree of cts-3 and those fixes, routed and signed off.
* route_6.rst: the frozen RTL on the kit's wire model, the ECO stage and
  the first whole `make signoff`.
* route_7.rst: the frozen outline from a clean clone, and the ECO stage's
  stops and fixes.
* route_8.rst: the trunk rule on clock nets only, the ECO stage's last
  fixes, and the first SIGNOFF PASS.
* trunk_layers.rst: why trunk wire lands on met1 and met2, and the order
  rule for global routing.
* views_route8.rst: route-8's hand-off views, built by hand from its ECO
  database, and their read-back.
* route_9.rst: the clock balance on extracted parasitics, its trials on
  route-8, the clock tree moves that were not taken, and the first single
  clean run to pass sign-off.
* route_8_pin_access.rst: why the router found no access point on
  ring_out_data[8]'s reset pin in every ECO round, and the cell shift at
  the router's box edges.
* route_10.rst: the third clock tree design, its trials at the clock
  tree and global route stages, route-10 from a clean clone, and
  route-10b, its last ECO round again with the slow-wire rule mended.
* route_11.rst: route-11, the clean run of f992efe that stopped on
  RSZ-0074 in the ECO stage's last round, route-11b with the retry of
  36e4fc1 and its setup miss, route-11c with the rerun of c106070 and
  its SIGNOFF PASS, where the trunk wire off the rule lies
  and the trials at global route, and the flow's SPEF read-back of nets
  named like instances.
* route_12.rst: route-12, the release run of c106070, its sign-off,
  own checks and views.
* tree_4.rst: the fourth clock tree design, split at the band centre, and
  its trials at the clock tree stage, where it was stopped.
* route_13.rst: route-13 and route-14, the release tree with clock nets
  named apart, rib drivers spread and trunk wires kept, both worse than
  route-12.
* route_16.rst: route-16, the release run of f3d4759 (release 1.1,
  clock nets named apart), route-15 and route-17 with ECO rounds that
  estimate the nets they change, and that change's trial on route-13's
  databases.
* route_18.rst: the area and power recovery around release 1.1's clock
  tree, its trials synth-a to synth-d at placement and global route, and
  route-18, the release run of 20b32bc.
* route_19.rst: route-19 and route-19b, the release runs for 1.2 with
  antenna diodes at global route, the margin study behind them, the
  before-and-after tables against route-16, and why the clock figures
  kept route-19 from release.
* route_20.rst: route-20 and route-20b, the runs with the SRAMs'
  slow-corner grade at 10% OCV on top of the corner ratio, route-20's
  sign-off against route-16's, and the taps that the ECO stage moved in
  route-20b.
* route_21.rst: route-21 and route-22, why the ECO rounds' trunk nets
  ran on met1 and met2 and why they moved taps, the rule swap and the
  passes that route such nets again, and what the two runs showed.
* route_23.rst: route-23, the clean run of ed02b2c with the trunk nets'
  guide runs moved to met3 and met4 after every global route, its
  sign-off and own checks against route-20's, why the ECO rounds still
  lose trunk wire, and two trials of the ECO stage on route-21's
  databases.
* route_24.rst: route-24, the clock-path slew of the rib nets at the
  slow corner after the route stage, and the first clock slew pass;
  route-24b, 4a3b475's ECO stage and sign-off on route-24's filled
  database, read by scripts/clock_transition.tcl.
* route_25.rst: route-25, the rib repeaters placed round the macros
  that their ribs cross, why the rib 5 nets were slow, and the trials.
* route_26.rst: route-26, two rib repeaters for a rib group with taps on
  both sides of a macro, why route-25's last two clock pins were slow,
  and the trials of the sides.
