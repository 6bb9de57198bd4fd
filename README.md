# datong-dfb

datong-dfb is the adaptive Doppler filter bank of a two-beam airport
surveillance radar. It applies eight adaptive 8-tap filters to every
range cell of a slow-time stream, estimates each clutter region's
covariance from every fourth cell, and solves new MVDR weights in FP32
between CPIs. It is one flat sky130hd block with nine SRAM macros,
closed at 75 MHz at an end-of-life timing grade.

![routed layout](runs/route_5/dfb_routed.png)

The block is **not signed off**. It is routed to a GDS that passes the
kit's DRC and LVS decks, and the latest whole sign-off run (route-5)
passed every check but four: setup at the slow corner (-1.107 ns on 14
endpoints), shift-mode hold and reset removal, data slew on long-wire
buffers and antenna diodes, clock-pin slew on 22 ring-clock pins, and one
antenna net. Clock skew, insertion delay and the trunk rule also miss
their targets by the project's own checks. Open items stand in
signoff/pending.

## Targets

Figures from route-5 (flow of commits 5498d17 and 901b30c, sign-off from
a checkout of 7d449fb, RTL before the R16 fix) by `signoff run
signoff/dfb.toml -D stage=final` and the project's own checks on that
database; route-3 is given where it shows the change. Bench figures are
from the workload run of the same sign-off run. The runs are described
in runs/.

| target (statement of work, section 5) | limit | measured | run |
|---|---|---|---|
| setup slack, func, slow corner | >= 0 ns | -1.107 ns, 14 endpoints (missed; route-3 -0.929 ns before the SRAM views were scaled to the slow corner) | route-5 |
| hold slack, func, slow and fast | >= 0 ns | +0.159 ns slow, +0.039 ns fast | route-5 |
| setup slack, shift | >= 0 ns | +11.004 ns | route-5 |
| hold and removal, shift | >= 0 ns | hold -0.120 ns on 6 endpoints, ring_rst_n removal -0.689 ns on 15 (missed; route-3 -1.460 ns on 210) | route-5 |
| clock skew | <= 0.6 ns | clk 1.499 ns, ring_clk 0.798 ns (missed) | route-5 |
| insertion delay | <= 3.5 ns | clk 4.132 ns, ring_clk 3.700 ns (missed; route-3 clk 5.082 ns) | route-5 |
| transition, data | 1.0 ns | 296 pins over at the slow corner (missed; route-3 1,124) | route-5 |
| transition, clock | 0.5 ns; sign-off 150 ps at typical | 176 ps at typical on 22 pins (missed; route-3 485 ps on 6,906) | route-5 |
| clock trunks under the double-width rule | 100% | 85.0% of the trunk length (missed) | route-5 |
| cycles per range cell | <= 32 | 32 | route-5 bench |
| latency, last beat to last output | <= 48 cycles | 26 | route-5 bench |
| solve cycles per region | <= 6,144 | 3,621 | route-5 bench |
| utilization | 46% | 48.1% routed | route-5 |
| static IR drop per rail | <= 3% | 0.49% | route-5 |
| DRC and LVS | clean | no DRC error, LVS clean | route-5 |

Skew and insertion are those of scripts/clock_skew.tcl over every
register and macro clock pin, on sign-off's slow-corner parasitics;
sign-off's own figures, over registers only, are a skew of 1.485 ns and
a latency of 3.168 ns.

Lane count 2. Synthesized cells 56,582 at two lanes; 77,689 placed
cells with taps, 0.668 mm2 of standard cells. Power on the workload
151 mW, 108 mW of it in the SRAMs.

## RTL freeze

The RTL is frozen at commit 5cdaad2. It had stood unchanged since 5043e17
until a review case showed that a core reset made uncommitted ring writes
take effect (case R16 of the design review, failing bench run reset_core);
the fix changes one enable in rtl/dfb_cfg_xfer.sv. Later RTL changes need
a reason from a report, a review or a failing test. The outline is fixed
with the freeze: die 3283.02 x 2061.76 um (6.769 mm2, core 3262.78 x
2040.00 um), from a core sized for 46% and an aspect ratio of 1.6, with a
routed standard-cell area of 0.668 mm2 on route-5 (0.600 mm2 on route-3
with the earlier clock tree), both from the RTL before the R16 fix; the
frozen RTL has no routed run yet. The die area is a goal in
signoff/dfb.toml. From this freeze on, CI runs coverage with the other
function checks.

## What is closed and what is open

Closed:

- Specification (doc/plan.rst), interface (doc/interface.rst), design
  review table with both reviews (doc/design_review.rst) and integration
  notes.
- Bit-exact reference model and the fourteen test cases it writes.
- RTL of every unit at full size, with clock gates, wrappers and scan
  ports; frozen at 5cdaad2.
- Testbench: all twelve runs pass on the RTL and on the synthesized and
  final netlists (gatesim); coverage passes (98.6% of lines, 96.9% of
  branches) and every drawn mutant is caught (30 of 30, 20 of 20).
- Flow from synthesis to GDS, each stage a script with its database:
  scan stitching, designed clock tree, global route with repair, detailed
  route with antenna rounds, fill and GDS, hand-off views and an ECO
  stage. The views stage has run once, at the slow corner on route-3's
  filled database; the typical and fast corners have not run.
- On route-5: equivalence, RTL match, structure, crossings, placement,
  grid, routing, power, IR drop, DRC and LVS pass at sign-off; every port
  has a buffer; the scan shift simulation passes on the final netlist.

Open (signoff/pending):

- Setup at the slow corner: the solver's operand-A read from the factor
  words (-1.107 ns) and, with the SRAM views scaled to the slow corner,
  the half-cycle SRAM reads (-0.360 ns).
- Shift-mode hold on 6 endpoints and ring_rst_n removal in shift.
- Data slew and capacitance on long-wire buffers and antenna diodes, and
  clock-pin slew on the ring_out registers.
- One antenna net after three antenna rounds.
- Clock skew and insertion delay. The tree of cts-3 halved the clock-pin
  slew misses and cut clk insertion by 0.95 ns, but skew stays near
  1.5 ns when routed. The enable checks of the clock gates set much of
  it; enables registered beside their gates would be an RTL change.
- The trunk rule share (85.0%).
- The ECO stage: its first run stopped in the detailed router
  (DRT-1010); the revised script, which routes the design again after an
  edit, has not run, so no run yet has gone through `make signoff` end to
  end.
- A routed run of the frozen RTL (route-5 predates the R16 fix).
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
