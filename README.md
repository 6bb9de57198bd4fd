# datong-dfb

datong-dfb is the adaptive Doppler filter bank of a two-beam airport
surveillance radar. It applies eight adaptive 8-tap filters to every
range cell of a slow-time stream, estimates each clutter region's
covariance from every fourth cell, and solves new MVDR weights in FP32
between CPIs. It is one flat sky130hd block with nine SRAM macros,
closed at 75 MHz at an end-of-life timing grade.

![layout after the ECO stage](runs/route_26/dfb_eco.png)

## Status

The run of record is route-26, `make signoff THREADS=8
SIGNOFF_FLAGS=--record` from a clean clone of f35ffac with an empty
build folder (runs/route_26.rst). Its sign-off read `SIGNOFF PASS dfb: 28
passed`. Every figure below, runs/signoff.csv and the hand-off views come
from route-26 unless a line names another run. Route-26 has no tag. The
flow at f35ffac is the flow on main; later commits change records and
documents only.

The block is not signed off against the statement of work (sections 5
and 7), which also asks that the project's own checks pass. Three of
them miss their limits. They stay in signoff/pending with route-26's
figure and what limits them, so `make signoff` exits non-zero.

| own check | limit | route-26 | listed figure |
|---|---|---|---|
| clk skew (scripts/clock_skew.tcl) | 0.6 ns | 0.781 ns | at most 0.896 ns |
| clk insertion delay (scripts/clock_skew.tcl) | 3.5 ns | 3.533 ns | at most 3.869 ns |
| clock trunk wire under the double-width rule (scripts/trunk_rule.tcl) | 100% | 82.30% | at least 78.90% |
| clock-pin transition, slow corner, both modes (scripts/clock_transition.tcl) | 0.5 ns | no pin over, worst clk_tap_80/A 0.4267 ns | met |

ring_clk meets both clock limits (0.467 ns and 2.502 ns). The scan
shift simulation, the fifth own check, passes.

The grade (constraints/grade.tcl) gives the SRAMs, which have a typical
view only, the 10% OCV of a typical-only instance at every corner. At
the slow corner it comes on top of the kit's slow-to-typical ratio and
the aging, 1.637 x 1.10 x 1.08 = 1.945 late.

Releases 1.0 (tag v1.0) and 1.1 (tag v1.1) were signed off under an
earlier grade with less OCV on the SRAMs at the slow corner, and neither
layout has been signed off under the present one.

## Targets

Bench figures are from the workload run of route-26's sign-off run.

| target (statement of work, section 5) | limit | route-26 |
|---|---|---|
| setup slack, func, slow corner | >= 0 ns | +0.087 ns |
| hold slack, func and shift, every corner | >= 0 ns | +0.098 ns (fast corner, the worst of both modes and all corners), reset removal met |
| setup slack, shift | >= 0 ns | +13.421 ns |
| clock skew | <= 0.6 ns | clk 0.781 ns (missed), ring_clk 0.467 ns |
| insertion delay | <= 3.5 ns | clk 3.533 ns (missed), ring_clk 2.502 ns |
| transition, data | 1.0 ns | no pin over |
| capacitance | Liberty | no pin over |
| transition, clock | 0.5 ns, sign-off 150 ps at typical | 129.9 ps at typical at most (sign-off); at the slow corner no pin over 0.5 ns in either mode, worst clk_tap_80/A 0.4267 ns (scripts/clock_transition.tcl) |
| clock trunks under the double-width rule | 100% | 82.30% of the trunk length (missed) |
| antenna | no violation | none |
| cycles per range cell | <= 32 | 32 |
| latency, last beat to last output | <= 48 cycles | 26 |
| solve cycles per region | <= 6,144 | 3,621 |
| utilization | 46% | 48.0% routed |
| die area | the frozen outline, 6.7688 mm2 | 3283.02 x 2061.76 um, met |
| static IR drop per rail | <= 3% | 0.51% |
| DRC and LVS | clean | no DRC error, LVS clean |

Skew is that of scripts/clock_skew.tcl over pairs of register, latch
and macro clock pins joined by a data path, on sign-off's slow-corner
parasitics. The worst gate-enable pair is reported beside it (clk
1.132 ns at 4.135 ns of gating slack). The trunk share is
that of scripts/trunk_rule.tcl (doc/trunk_rule.rst).

## Size

The statement of work estimated about 37,000 placed cells. The RTL at
two lanes maps to 35,701 cells when Yosys maps it flat for area (`make
synth-area`), but a netlist mapped so misses setup by 22 ns at
placement (runs/route_18.rst). The synthesis stage therefore builds
Booth multipliers and Kogge-Stone adders, maps the solver's
floating-point unit for delay at the graded period and the rest for
area (flow/synth.tcl), and gives 42,627 cells, 2,677 of them buffers and
inverters. Placement repairs setup on placed wires, so only the paths
that need it are sized up and buffered.

