# datong-dfb

datong-dfb is the adaptive Doppler filter bank of a two-beam airport
surveillance radar. It applies eight adaptive 8-tap filters to every
range cell of a slow-time stream, estimates each clutter region's
covariance from every fourth cell, and solves new MVDR weights in FP32
between CPIs. It is one flat sky130hd block with nine SRAM macros,
closed at 75 MHz at an end-of-life timing grade.

![layout after the ECO stage](runs/route_20/dfb_eco.png)

The grade gives the SRAMs, which have a typical view only, the 10% OCV
of any typical-only instance at every corner; at the slow corner on top
of the kit's slow-to-typical ratio and the aging, 1.637 x 1.10 x 1.08 =
1.945 late (constraints/grade.tcl, since 374fc9e). Before 374fc9e that
derate carried 5% OCV (1.856).

Route-20, `make signoff THREADS=8 SIGNOFF_FLAGS=--record` from a clean
clone of 374fc9e with an empty build folder, passed sign-off with that
grade (`SIGNOFF PASS dfb: 28 passed`; runs/route_20.rst). It is the flow
on main (route-19's: Booth multipliers and Kogge-Stone adders mapped for
area with only the floating-point unit mapped for delay, setup repair at
placement, antenna jumpers and diodes at global route, and release 1.1's
clock tree design). Every figure below, runs/signoff.csv and the
hand-off views come from route-20 unless a line names another run.
Route-20 has no tag.

Release 1.1 (f3d4759, tag v1.1, route-16) and release 1.0 (c106070, tag
v1.0, route-12) were signed off with the 5% SRAM derate at the slow
corner. Release 1.1's routed database was not kept, so its layout has
not been timed with the 10% derate. Its flow with the 10% derate
(route-20b, cec07dc on branch rel11-ocv) met every slack but failed
sign-off's tap check, because its ECO stage moved three tap cells
(below, under Open).

The block is still **not signed off** against the statement of work
(sections 5 and 7), which also asks that the project's own checks pass.
They miss three targets on route-20, as on every routed database before
it:

- clk skew 1.060 ns against 0.6 ns, and clk insertion delay 3.876 ns
  against 3.5 ns (ring_clk meets both, 0.469 ns and 2.491 ns);
- the share of clock trunk wire under the double-width rule, 75.62%
  against 100%.

Route-16 read 0.896 ns, 3.869 ns and 78.90%. Route-20's latest sinks
sit behind a clock repeater that the ECO stage's first round put on a
rib net and that the router laid mostly on met1 and met2, as on route-19
(runs/route_19.rst). Three clock tree designs have run to a routed
verdict (route-8, route-9, route-10), and each missed skew and insertion
by about the same. A fourth, split once at the band centre, was stopped
at the clock tree stage (clk 0.825 ns and 3.877 ns on placement
parasitics, runs/tree_4.rst): the plan's clock tree budget (section
Clock tree budget) finds that the grade's derates on five cell stages
below any split take 0.35 to 0.44 ns of the 0.6 ns, and we see no tree
that meets both limits with margin. The misses stay in signoff/pending
with what limits them (below, under Open), so `make signoff` exits
non-zero. The scan shift simulation, the third own check, passes.

## Targets

Figures from route-20 (runs/route_20.rst); bench figures are from the
workload run of its sign-off run. Route-16, release 1.1's run with the
5% SRAM derate, is given where it differs.

