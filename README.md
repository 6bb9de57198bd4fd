# datong-dfb

datong-dfb is the adaptive Doppler filter bank of a two-beam airport
surveillance radar. It applies eight adaptive 8-tap filters to every
range cell of a slow-time stream, estimates each clutter region's
covariance from every fourth cell, and solves new MVDR weights in FP32
between CPIs. It is one flat sky130hd block with nine SRAM macros,
closed at 75 MHz at an end-of-life timing grade.

![routed layout](runs/route_6/dfb_routed.png)

The block is **not signed off**. The frozen RTL is routed (route-6),
repaired by the ECO stage, filled and streamed to a GDS that passes the
kit's DRC and LVS decks, all by make with nothing built by hand. The
whole sign-off run on it ended SIGNOFF OPEN: 25 checks passed, and the
four that did not are each on signoff/pending: setup at the slow corner
(-0.050 ns on one endpoint), data slew and capacitance (27 pins up to
1.062 ns, 3 SRAM dout pins), clock-pin slew at typical (151.9 ps on 8
pins against 150), and the die-area goal (0.46 um wider than the outline
fixed at the freeze). Clock skew, insertion delay and the trunk rule
also miss their targets by the project's own checks.

Route-7, `make signoff` from a clean clone of 1949679, was the first
routed run on the frozen outline. It routed and filled with no overflow
and no router violation, but its ECO stage stopped in the first round
(RSZ-3006, then DRT-1231 after the first fix), so it has no sign-off
verdict. The ECO stage at e46593a carries fixes for both stops and the
clock edits below; it has not run through on route-7, and the figures
below stay route-6's (runs/route_7.rst).

## Targets

