# datong-dfb

datong-dfb is the adaptive Doppler filter bank of a two-beam airport
surveillance radar. It applies eight adaptive 8-tap filters to every
range cell of a slow-time stream, estimates each clutter region's
covariance from every fourth cell, and solves new MVDR weights in FP32
between CPIs. It is one flat sky130hd block with nine SRAM macros,
closed at 75 MHz at an end-of-life timing grade.

![placed layout](runs/place/dfb_placed.png)

The block is **not signed off**. The RTL, testbench and model are
complete, and the design is placed and meets the placement timing bar.
Scan chains are stitched and a designed clock tree is built, but it
misses its skew and insertion limits, and detailed routing has not
converged yet, so there is no GDS and no whole sign-off run. Open items
stand in signoff/pending.

## Targets

Placement figures are from place-1 at commit 1630b25, clock-tree
figures from cts-2 at commit e2e9b7f, bench figures from the workload run
at 1630b25 (the RTL has not changed since 5043e17). The runs are
described in runs/.

| target (statement of work, section 5) | limit | measured | run |
|---|---|---|---|
| setup slack, func, slow corner | >= 0 ns | +1.039 ns placed, ideal clocks | place-1 |
| hold slack, slow corner | >= 0 ns | +0.210 ns placed, ideal clocks | place-1 |
| hold slack, fast corner, func | >= 0 ns | +0.075 ns after the clock tree, no parasitics | cts-2 |
| setup slack, func, after the clock tree | >= 0 ns | +0.461 ns, no parasitics | cts-2 |
| setup slack, shift mode | >= 0 ns | not measured | |
| clock skew | <= 0.6 ns | clk 1.488 ns, ring_clk 0.909 ns (missed) | cts-2 |
| insertion delay | <= 3.5 ns | clk 4.349 ns (missed), ring_clk 2.541 ns | cts-2 |
| transition, data and clock | 1.0 / 0.5 ns | no violation after placement repair | place-1 |
| clock trunks under the double-width rule | 100% | not measured | |
| cycles per range cell | <= 32 | 32 | bench workload |
| latency, last beat to last output | <= 48 cycles | 26 | bench workload |
| solve cycles per region | <= 6,144 | 3,621 | bench workload |
| utilization | 46% | 45.8% placed | place-1 |
| static IR drop per rail | <= 3% | not measured | |

Lane count 2. Synthesized cells 56,591 at two lanes (71,326 at four);
placed cells 62,029 without taps (115,592 with them).

## What is closed and what is open

Closed:

- Specification (doc/plan.rst), interface (doc/interface.rst), design
  review table (doc/design_review.rst) and integration notes.
- Bit-exact reference model and the eleven test cases it writes.
- RTL of every unit at full size, with clock gates, wrappers and scan
  ports.
- Testbench: all twelve runs pass on the RTL; coverage and mutants pass
  their bars (five survivors, listed in runs/function.rst).
- Flow through placement, with the grade set-up script, SDC for the func
  and shift modes, floorplan check, and the early sign-off run, which
  passes (PARTIAL, its best verdict).
- Scan stitching into eight chains of 988 and 989 flops with four lockup
  latches, and the scripts for the clock tree, routing, finish, ECO and
  `make signoff`, with the own skew and insertion, trunk-rule and scan
  shift checks (each seen to fail on a bad input).

Open:

- Clock skew and insertion delay (runs/cts_2.rst). The worst pairs are
  clock-gate enable checks, which may call for enables registered on the
  free clock, an RTL change.
- Detailed routing, which stopped at 58,085 violations after three
  iterations with the logic packed into the middle of the band
  (runs/route_2.rst gives the plan), and so fill, GDS and the ECO stage.
  The ECO script has not completed a run.
- The whole `signoff run` in both modes, gate-level simulation,
  equivalence, crossings, power and IR drop, DRC and LVS.
- The trunk-rule share and the scan shift simulation on a final netlist.
- The SRAM LEFs carry no antenna gate area, so nets into the macros are
  not protected by the flow's antenna repair yet.
- RTL freeze and the outline's goal on die area.
- The five surviving mutants (runs/function.rst).

## Building

The repository builds from its own checkout with the installed tools:
the `signoff` command (the project's sign-off), Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy and
pytest, and the sky130A kit at `$PDK_ROOT` with OpenROAD-flow-scripts'
platform files at `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,mutants`, the four-state check, the flow through global placement with its checks, and `signoff run --early` on that database |
| `make` | synthesis, floorplan, power grid and placement, then the floorplan check |
| `make synth-lanes4` | the four-lane synthesis for the sizing record |
| `make early` | the early sign-off run on the placed database |
| `make xcheck` | the four-state check of the control outputs after reset |
| `make gds` | scan, clock tree, routing and finish (does not complete yet) |
| `make signoff` | GDS, the whole sign-off run and the own checks |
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