| target (statement of work, section 5) | limit | measured | run |
|---|---|---|---|
| setup slack, func, slow corner | >= 0 ns | +0.007 ns (+0.0072; route-16 +0.085 ns) | route-20 |
| hold slack, func and shift, every corner | >= 0 ns | +0.091 ns at the fast corner (+0.0915; route-16 +0.095 ns), the worst of both modes and all corners; reset removal met | route-20 |
| setup slack, shift | >= 0 ns | +13.391 ns (route-16 +12.886 ns) | route-20 |
| clock skew | <= 0.6 ns | clk 1.060 ns (missed; route-16 0.896 ns), ring_clk 0.469 ns | route-20 |
| insertion delay | <= 3.5 ns | clk 3.876 ns (missed; route-16 3.869 ns), ring_clk 2.491 ns | route-20 |
| transition, data | 1.0 ns | no pin over | route-20 |
| capacitance | Liberty | no pin over | route-20 |
| transition, clock | 0.5 ns; sign-off 150 ps at typical | 128.9 ps at typical at most, no pin over | route-20 |
| clock trunks under the double-width rule | 100% | 75.62% of the trunk length (missed; route-16 78.90%) | route-20 |
| antenna | no violation | none | route-20 |
| cycles per range cell | <= 32 | 32 | route-20 bench |
| latency, last beat to last output | <= 48 cycles | 26 | route-20 bench |
| solve cycles per region | <= 6,144 | 3,621 | route-20 bench |
| utilization | 46% | 47.9% routed | route-20 |
| die area | the frozen outline, 6.7688 mm2 | 3283.02 x 2061.76 um, met | route-20 |
| static IR drop per rail | <= 3% | 0.49% | route-20 |
| DRC and LVS | clean | no DRC error, LVS clean | route-20 |

Skew is that of scripts/clock_skew.tcl over pairs of register, latch
and macro clock pins joined by a data path, on sign-off's slow-corner
parasitics; the worst gate-enable pair is reported beside it (clk 1.222
ns at 5.102 ns of gating slack). The trunk share is that of
scripts/trunk_rule.tcl (doc/trunk_rule.rst).

## Size

The statement of work estimated about 37,000 placed cells. The RTL at
two lanes maps to 35,701 cells when Yosys maps it flat for area (`make
synth-area`), near that estimate, but the synthesis stage's netlist
mapped so (35,693 cells) missed setup by 22 ns at placement
(runs/route_18.rst, synth-a). The synthesis stage builds
Booth multipliers and Kogge-Stone adders, maps the solver's
floating-point unit for delay at the graded period and the rest for area
(flow/synth.tcl), and gives 42,627 cells, 2,677 of them buffers and
inverters. Release 1.1's synthesis mapped every path for delay and gave
56,818 cells, 8,083 of them buffers and inverters. Placement then
repairs setup on placed wires, so only the paths that need it are sized
up and buffered.

Route-20's placed design (374fc9e; runs/route_20.rst) holds 66,001
cells as sign-off counts them (taps and fill left out), and by
scripts/cell_classes.tcl: 42,273 synthesized, 9,945 placement and repair
buffers and other flow cells, 7,696 antenna diodes, 4,758 clock tree
cells, 1,280 hold cells and 49 tie cells; 0.655 mm2 of cell area and
152.4 mW on the workload (29.3 mW in the clock network). Route-19
(b59d8ac, the same flow with the 5% SRAM derate) held 66,148 cells.

Release 1.1's placed design held 79,536 cells as sign-off counts them
(taps and fill left out): 64,022 synthesized cells and resizer buffers,
7,843 antenna diodes, 6,488 clock tree cells (gate clones, taps, pads
and drivers), 1,134 hold cells and 49 tie cells (route-16). Nothing was
padded or cut to meet the estimate.

Four lanes are synthesized only (53,336 cells at 20b32bc, `make
synth-lanes4`): no four-lane layout and no top-level bench run of four
lanes exists.

Standard-cell area 0.655 mm2, 3.78 m of wire and 499,693 vias. Power on
the workload 152 mW, 108 mW of it in the SRAMs and 29 mW in the clock
network (route-20). Route-16: 0.686 mm2, 4.17 m of wire and 569,740
vias, 159 mW.

## RTL freeze