Figures from route-6: the flow of commits 8c5ad88 to 173cd8d from
synthesis to the ECO stage, and `make signoff SIGNOFF_FLAGS=--record` at
0a6ac50 (the whole sign-off run and the project's own checks on the ECO
stage's database). Route-5 is given where it shows the change. Bench
figures are from the workload run of the same sign-off run. The runs are
described in runs/ (runs/route_6.rst for this one).

| target (statement of work, section 5) | limit | measured | run |
|---|---|---|---|
| setup slack, func, slow corner | >= 0 ns | -0.050 ns on 1 endpoint (missed; -1.052 ns on 12 before the ECO stage, route-5 -1.107 ns) | route-6 |
| hold slack, func and shift, every corner | >= 0 ns | +0.108 ns at the fast corner, the worst of both modes and all corners; reset removal met (route-5: shift hold -0.120 ns, ring_rst_n removal -0.689 ns) | route-6 |
| setup slack, shift | >= 0 ns | +12.436 ns | route-6 |
| clock skew | <= 0.6 ns | clk 1.156 ns, ring_clk 0.636 ns (missed; route-5 1.499 and 0.798 ns) | route-6 |
| insertion delay | <= 3.5 ns | clk 3.623 ns (missed), ring_clk 2.692 ns (route-5 4.132 and 3.700 ns) | route-6 |
| transition, data | 1.0 ns | 27 pins over at the slow corner, at most 1.062 ns (missed; route-5 296) | route-6 |
| capacitance | Liberty | 3 SRAM dout pins over at the slow corner, weight2 dout0[31] at 55.1 fF against 27.6 (missed) | route-6 |
| transition, clock | 0.5 ns; sign-off 150 ps at typical | 151.9 ps at typical on 8 pins (missed; route-5 176 ps on 22) | route-6 |
| clock trunks under the double-width rule | 100% | 88.7% of the trunk length (missed; route-5 85.0%) | route-6 |
| antenna | no violation | none (route-5: one net) | route-6 |
| cycles per range cell | <= 32 | 32 | route-6 bench |
| latency, last beat to last output | <= 48 cycles | 26 | route-6 bench |
| solve cycles per region | <= 6,144 | 3,621 | route-6 bench |
| utilization | 46% | 48.1% routed | route-6 |
| static IR drop per rail | <= 3% | 0.49% | route-6 |
| DRC and LVS | clean | no DRC error, LVS clean | route-6 |

Skew and insertion are those of scripts/clock_skew.tcl over every
register and macro clock pin, on sign-off's slow-corner parasitics;
sign-off's own figures, over registers only, are a skew of 0.942 ns and
a latency of 2.753 ns.

Lane count 2. Synthesized cells 56,818 at two lanes; 77,134 placed
cells with taps, 0.668 mm2 of standard cells. Power on the workload
152 mW, 108 mW of it in the SRAMs.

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
frozen RTL's predicted utilization in it is 46.0%); no routed run has
been made with it yet. Route-7 (runs/route_7.rst) kept the frozen outline
from a clean clone but reached no sign-off verdict. Route-6 has 0.668 mm2
of standard cells. From the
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
- Since 35c7687 to e46593a the ECO stage also splits a clock gate whose
  output carries over 42 fF, puts a clkbuf_16 on a clock trunk net with
  a load over the 0.5 ns clock-path slew limit, runs antenna repair with
  `-allow_congestion` (it stopped on DRT-0352 in a trial without), leaves
  a net alone where the resizer stops on a held load (RSZ-3006), and
  routes again a net whose pin has no access point (DRT-1231). Only the
  first of these fixes has run on route-7, and none through a whole
  round of it; the RSZ-3006 handling and the clock edits ran in a trial
  on route-6's ECO database, the DRT-1231 handling has not run.
- The ECO stage: repeaters on the wires that the extraction shows slow
  and beside drivers over their capacitance limit, slew, setup and hold
  repair, routing of what changed, and a check (scripts/spef_check.py)
  that its extraction leaves no net cut apart. On route-6 one round took
  setup from -1.052 to -0.050 ns and data slew from 100 pins to 27; a
  second round, run by hand on that database, read setup met, no
  capacitance miss and 4 slew misses on one clock rib net by its own
  extraction (no sign-off run on it). The Makefile now runs both rounds;
  the second round's commands were run by hand on the first round's
  output with the same result, and the recipe as a whole has not run
  through make.
- `make signoff` ran end to end on route-6 (it rebuilt nothing after
  `make gds` and `make eco`): the whole sign-off run and the own checks.
- On route-6: equivalence, RTL match, structure, crossings, placement,
  grid, routing, antenna, power, IR drop, DRC and LVS pass at sign-off,
  and so do hold and reset removal in both modes at every corner; the
  scan shift simulation passes on the ECO stage's netlist.
- Hand-off views of route-6 at all three corners by `make views`: a
  Liberty model and a SPEF for each corner from that corner's cell
  Liberty and extraction rules, the LEF abstract and the written SDC.
  Sign-off does not judge them. Their first run on route-6 wrote models
  with no wire in them, since the timer sees an extraction only once its
  SPEF is read back; flow/views.tcl now reads it back (clk-to-output of
  filt_valid at typical 1.95 ns, against 1.23 ns without wire).
- CI from a clean clone of 2197d70: "6 passed, 0 failed" in 1,044 s.

Open (signoff/pending):

- Setup at the slow corner: one endpoint of the solver's operand-A read
  at -0.050 ns after the ECO stage's one round (met after the second
  round by hand, by the stage's own extraction).
- Data slew on 27 pins (at most 1.062 ns) and capacitance on 3 SRAM dout
  pins (after the second round by hand: 4 slew pins on one clock rib
  net, which the repeater rule leaves alone, and no capacitance miss).
- Clock-pin slew at typical on the 8 registers of one gate clone
  (151.9 ps against 150); the ECO stage now splits such a gate, with no
  sign-off run on it yet.
- The die-area goal: route-6 predates the floorplan that keeps the
  frozen outline; route-7 keeps it but has no sign-off verdict.
- The ECO stage at e46593a has not run through on any database, and no
  `make signoff` from a clean checkout has reached a verdict on the
  frozen outline.
- The clock tree stage gives the trunk rule to data nets between two
  clkbuf_2 wire buffers of the placer (193 on route-7); the fix in
  flow/cts.tcl needs a whole rebuild and is not made.
- Clock skew and insertion delay. Skew stays above 1 ns when routed: the
  enable checks of the clock gates set much of it, and enables registered
  beside their gates would be an RTL change. The far rib drivers of the
  clk spine carry up to 0.63 pF of trunk wire, and their taps then take
  1.1 ns; a repeater on the long ribs would shorten insertion.
- The trunk rule share. The worst rib nets carry their off-rule wire on
  met2 and met1, outside guides that lie on met3 and met4; the global
  route stage plans them with the rule off (reasoning from wire and
  guide lengths, not tested).
- Repeated set-up code between flow/cts.tcl, flow/corners.tcl,
  flow/session.tcl and flow/views.tcl.

## Building

The repository builds from its own checkout with the installed tools:
the `signoff` command (the project's sign-off), Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy and
pytest, and the sky130A kit at `$PDK_ROOT` with OpenROAD-flow-scripts'
platform files at `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, tests of the project's scripts, `signoff run --only lock,design,bench,mutants,coverage`, the four-state check, the flow through global placement with its checks, and `signoff run --early` on that database |
| `make` | every result: synthesis to GDS, the ECO stage and the hand-off views (Liberty and SPEF at each corner, LEF abstract, SDC), then the floorplan check |
| `make synth-lanes4` | the four-lane synthesis for the sizing record |
| `make early` | the early sign-off run on the placed database |
| `make xcheck` | the four-state check of the control outputs after reset |
| `make gds` | scan, clock tree, global and detailed routing, fill and GDS |
| `make eco` | the ECO stage on the filled database: extraction, two rounds of repair and routing of the changes with an RC connectivity check each, fill and GDS (ECO_SPEF may name sign-off's slow parasitics) |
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
| scripts/ | floorplan, skew, trunk-rule, scan-shift and SPEF checks, and the CI driver |
| signoff/ | sign-off configuration and the specification's limits |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table, run records, layout pictures and report excerpts |