Route-26's placed design holds 66,430 cells as sign-off counts them
(taps and fill left out). By scripts/cell_classes.tcl they are 42,273
synthesized cells, 9,973 placement and repair buffers and other flow
cells, 7,375 antenna diodes, 5,434 clock tree cells, 1,326 hold cells
and 49 tie cells. Standard-cell area is 0.660 mm2, with 3.80 m of wire
and 499,466 vias. Power on the workload is 155.3 mW, 108.2 mW of it in
the SRAMs and 32.1 mW in the clock network. Nothing was padded or cut
to meet the estimate.

Four lanes are synthesized only (53,336 cells, `make synth-lanes4`). No
four-lane layout and no top-level bench run of four lanes exists.

## RTL freeze

The RTL is frozen at commit 5cdaad2. A later RTL change needs a reason
from a report, a review or a failing test. The outline was fixed with
the freeze at 3283.02 x 2061.76 um (6.769 mm2), from a core sized for
46% and an aspect ratio of 1.6, and the floorplan keeps it. The die area
is a goal of the locked limits (signoff/dfb.limits.toml). CI runs
coverage with the other function checks.

## What is closed and what is open

Closed:

- Specification (doc/plan.rst), interface (doc/interface.rst), design
  review table (doc/design_review.rst) and integration notes
  (doc/integration.rst).
- Bit-exact reference model and the fourteen test cases it writes.
- RTL of every unit at full size, with clock gates, wrappers and scan
  ports.