The RTL is frozen at commit 5cdaad2. It had stood unchanged since 5043e17
until a review case showed that a core reset made uncommitted ring writes
take effect (case R16 of the design review, failing bench run reset_core);
the fix changes one enable in rtl/dfb_cfg_xfer.sv. Later RTL changes need
a reason from a report, a review or a failing test. The outline was fixed
with the freeze: die 3283.02 x 2061.76 um (6.769 mm2), from a core sized
for 46% and an aspect ratio of 1.6 on the RTL before the R16 fix. The
die area is a goal of the locked limits (signoff/dfb.limits.toml). Route-6, the frozen RTL's first
routed run, still sized its core from the synthesized area; the frozen
RTL synthesizes 236 cells more, so it came out 0.46 um wider and missed
the goal. Since 2197d70 the floorplan keeps the frozen outline (the
frozen RTL's predicted utilization in it is 46.0%). Every run since
route-7 kept it and met the goal at sign-off; route-20 has 0.655 mm2 of
standard cells at 47.9% (route-16: 0.686 mm2 at 48.4%). From the freeze on, CI runs coverage with the
other function checks.

## What is closed and what is open

Closed:

- Specification (doc/plan.rst), interface (doc/interface.rst), design
  review table with both reviews (doc/design_review.rst) and integration
  notes.
- Bit-exact reference model and the fourteen test cases it writes.
- RTL of every unit at full size, with clock gates, wrappers and scan
  ports; frozen at 5cdaad2.
- Testbench: every bench run passes on the RTL and on the synthesized
  and final netlists (gatesim); coverage passes (98.6% of lines, 96.9%
  of branches) and every drawn mutant is caught (30 of 30, 20 of 20).
- Flow from synthesis to GDS, each stage a script with its database:
  scan stitching, designed clock tree, global route with repair, detailed
  route with antenna rounds, fill and GDS, the ECO stage and hand-off
  views. Since 20b32bc synthesis maps for area with Booth multipliers and
  Kogge-Stone adders and maps only the floating-point unit for delay,
  placement repairs setup, and global route puts a delay cell wherever
  hold repair stops (RSZ-0064). Since b59d8ac, antenna
  jumpers and diodes go in at global route with a 30% margin and the
  route stage's rounds repair at 30% (route-16's settings), and the clock
  tree stage has no optimize_mirroring step. Every stage after the clock tree times on the kit's via
  resistances, and the routed stages on the kit's extraction rules for
  each corner, which read sign-off's slack to the picosecond.
- The ECO stage, three rounds on the filled database: repeaters on the
  wires that the extraction shows slow, beside drivers over their
  capacitance limit and beside SRAM outputs over 95% of theirs (a buf_16
  on a net over 0.25 pF), slew, setup and hold repair (hold margin
  0.1 ns), routing of what changed, and a check (scripts/spef_check.py)
  that its extraction leaves no net cut apart. The first round alone
  also splits a clock gate whose output carries over 42 fF and puts a
  clkbuf_16 on a clock trunk net with a load over the 0.5 ns clock-path
  slew limit. The second round sets the clock tree's pads again on the
  extracted arrivals (flow/clock_balance.tcl), and the third makes no
  clock edits, so that its hold repair sees every clock change routed.
  It takes the trunk rule off for its incremental global route (GRT-0183
  without), runs antenna repair with `-allow_congestion` (DRT-0352
  without), leaves a net alone where the resizer stops on a held load
  (RSZ-3006), and routes again a net whose pin has no access point
  (DRT-1231). Each of these ran on route-7 or route-8. Since 20b32bc the
  stage runs up to two further rounds while its last round's own
  extraction reads negative setup or hold (flow/eco_extra.sh); the
  script was seen to stop on a summary it could not read and to start a
  further round on a negative one, with a stand-in for OpenROAD.
- The clock tree stage gives the trunk rule only to nets traced from the
  clock ports (since 6f13bea; route-7 gave it to 191 data nets too), and
  the ECO stage's balance gives it to the nets its pads make trunk nets
  (route-10: every trunk net under the rule).
- The grade gives the SRAMs 10% OCV at the slow corner on top of the
  corner ratio and the aging (374fc9e): route-20's sign-off applied
  `set_timing_derate -cell_delay -late 1.944540` to both SRAMs at the
  slow corner (its effective SDC), and every flow stage and own check
  takes the derate from the same script.
- Route-20, the run of 374fc9e, passes every sign-off check: setup, hold
  and reset removal in both modes at every corner, data and clock slew,
  capacitance, the die-area goal, equivalence, RTL match, structure,
  crossings, placement, grid, routing, antenna, power, IR drop, DRC and
  LVS; the scan shift simulation passes on the ECO stage's netlist. The
  lock check does not apply in a clone without the locked limits beside
  it, and the committed limits compare equal to the lock in the working
  checkout (`signoff run --only lock`, PASS). Route-9 (a clean run of
  b46123e), route-10b, route-12 (release 1.0), route-16 (release 1.1)
  and route-19 passed sign-off before it with the 5% SRAM derate.
