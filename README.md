# datong-dfb

datong-dfb is the adaptive Doppler filter bank of a two-beam airport
surveillance radar. It applies eight adaptive 8-tap filters to every
range cell of a slow-time stream, estimates each clutter region's
covariance from every fourth cell, and solves new MVDR weights in FP32
between CPIs. It is one flat sky130hd block with nine SRAM macros,
closed at 75 MHz at an end-of-life timing grade.

![layout after the ECO stage](runs/route_9/dfb_eco.png)

The block is **not signed off**. The statement of work (sections 5 and
7) accepts it only when one `make signoff` from a clean checkout of one
commit gives `SIGNOFF PASS` and the project's own checks pass. Route-9,
`make signoff THREADS=8 SIGNOFF_FLAGS=--record` from a clean clone of
b46123e with an empty build folder, gave `SIGNOFF PASS dfb: 28 passed`,
the first single clean run to do so. Its own checks still miss:

- clk skew 0.852 ns and clk insertion delay 3.806 ns against 0.6 ns and
  3.5 ns (ring_clk meets both, 0.463 ns and 2.693 ns);
- the share of clock trunk wire under the double-width rule, 80.0%
  against 100%.

`make signoff` therefore exits non-zero. The commits after b46123e
(listed under Open) have not run in a full flow.

## Targets

Figures from route-9: the flow of b46123e from synthesis to the ECO
stage and the whole sign-off run of `make signoff` in a clean clone
(runs/route_9.rst). Route-8 is given where it shows the change. Bench
figures are from the workload run of the same sign-off run.

| target (statement of work, section 5) | limit | measured | run |
|---|---|---|---|
| setup slack, func, slow corner | >= 0 ns | +0.051 ns (route-8 +0.071 ns) | route-9 |
| hold slack, func and shift, every corner | >= 0 ns | +0.115 ns at the fast corner, the worst of both modes and all corners; reset removal met | route-9 |
| setup slack, shift | >= 0 ns | +13.042 ns | route-9 |
| clock skew | <= 0.6 ns | clk 0.852 ns (missed; route-8 1.416 ns), ring_clk 0.463 ns (route-8 0.642 ns) | route-9 |
| insertion delay | <= 3.5 ns | clk 3.806 ns (missed; route-8 3.906 ns), ring_clk 2.693 ns | route-9 |
| transition, data | 1.0 ns | no pin over | route-9 |
| capacitance | Liberty | no pin over | route-9 |
| transition, clock | 0.5 ns; sign-off 150 ps at typical | 124.2 ps at typical at most, no pin over | route-9 |
| clock trunks under the double-width rule | 100% | 80.0% of the trunk length (missed; route-8 83.4% by the same check) | route-9 |
| antenna | no violation | none | route-9 |
| cycles per range cell | <= 32 | 32 | route-9 bench |
| latency, last beat to last output | <= 48 cycles | 26 | route-9 bench |
| solve cycles per region | <= 6,144 | 3,621 | route-9 bench |
| utilization | 46% | 48.3% routed | route-9 |
| die area | the frozen outline, 6.7688 mm2 | 3283.02 x 2061.76 um, met | route-9 |
| static IR drop per rail | <= 3% | 0.50% | route-9 |
| DRC and LVS | clean | no DRC error, LVS clean | route-9 |

Skew is that of scripts/clock_skew.tcl over pairs of register, latch
and macro clock pins joined by a data path, on sign-off's slow-corner
parasitics; the worst gate-enable pair is reported beside it (clk 1.106
ns at 7.596 ns of gating slack). The trunk share is that of
scripts/trunk_rule.tcl (doc/trunk_rule.rst).

Lane count 2. Synthesized cells 56,818 at two lanes; 78,327 placed
cells with taps, 0.678 mm2 of standard cells, 4.16 m of wire and 565,135
vias. Power on the workload 154 mW, 108 mW of it in the SRAMs.

## RTL freeze