- Testbench. Every bench run passes on the RTL and on the synthesized
  and final netlists (gatesim), coverage passes (98.6% of lines, 96.9%
  of branches) and every drawn mutant is caught (30 of 30, 20 of 20),
  with the bench's check that SOLVE_CYCLES reads 64 after power-on
  (route-26's sign-off run).
- Flow from synthesis to GDS, each stage a script with its database.
  Synthesis maps for area except the floating-point unit, placement
  repairs setup, scan is stitched by location, and the clock tree stage
  builds the designed trunk, spine, ribs and taps and gives the trunk
  rule to every net traced from the clock ports. A rib net whose way to
  its taps crosses a macro gets its rib repeater halfway along the way
  round the macro, and a group with taps on both sides of such a macro
  gets two rib repeaters, one for each side. Global routing repairs
  slew, setup and hold, puts a delay cell wherever hold repair stops
  (RSZ-0064), and inserts antenna jumpers and diodes with a 30% margin.
  The route stage repairs antennas in up to three rounds. Every stage
  after the clock tree times on the kit's via resistances, and the
  routed stages on the kit's extraction rules for each corner.
- Wherever the flow routes globally after the clock tree stage (global
  routing, antenna repair and the ECO rounds), the trunk nets carry a
  rule of default width and spacing that keeps them first in layer
  assignment, their guide runs on met1 and met2 are then moved to met3
  and met4, and the trunk rule goes back on for detailed routing.
- The ECO stage, three rounds on the filled database with a check
  (scripts/spef_check.py) that each round's extraction leaves no net
  cut apart. The first round puts repeaters on wires that the extraction
  shows slow, splits a clock gate whose output carries over 42 fF and
  puts a clkbuf_16 on a trunk net with a load over the 0.5 ns clock-path
  slew limit (beside a macro where its halfway point falls on one). It
  also routes again the signal nets along the met3 and met4 runs of each
  trunk net that a round adds or changes. The second sets the clock tree's pads again on the
  extracted arrivals (flow/clock_balance.tcl), and the third makes no
  clock edits, so that its hold repair sees every clock change routed.
  Each round repairs slew, setup and hold (hold margin 0.1 ns) and
  routes what changed. Up to two further rounds follow while the last
  reads negative setup or hold (flow/eco_extra.sh). A round moves only
  the cells that it adds or resizes, and taps and macros stay fixed
  (no tap moved in route-23's three rounds).
- Route-26 passes every sign-off check: setup, hold and reset removal
  in both modes at every corner, data and clock slew as sign-off holds
  them, capacitance, the die-area goal, equivalence, RTL match,
  structure, crossings, placement, grid, routing, antenna, power, IR
  drop, DRC and LVS, and the bench on both netlists (gatesim). The scan
  shift simulation passes on the ECO stage's netlist. The lock check
  does not apply in a clone without the locked limits beside it, and the
  committed limits compare equal to the lock in the working checkout
  (`signoff run --only lock`, PASS).
- Hand-off views from route-26 by `make views`: a Liberty model and a
  SPEF at each corner (each corner in a session of its own), the LEF
  abstract, the SDC of both modes, the GDS and the netlist with and
  without supply pins. `make views-check` reads them back and passed
  (the LEF matches the die and its 214 pins, both netlists match the
  layout's 66,439 instances, every driven net of each SPEF is annotated,
  and filt_valid's arc in each model is within 0.1 ps of the block timed
  the same way). The models carry no grade derates, which a parent
  applies (doc/integration.rst). Sign-off does not judge the views.
- CI (`.ci/run`) from a clean clone of f35ffac: "6 passed, 0 failed" in
  about 13 minutes at THREADS=4.
- Scripts beside the flow, which the flow does not call, each seen to
  fail on a bad input: scripts/trunk_wire_diff.tcl (every ruled net's
  rule and wire between two databases), scripts/power_units.py
  (sign-off's workload power by unit), scripts/cell_classes.tcl (placed
  cells and area by class) and scripts/cross_hold.tcl (shift-mode hold
  between and within the clock domains at the fast corner).
  scripts/pin_table.tcl writes the integration notes' pin table.
- The flow holds no hand-written ECO or metal patch.

Open (the own checks' rows of signoff/pending, and what sign-off does
not judge):

- clk skew 0.781 ns and insertion delay 3.533 ns against 0.6 ns and
  3.5 ns. The latest sinks are cells_m1[11], bounds[24] and bounds[89]
  (3.533 ns), and the worst pair launches at u_filter_bank.beat_tap[0]
  (3.427 ns) and captures at u_filter_bank.u_ingest.count[0] (2.646 ns). By the plan's clock tree budget the
  grade's derates on five clkbuf_16 stages below any split take 0.35 to
  0.44 ns of the 0.6 ns, each stage takes 0.45 to 0.6 ns at the slow
  corner, and we see no tree that meets both limits with margin.
- Trunk share 82.30% against 100%. The route stage leaves 85.56%; after
  the ECO rounds 67% of the wire off the rule is the detailed router's
  pin stubs of 5 to 20 um, most on the taps' nets (78.55% on the rule)
  and on the nets of the balance's pads (22.45%). See doc/trunk_rule.rst.
- Releases 1.0 and 1.1 have not been signed off under the present
  grade. Their routed databases were not kept.
- The run records of route-19b name commit 80c3e59, which is not in
  this repository. It differed from b59d8ac only in the global route
  stage's antenna margin (runs/route_19.rst).
- The lane weight registers' half-period read path from the weight
  SRAMs, through a mux4_2 that the area mapping chose, limits setup at
  global route.
- `check_antennas` reports the sink of some fanout-1 nets only on li1
  and met1, so a met3 island on such a net may not be judged (net14287
  with 756 um of met3 on route-16's final database). Sign-off uses the
  same checker, and no second checker has been run.
- ABC's mapping depends on the order of its input, so a change anywhere
  in synthesis can move the result by tens of picoseconds
  (runs/route_18.rst, synth-d).
- The hold margins (0.1 ns at the clock tree stage and in the ECO
  rounds) cover the rounds' own placement and reroute, whose loss has
  been measured once (0.064 ns, runs/route_7.rst).
- The ECO rounds read their global routes back from the database's
  guides, and some nets come back without a route that joins all their
  pins (EST-0026). The resizer stops on such a net (RSZ-0074), and the
  round then runs again with the net routed globally again first
  (flow/eco_round.sh). A net that still misses a pin after that would
  stop the round (net14750 in a trial on route-11's databases,
  runs/route_11.rst).
- The ECO rounds' setup repair times a net that it changes with no
  wire, since the rounds read their parasitics from SPEF alone
  (EST-0027). A repeater that it adds can leave a violation that only
  the next extraction shows, which the further rounds of
  flow/eco_extra.sh repair.
- flow/cts.tcl and scripts/trunk_rule.tcl each trace the clock network
  in their own code, so that the check does not lean on the flow.
- The clock tree stage's mirroring can turn two wire buffers S or FS
  when only the build folder's path or the text of the set-up scripts
  differs. Timing, skew and placement do not change, but a comparison of
  written DEF files must allow for it.

## Known issues

- Sign-off holds clock pins to 150 ps at the typical corner and every
  pin to 1.0 ns at the slow one, but not clock paths to the SDC's
  0.5 ns. scripts/clock_transition.tcl, run by `make signoff`, reads
  every clock pin at the slow corner on sign-off's parasitics in both
  modes against 0.5 ns and names each pin over. On route-26 no pin is
  over; the slowest are the taps of two rib 5 nets that go round the
  scratch SRAM (clk_tap_80/A 0.4267 ns, on clk_rib_5_4_far_net), whose
  global routes depend on the other nets in the band above that macro.
- flow/clock_slew.tcl, which routed slow clock nets again after each ECO
  round, is out of the flow and runs at 251d832.
- Other things the bench cannot show: the solver's extra reads of the
  closed covariance bank (a read enable of load_valid alone) change only
  the SRAM's pins and the held word, never a port, and SOLVE_CYCLES after
  a trained solve is printed as a figure and bounded by the 6,144-cycle
  goal, not checked exactly (3,621). No case writes COMMIT bit 1, so the
  clear of the sticky bits and SOLVE_CYCLES is not exercised.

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
| `make signoff` | GDS, ECO, the whole sign-off run and the own checks (skew and insertion, trunk rule, clock-pin transition, scan shift); SIGNOFF_FLAGS=--record renews runs/signoff.csv |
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
| doc/ | specification, interface, design review, integration notes, trunk-rule report |
| runs/ | run table, run records, layout pictures and report excerpts |