- The clock nets that the clock tree stage and the ECO stage's balance
  make are named apart from their drivers (`_net`, since f3d4759), so
  the SPEF that the flow reads back keeps their wire (STA-1652).
  Route-16 gave no STA-1652 warning in any stage, where route-12 gave
  1,001 in the route stage and in the second ECO round's read-back and
  2,002 in the last round, which timed 1,437 to 2,297 clock nets on pin
  loads only.
- The ECO stage runs a round again from its input database where the
  resizer cannot build a net's tree from the global routes read back
  (RSZ-0074), with that net routed globally again first (c106070).
  Route-11, the clean run of f992efe, stopped there, and route-11b's
  retry in the same session left the path 0.011 ns short
  (runs/route_11.rst). Route-12's and route-16's last rounds ran again once, at net16424.
- ring_clk meets the skew and insertion limits (route-20: 0.469 ns and
  2.491 ns).
- The ECO stage's session gives each corner a mode of its own and reads
  the parasitics ahead of the constraints: on route-10 its last round
  read hold +0.099 ns where sign-off read +0.095 ns.
- The global route stage shifts cells whose met1 pin reaches just past
  an edge of the router's first-iteration boxes (runs/route_8_pin_access.rst):
  route-10, route-12 and route-16 met no DRT-1231 in any ECO round, where route-7 and route-8
  met one in every round and route-9 one in its last.
- The stage sessions share their set-up lines in flow/setup.tcl; the
  clock tree, corners, views and scan stages gave the same outputs before
  and after on route-9's databases at 8 threads.
- Hand-off views from route-20 by `make views`: a Liberty model and a
  SPEF at each corner (each corner in a session of its own), the LEF
  abstract, the SDC of both modes, the GDS and the netlist with and
  without supply pins. Read back by `make views-check`: the LEF matches
  the die and its 214 pins, both netlists match the layout's 66,010
  instances, every driven net of each SPEF is annotated, and
  filt_valid's arc in each model is within 0.1 ps of the block timed the
  same way (runs/route_20.rst). The models carry no grade derates, which
  a parent applies (doc/integration.rst). Sign-off does not judge the
  views.
- CI (`.ci/run`) from a clean clone of c106070: "6 passed, 0 failed" in
  1,023 s, at THREADS=4 beside route-12's detailed route and route-11c's
  sign-off; from a clean clone of 1391a8a (route-12's records on top of
  c106070): "6 passed, 0 failed" in 863 s on an idle machine; from a
  clean clone of 2ba27d3 (main's flow back to 1.0's, with the records
  of route-13 and route-14): "6 passed, 0 failed" in 880 s on an idle
  machine; from a clean clone of 03d133b (release 1.1's flow, f3d4759,
  with route-16's records): "6 passed, 0 failed" in 925 s on an idle
  machine, at THREADS=4.
- The plan's clock tree budget gives each stage's delay on route-12's
  routed database and on the fourth design at the clock tree stage, the
  derates' share of the worst pairs' skew and what is left for
  imbalance. The fourth design had a one-reviewer review with ten failing
  cases (doc/design_review.rst, T1 to T10).
- scripts/trunk_wire_diff.tcl compares every ruled net's rule and wire
  between two databases and fails on any difference (TRUNK_DIFF_BEFORE,
  TRUNK_DIFF_AFTER, and TRUNK_DIFF_EXCEPT for nets to leave out). It
  failed on route-12's second-round and final databases (3,101 of 3,522
  ruled nets differ, since every ECO round routes the trunk nets again)
  and on route-16's routed and final databases (2,601 differ), and
  passed on a database against itself. The flow does not call it.
- scripts/power_units.py splits sign-off's workload power by unit: each
  standard cell's power from sign-off's per-instance table goes to the
  unit in its name, or to the unit of the nearest named register or
  macro in the netlist, and the clock tree's cells form a row of their
  own. Its tests (tests/scripts) include tables that it must refuse.
  Since route-18 it counts the ring_clk trunk driver (ring_clk_trunk)
  with the clock tree, which its first form gave to the nearest
  register's unit; its test now holds that cell and failed on the first
  form.
