# datong-dfb

datong-dfb is the adaptive Doppler filter bank of a two-beam airport
surveillance radar. It applies eight adaptive 8-tap filters to every
range cell of a slow-time stream, estimates each clutter region's
covariance from every fourth cell, and solves new MVDR weights in FP32
between CPIs. It is one flat sky130hd block with nine SRAM macros,
closed at 75 MHz at an end-of-life timing grade.

![routed layout](runs/route_3/dfb_routed.png)

The block is **not signed off**. It is routed to a GDS that passes the
kit's DRC and LVS decks, and the first whole sign-off run (route-3) passed
25 of its checks. It failed on setup (-0.929 ns on solver operand reads),
shift-mode hold and reset removal, data slew, clock-pin slew, and on
unbuffered ports. Clock skew and insertion still miss their limits.
The flow fixes for these are committed and have not yet completed a
routed run. Open items stand in signoff/pending.

## Targets

Figures from route-3, commit 153385c (flow to detailed route, finish
script of 5498d17), by `signoff run signoff/dfb.toml -D stage=final`
and the project's own checks on that database; the clock-tree study
cts-3 used placement parasitics. Bench figures are from the workload run
of the same sign-off run. The runs are described in runs/.

| target (statement of work, section 5) | limit | measured | run |
|---|---|---|---|
| setup slack, func, slow corner | >= 0 ns | -0.929 ns, 19 endpoints (missed) | route-3 |
| hold slack, func, slow and fast | >= 0 ns | +0.010 ns slow, +0.091 ns fast | route-3 |
| setup slack, shift | >= 0 ns | +12.102 ns | route-3 |
| hold slack, shift | >= 0 ns | -1.460 ns, 210 endpoints (missed) | route-3 |
| clock skew | <= 0.6 ns | clk 1.597 ns, ring_clk 0.889 ns, own check on sign-off's slow parasitics (missed); clk 0.848 ns, ring_clk 0.592 ns with the new tree on placement parasitics | route-3, cts-3 |
| insertion delay | <= 3.5 ns | clk 5.082 ns, ring_clk 3.052 ns, own check (missed); clk 3.417 ns with the new tree on placement parasitics | route-3, cts-3 |
| transition, data | 1.0 ns | 1,124 pins over at the slow corner (missed) | route-3 |
| transition, clock | 0.5 ns; sign-off 150 ps at typical | 485 ps at typical (missed) | route-3 |
| clock trunks under the double-width rule | 100% | 83.1% of the trunk length (missed) | route-3 |
| cycles per range cell | <= 32 | 32 | route-3 bench |
| latency, last beat to last output | <= 48 cycles | 26 | route-3 bench |
| solve cycles per region | <= 6,144 | 3,621 | route-3 bench |
| utilization | 46% | 47.1% routed | route-3 |
| static IR drop per rail | <= 3% | 0.44% | route-3 |
| DRC and LVS | clean | clean | route-3 |

Skew and insertion are those of scripts/clock_skew.tcl over every
register and macro clock pin; sign-off's own figures, over registers
only, are 1.213 ns and 4.047 ns on route-3.

Lane count 2. Synthesized cells 56,582 at two lanes; 76,426 placed cells
with taps, 0.600 mm2 of standard cells. Power on the workload 138 mW,
108 mW of it in the SRAMs.

## RTL freeze

The RTL is frozen at commit 5cdaad2. It had stood unchanged since 5043e17
until a review case showed that a core reset made uncommitted ring writes
take effect (R16 in doc/design_review.rst, failing bench run reset_core);
the fix changes one enable in rtl/dfb_cfg_xfer.sv. Later RTL changes need
a reason from a report, a review or a failing test. The outline is fixed
with the freeze: die 3283.02 x 2061.76 um (6.769 mm2, core 3262.78 x
2040.00 um), from a core sized for 46% and an aspect ratio of 1.6, with a
routed standard-cell area of 0.600 mm2 on route-3 (the RTL before the
R16 fix; no routed run of the frozen RTL yet). The die area is a goal in
signoff/dfb.toml. From this freeze on, CI runs coverage with the other
function checks.

## What is closed and what is open

Closed:

- Specification (doc/plan.rst), interface (doc/interface.rst), design
  review table (doc/design_review.rst) and integration notes.
- Bit-exact reference model and the fourteen test cases it writes.
- RTL of every unit at full size, with clock gates, wrappers and scan
  ports; frozen.
- Testbench: all twelve runs pass on the RTL and on the synthesized and
  final netlists (gatesim); coverage passes (98.6% of lines, 96.9% of
  branches) and every drawn mutant is caught (30 of 30, 20 of 20).
- Flow from synthesis to GDS, each stage a script with its database:
  scan stitching, designed clock tree, global route, detailed route with
  antenna rounds, fill and GDS, and an ECO stage. The hand-off views
  stage (flow/views.tcl) has run once, at the slow corner on route-3's
  filled database (Liberty, SPEF, LEF abstract and SDC written); the
  typical and fast corners have not run.
- On route-3: equivalence, RTL match, structure, placement, grid,
  routing, antennas, power, IR drop, DRC and LVS pass at sign-off; the
  scan shift simulation passes on the final netlist.

Open:

- Setup at the slow corner, shift hold and reset removal, data slew,
  clock-pin slew and port buffers, as above. The flow now buffers every
  port, keeps shift-mode hold and reset removal in its own timing, and
  repairs with a slew margin for the antenna diodes (runs/route_3.rst);
  no routed run has shown the result yet.
- Clock skew and insertion. The tree of cts-3 meets insertion and the
  ring clock's skew on placement parasitics; clk skew stays near 0.85 ns,
  set by the gate delay that every clock-gate enable check counts as
  skew. Below 0.6 ns needs enables registered beside their gates, an RTL
  change after the freeze.
- The trunk rule share (83.1%).
- The ECO stage: its first run stopped in the detailed router
  (DRT-1010); the revised script, which routes the design again after an
  edit, has not run.
- runs/signoff.csv, which a whole run with --record writes.
## Building

The repository builds from its own checkout with the installed tools:
the `signoff` command (the project's sign-off), Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy and
pytest, and the sky130A kit at `$PDK_ROOT` with OpenROAD-flow-scripts'
platform files at `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,mutants,coverage`, the four-state check, the flow through global placement with its checks, and `signoff run --early` on that database |
| `make` | every result: synthesis to GDS, the ECO stage and the hand-off views (Liberty and SPEF at each corner, LEF abstract, SDC), then the floorplan check |
| `make synth-lanes4` | the four-lane synthesis for the sizing record |
| `make early` | the early sign-off run on the placed database |
| `make xcheck` | the four-state check of the control outputs after reset |
| `make gds` | scan, clock tree, global and detailed routing, fill and GDS |
| `make eco` | the ECO stage on the filled database (ECO_SPEF may name sign-off's slow parasitics) |
| `make signoff` | GDS, ECO, the whole sign-off run and the own checks (skew and insertion, trunk rule, scan shift) |
| `make cases` | rewrites tests/cases from the model |

`build/` holds every result. THREADS (default 8) pins the thread count,
so runs repeat exactly.

## Layout

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; top `dfb` |
| tb/ | top-level testbench and the SRAM simulation models |
| model/ | reference model, case generator, seed table generator |
| tests/ | generated cases, the solver unit tests, the four-state check |
| constraints/ | grade set-up script and the SDC by mode |
| flow/ | Yosys and OpenROAD scripts, one a stage |
| scripts/ | floorplan check and the CI driver |
| signoff/ | sign-off configuration and the specification's limits |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table, run records, layout pictures and report excerpts |