The RTL is frozen at commit 5cdaad2. It had stood unchanged since 5043e17
until a review case showed that a core reset made uncommitted ring writes
take effect (case R16 of the design review, failing bench run reset_core);
the fix changes one enable in rtl/dfb_cfg_xfer.sv. Later RTL changes need
a reason from a report, a review or a failing test. The outline was fixed
with the freeze: die 3283.02 x 2061.76 um (6.769 mm2), from a core sized
for 46% and an aspect ratio of 1.6 on the RTL before the R16 fix. The
die area is a goal in signoff/dfb.toml. Route-6, the frozen RTL's first
routed run, still sized its core from the synthesized area; the frozen
RTL synthesizes 236 cells more, so it came out 0.46 um wider and missed
the goal. Since 2197d70 the floorplan keeps the frozen outline (the
frozen RTL's predicted utilization in it is 46.0%). Route-7 and route-8
kept it and met the goal at sign-off; route-8 has 0.670 mm2 of standard
cells at 48.1%. From the
freeze on, CI runs coverage with the other function checks.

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
  views. Every stage after the clock tree times on the kit's via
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
  (DRT-1231). Each of these ran on route-7 or route-8.
- The clock tree stage gives the trunk rule only to nets traced from the
  clock ports (since 6f13bea; route-7 gave it to 191 data nets too).
- Route-9, one clean `make signoff` of b46123e, passes every sign-off
  check (route-8 did too, from a build folder put together from two
  runs): setup, hold and reset removal in both modes at every corner, data and clock slew, capacitance, the
  die-area goal, equivalence, RTL match, structure, crossings,
  placement, grid, routing, antenna, power, IR drop, DRC and LVS; the
  scan shift simulation passes on the ECO stage's netlist.
- ring_clk meets the skew and insertion limits on route-9 (0.463 ns and
  2.693 ns), after the ECO stage's clock balance.
- Route-7 (runs/route_7.rst) reached a verdict on its own databases with
  the ECO stage of d7099b0: setup met, hold -0.014 ns on 2 scan-data
  pins and one SRAM pin at 27.97 fF, which 5da8e3f and 2689040 then
  fixed.
- Hand-off views by `make views`: a Liberty model and a SPEF at each
  corner, the LEF abstract, the SDC of both modes, the GDS and the
  netlist with and without supply pins. `make views-check` reads each
  back (scripts/views_check.tcl, scripts/netlist_check.py): on route-8's
  ECO database the LEF matches the database's size and 214 pins, both
  netlists match its connections, every driven net of each SPEF is
  annotated, and filt_valid's arc in each model is within 0.1 ps of the
  block timed the same way (runs/views_route8.rst). The models carry no
  grade derates, which a parent applies (doc/integration.rst). Sign-off
  does not judge the views.
- CI (`.ci/run`) from a clean clone of f01868e: "6 passed, 0 failed" in about 1,190 s.

Open (the own checks' rows of signoff/pending, and what sign-off does not
judge):

- clk skew 0.852 ns and clk insertion delay 3.806 ns (route-9, against
  0.6 and 3.5 ns). The ECO stage's balance brought the groups together
  (route-8: 1.416 and 3.906 ns), but the groups behind its seven clock
  repeaters on the long ribs stay late: those rib drivers carry 0.3 to
  0.42 pF to taps up to 1,300 um from the spine and reach 0.69 ns of
  slew. Moving the drivers out along the rib or the spine above the
  scratch macro, tried at the clock tree stage, moved the load or the
  delay elsewhere (runs/route_9.rst).
- The trunk rule share, 80.0% on route-9 against 100% (88.7% after its
  route stage). The global route stage's order rule put the long ribs on
  met3 and met4 (ribs 95.0% after the route stage), but the detailed
  router's short met1 and met2 paths near pins remain, and the ECO
  stage's rerouting of every trunk net in each of its three rounds adds
  more (taps 84.2% before it, 75.1% after). The balance's pads in front
  of SRAM clock pins left nine clk_macro nets as trunk nets without the
  rule; f3a8e82 gives them the rule and has not run yet
  (doc/trunk_rule.rst, runs record "Trunk wire on met1 and met2").
- The ECO stage routes every trunk net again in each round (a fault of
  route-5 without it), so each round moves clock arrivals.
- The ECO stage read hold 0.02 to 0.07 ns below sign-off on route-7 and
  route-8. Its extraction equals sign-off's on every net of route-8's ECO
  database at both corners. The difference came from its session, where
  the fast corner carried the slow corner's derates and the port budgets
  took a reference register chosen before the parasitics were read.
  flow/corners.tcl now gives each corner a mode of its own and reads the
  parasitics first. On route-8's ECO database the stage then reads
  sign-off's worst setup and hold at both corners (see the plan, section
  Timing grade, for what stays apart). A trial of route-8's second ECO
  round with it added 5 hold buffers where route-8's round added 28, and
  read setup +0.070 ns and hold +0.104 ns, as did one-corner sessions with
  sign-off's constraints on its database. No full run and no sign-off run
  has used it yet.
- The router finds no access point on ring_out_data[8]'s reset pin in
  every ECO round of route-7 and route-8 (DRT-1231), and the stage
  routes that net again each time. The pin's met1 bar reaches 55 nm
  past an edge of the router's first-iteration boxes, and the net's
  kept wire ends on that edge (runs/route_8_pin_access.rst). The global
  route stage now shifts such cells by a site or two; no build has run
  through it yet, so the ECO stage keeps its retry.
- The hand-off views were built from route-8's ECO database by the
  recipe's commands; `make views` has not run on route-9.
- Commits after b46123e that no full run has used: the corners session
  per scene, the cell shift at the router's box edges (route-9's last ECO
  round still retried a DRT-1231, on u_cov_est.entry_addr[0]), the
  clock tree helpers in one file, the pads' trunk rule, and the set-up
  lines that the stage sessions share in flow/setup.tcl.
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
| `make eco` | the ECO stage on the filled database: extraction, three rounds of repair and routing of the changes (clock repeaters, clock balance, then no clock edits) with an RC connectivity check each, fill and GDS (ECO_SPEF may name sign-off's slow parasitics) |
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
| scripts/ | floorplan, skew, trunk-rule, scan-shift, SPEF and view checks, the pin table and the worst-path excerpt of a sign-off run, and the CI driver |
| signoff/ | sign-off configuration and the specification's limits |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table, run records, layout pictures and report excerpts |