- scripts/cell_classes.tcl counts a database's placed cells and their
  area by class (synthesized, placement and repair buffers and other
  flow cells, antenna diodes, clock tree, hold, tie), by instance name,
  and checks the clock tree class against a trace from the clock ports.
  It stops on a cell that no class takes: on route-18's routed database
  it first stopped on ring_clk_trunk, which its rules then took in.
- scripts/cross_hold.tcl times the worst shift-mode hold between and
  within the clock domains at the fast corner, one corner loaded, for
  the integration notes' clock table (route-20's figures). It was run on
  route-18's routed database and route-stage SPEF and on route-20's
  signed-off database, and fails on a missing input (seen with a SPEF
  that does not exist).
- CI from a clean clone of 20b32bc: "6 passed, 0 failed" in 727 s at
  THREADS=4, beside route-18's placement and clock tree stages.
- CI from a clean clone of 0964ef2 (20b32bc's flow with route-18's
  record and the scripts above): "6 passed, 0 failed" in 724 s at
  THREADS=4.
- CI from a clean clone of a1079b3 (b59d8ac's flow with route-19's
  record): "6 passed, 0 failed" in 807 s at THREADS=4, beside
  route-19b's ECO stage at eight threads.
- CI from a clean clone of c19f978 (374fc9e's flow with route-20's
  record): "6 passed, 0 failed" in 769 s at THREADS=4, beside
  route-20b's sign-off run.
- The trunk-rule report (doc/trunk_rule.rst) gives route-20's share
  (75.62%), route-16's (78.90%) and route-12's by
  layer and part of the tree, and sorts the off-rule wire on met1 and
  met2 into pin stubs, detours and runs: 61% of it is pin stubs of 5 to
  20 um and 26% runs over 20 um.

Open (the own checks' rows of signoff/pending, and what sign-off does not
judge):

- The ECO stage can move tap cells. Each round locks the cells that it
  does not change around its detailed placement and then sets every
  locked cell but the macros back to PLACED, the taps (LOCKED until
  then) included; the antenna repair after the round's detailed routing
  legalizes its diodes over all cells, and on route-20b it moved three
  taps off their rows in the second round, leaving 17 cells over 15 um
  from a tap (sign-off's placement check failed). Route-20's second
  round moved one tap, with no cell over the limit. Not fixed.
- Release 1.1's layout (route-16) has not been timed with the 10% SRAM
  derate, since its routed database was not kept; its flow with that
  derate (route-20b) met every slack (setup +0.087 ns, hold +0.098 ns)
  but failed on taps as above, and its own checks read clk skew 1.265
  ns, insertion 3.974 ns and trunk share 78.97%. Route-20, which passed,
  has no release tag, and its clk skew and trunk share are worse than
  route-16's.
- Route-19b's commit (80c3e59, branch r19b), which the run records
  name, is not in this repository; it differed from b59d8ac only in
  the global route stage's antenna margin (10% in place of 30%,
  runs/route_19.rst). Route-20b's commit, cec07dc, is on branch
  rel11-ocv.

- Release 1.2 (area and power recovery around 1.1's clock tree) is not
  made. Route-19 (b59d8ac) passed sign-off with fewer cells, less area
  and less power than route-16, but its clk skew (1.188 ns against
  0.896 ns), insertion delay (4.033 ns against 3.869 ns) and trunk
  share (75.94% against 78.90%) are worse (runs/route_19.rst). The
  latest sinks sit behind one of the first ECO round's nine clock
  repeaters, whose nets lie 70% on met1 and met2. The global router's
  incremental route lays such a new clock net mostly on met1 and met2
  whatever the order of the edits, and an antenna diode among its loads
  adds to that; giving the trunk nets the global route stage's ordering
  rule for that route changed nothing (a trial of the first round). Why
  the clock layer range does not hold there was not found. Route-19 did
  not reach the aim of at most 65,000 placed cells
  (66,148), and kept 7,516 antenna diodes (route-16: 7,843).
- Route-19's route stage took 3,914 s (route-18, with diodes only after
  detailed routing: 10,984 s). With a 10% margin at global route
  (route-19b) it took 7,081 s. The route stage's antenna rounds, at 30%
  with five iterations, put about 12 diodes on each net that they
  repair on route-19 (1,326 on 106 nets) and about 25 on route-19b
  (3,125 on 122 nets); fewer iterations or a smaller margin there have
  not been tried.
- The lane weight registers' half-period read path from the weight SRAMs,
  through a mux4_2 that the area mapping chose, is the setup limiter at
  global route (route-18's second launch: -0.583 ns left there). The
  clock tree stage now repeats exactly (route-19 and route-19b wrote one
  database), and route-19's global route repaired to 0.000 ns.
- A scan of route-16's final database found fanout-1 nets, such as
  net14287 with 756 um of met3, for which `check_antennas` reports the
  sink only on li1 and met1, so their met3 island may not be judged.
  Sign-off uses the same checker. No second checker has been run on
  them.
- ABC's mapping depends on the order of its input. One leftover step
  that changed no logic moved synth-d's netlist from 42,725 to 42,627
  cells and its global-route hold from +0.051 ns to -0.113 ns at one
  scan endpoint (runs/route_18.rst), so a change anywhere in synthesis
  can move the result by tens of picoseconds.
- The hold margins (0.1 ns at the clock tree stage and in the ECO
  rounds) stay as they were. The ECO round's own extraction and
  sign-off's agree endpoint by endpoint, so the ECO margin covers the
  round's own placement and reroute, whose loss has been measured once
  (0.064 ns on route-7).

- clk skew 1.060 ns and clk insertion delay 3.876 ns (route-20, against
  0.6 and 3.5 ns; route-16 0.896 and 3.869 ns, route-12 0.899 and 3.869
  ns, route-10b 0.842 and 3.848 ns). Three clock tree designs have run to a routed verdict:
  pads set on placement parasitics (route-8, 1.416 and 3.906 ns), the
  same with a balance on the extracted arrivals in the ECO stage
  (route-9, 0.852 and 3.806 ns), and rib repeaters at the clock tree
  stage with two trunk drivers (route-10, 0.853 and 3.863 ns). What
  limits them: a clkbuf_16 stage takes 0.45 to 0.6 ns at the slow corner
  with the grade, the tree needs five stages and pads from the trunk to
  the registers, each nanosecond of unshared clock path costs 0.18 ns of
  skew under the grade's derates, and in every design the ECO stage put
  clock repeaters on rib nets that routed to 1.5 to 2 times their
  estimate, whose groups set the late tail (runs/route_9.rst,
  runs/route_10.rst). The fourth design, split at the band centre, was
  stopped at the clock tree stage (runs/tree_4.rst), route-13's rib
  drivers spread along the spine left a later tail behind rib 5
  (1.243 and 4.034 ns), and timing every clock net with its wire
  (route-16) left the tree as it was.
- The trunk rule share, 75.62% on route-20 (78.90% on route-16, 78.89%
  on route-12, 79.06% on route-10b) against 100%. Of the wire off the rule on route-12, 61%
  is pin stubs:
  the taps' nets drop on met2 to each pad's input inside the pin's
  global-route cell, about 4 um a pin beyond the 5-um drop (route-10b). 26% is runs,
  mostly ribs leaving the rib drivers, which the clock tree stage stacks
  at the spine, so that up to 17 ribs share one column of global-route
  cells with about 7.5 met4 tracks and the router puts the rest on met2
  without a message. Two global-route trials did not hold up
  (runs/route_11.rst). Route-13's spread rib drivers read 82.13%, in a
  run that was worse in every other way. Keeping unchanged trunk wires in
  the ECO stage gave no higher share after a round (85.56% against
  85.55%), and the router cut one kept net apart (route-14,
  clk_rib_4_5_far_net): it reads a ruled wire back at the layer's own
  width and mends the notches this leaves around short jogs by routing
  pieces of the net again. Holding the unchanged trunk wires as special
  nets in a session of their own while the changed nets are routed, and
  splicing those routes back, has not been tried. Route-16's trunk wire
  differs between its routed and final databases on 2,601 ruled nets
  (scripts/trunk_wire_diff.tcl). See doc/trunk_rule.rst.
- The ECO rounds read their global routes back from the database's
  guides, and some nets come back without a route that joins all their
  pins: 84 warnings of a missing route to a pin (EST-0026) on route-11's
  second-round database. The resizer stops on such a net when it builds
  the net's tree (RSZ-0074); the rerun of c106070 routes the net globally
  again, which mended net16424, but a reset net of 24 pins (net14750)
  still missed a pin after that in a trial of route-11c, so a round that
  reaches such a net would stop. Why the guides read back so has not
  been found (runs/route_11.rst). The ECO rounds themselves never
  estimate parasitics from global routes (route-12's ECO logs hold no
  EST-0026). Estimating every net so on route-12's second-round database
  gave 84 warnings on 30 nets, 29 of them signal nets and one a leaf net
  of the ring_clk tree (clknet_4_9__leaf_ring_clk_trunk, missing
  clkload7/A). The rounds edit no net of the ring_clk tree.
- The ECO rounds' setup repair times a net that it changes with no wire:
  the rounds read their parasitics from SPEF alone, and the resizer then
  has no estimate for a changed net (EST-0027). Route-13's last round
  read -0.084 ns at u_solver.fail, put a repeater on that path, reported
  no setup violation (RSZ-0098), and missed by 0.254 ns at sign-off.
  Estimating every net from placement under the extraction lets the
  repair see such nets (4fbc649, branch eco-hybrid-2), but a placement
  estimate read the repeater's routed delay 0.18 to 0.25 ns short, its
  trial on route-13's databases still missed by 0.114 ns, and on a clean
  run (route-17) its second round came out 0.318 ns short where
  route-16's reached zero and its last round stopped with GRT-0703
  (runs/route_16.rst). The change is not taken; release 1.1's rounds
  keep the blind spot, which route-12 and route-16 passed through.
- flow/cts.tcl and scripts/trunk_rule.tcl each trace the clock network
  in their own code, so that the check does not lean on the flow.
- The clock tree stage's mirroring turns two wire buffers (wire19503 and
  wire19504 on route-9's scan database) S or FS when only the build
  folder's path or the text of the set-up scripts differs. The stage of
  50c3052 gave both orientations in two build folders. Its timing, skew
  and placement reports do not change, but a comparison of written DEF
  files must allow for it.

## Building

The repository builds from its own checkout with the installed tools:
the `signoff` command (the project's sign-off), Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy and
pytest, and the sky130A kit at `$PDK_ROOT` with OpenROAD-flow-scripts'
platform files at `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, tests of the project's scripts, `signoff run --only lock,design,bench,mutants,coverage`, the four-state check, the flow through global placement with its checks, and `signoff run --early` on that database |
| `make` | every result: synthesis to GDS, the ECO stage and the hand-off views (Liberty and SPEF at each corner, LEF abstract, SDC of both modes, GDS, netlists), then the floorplan check |
| `make views-check` | reads every hand-off view back against the ECO stage's database |
| `make synth-lanes4` | the four-lane synthesis for the sizing record |
| `make early` | the early sign-off run on the placed database |
| `make xcheck` | the four-state check of the control outputs after reset |
| `make gds` | scan, clock tree, global and detailed routing, fill and GDS |
| `make eco` | the ECO stage on the filled database: extraction, three rounds of repair and routing of the changes (clock repeaters, clock balance, then no clock edits) with an RC connectivity check each, up to two more while the last reads negative slack, fill and GDS (ECO_SPEF may name sign-off's slow parasitics) |
| `make signoff` | GDS, ECO, the whole sign-off run and the own checks (skew and insertion, trunk rule, scan shift); SIGNOFF_FLAGS=--record renews runs/signoff.csv |
| `make cases` | rewrites tests/cases from the model |

`build/` holds every result. THREADS (default 8) pins the thread count,
so runs repeat exactly.

## Layout

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; top `dfb` |
| tb/ | top-level testbench and the SRAM simulation models |
| model/ | reference model, case generator, seed table generator |
| tests/ | generated cases, the solver unit tests, the four-state check, tests of the project's scripts |
| constraints/ | grade set-up script and the SDC by mode |
| flow/ | Yosys and OpenROAD scripts, one a stage |
| scripts/ | floorplan, skew, trunk-rule, scan-shift, SPEF and view checks, the pin table, the worst-path excerpt and the power by unit of a sign-off run, and the CI driver |
| signoff/ | sign-off configuration and the specification's limits |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table, run records, layout pictures and report excerpts |
