Route 18: area and power recovery around release 1.1's clock tree
===================================================================

Release 1.1 (route-16) placed 79,536 cells against the statement of
work's estimate of about 37,000. Synthesis gave 56,818 of them, 8,083
buffers and inverters among them, because ABC mapped every path for
delay and buffered and sized the netlist before placement knew which
paths were long. Global routing then added 6,398 antenna diodes on a
30% ratio margin, and the route stage another 1,419. This run keeps
the RTL, the testbench and the clock tree's design as released and
changes where the flow spends cells.

The changes
-----------

* Synthesis builds multipliers as Booth-encoded trees and adders as
  Kogge-Stone carry-lookahead, and maps for area. Only the solver's
  floating-point unit (dfb_fma) is mapped for delay with release 1.1's
  ABC script. It is elaborated as a module of its own, kept apart
  through generic synthesis, mapped, and flattened into the rest.
* Placement repairs setup on placed wires at the slow corner with the
  grade (``repair_timing -setup``), after the slew and capacitance
  repair.
* Global routing inserts antenna jumpers only. Diodes go in after
  detailed routing, one repair iteration per round at a 10% ratio
  margin, where route-16 ran five iterations at 30%.
* The global-route slew margin is 35% (was 40%). The capacitance
  margin stays at 25%.
* Where hold repair stops without adding a buffer (RSZ-0064), each
  endpoint still short gets a delay cell at its pin. The ECO rounds
  did this already, and global routing now does the same.
* The ECO stage runs up to two further rounds while its last round's
  own routed extraction reads negative setup or hold
  (flow/eco_extra.sh).
* scripts/power_units.py splits the workload power by unit.

Findings behind the changes
---------------------------

**Synthesis.** The trials below show that mapping for area alone
leaves ripple-carry arithmetic that sizing on placed wires cannot
recover (-22 ns). With Booth multipliers and Kogge-Stone adders, no
path outside the floating-point unit missed by more than 0.05 ns after
setup repair at placement. The unit itself missed by 0.79 ns there,
and by 1.61 ns after repair at global route. Mapping that unit alone
for delay closes both gates.

**Antenna diodes.** With every diode of route-16's final database
disconnected, ``check_antennas`` found 323 violating nets (413 pins),
which had carried 1,615 diodes. The other 1,088 nets with diodes
(6,228 diodes) passed with none. The global routes misjudged the
detailed wires: 537 nets violated on route-16's guides with no margin,
and 221 of them still did after detailed routing. Long fanout-1 wires
on met3 took most diodes, because the repair adds up to eleven per sink
in each iteration (158 nets got exactly 11 or 22 at global route). The
detailed-route rounds, the ECO stage and sign-off all check with no
margin.

**Slew and capacitance margins.** On route-16, for the 3,640 nets
whose global-route slew estimate was above half its limit, the routed
slew grew by up to 34.9% (26.1% at the 99th percentile). For the 155
such nets by capacitance, growth reached 24.0%. Every routed pin over
a limit sat on a net that was already over the repair target at global
route. A bigger margin would not have reached those nets.

**Hold margin.** The final ECO round's own extraction and sign-off
agree endpoint by endpoint at the fast corner (19,025 of 19,962 func
endpoints within 1 fs, and no difference at the round's worst 200). So
the ECO margin of 0.1 ns covers only the round's own placement and
reroute after its repair, which this comparison cannot see. Route-7's
second round lost 0.064 ns there. From the clock tree stage's estimate
to sign-off, the worst 200 endpoints lost up to 0.089 ns, within the
stage's 0.1 ns margin. Both margins stay. The 1,134 hold cells of
route-16 came mostly from the clock tree stage (990).

Trials
------

Each trial ran ``make groute`` in a worktree of its own with an empty
build folder. Synth-a ran at eight threads and the others at four,
while route-16 ran at eight. Cells and area below leave out the 53,563
taps and the nine macros. Timing is the stage's own report at the slow
corner with the grade.

.. list-table:: Placement
   :header-rows: 1

   * - flow
     - synthesized cells
     - placed cells
     - cell area (um2)
     - setup WNS (ns)
     - setup TNS (ns)
   * - route-16
     - 56,818
     - 62,669
     - 517,604
     - +0.144
     - 0.000
   * - synth-a: area mapping
     - 35,693
     - 45,705
     - 494,088
     - -22.078
     - -1,631.396
   * - synth-b: Booth and Kogge-Stone, area mapping
     - 36,653
     - 46,041
     - 500,492
     - -0.791
     - -12.934
   * - synth-c: as synth-b, solver for delay
     - 49,473
     - 57,133
     - 519,178
     - +0.014
     - 0.000
   * - synth-d: as synth-b, floating-point unit for delay
     - 42,627
     - 51,076
     - 513,388
     - +0.099
     - 0.000

.. list-table:: Global route, on its own estimates
   :header-rows: 1

   * - flow
     - before repair, WNS / TNS (ns)
     - after repair, WNS / TNS (ns)
     - hold after repair (ns)
     - overflow
     - usage
     - wire length (um)
   * - route-16
     - -0.945 / -15.082
     - 0.000 / 0.000
     - +0.053
     - 0
     - 20.18%
     - 5,211,997
   * - synth-b
     - -1.944 / -185.239
     - -1.614 / -52.583
     - +0.063
     - 0
     - 17.22%
     - 4,450,762
   * - synth-c
     - -1.384 / -56.507
     - 0.000 / 0.000
     - +0.057
     - 0
     - 19.24%
     - 5,012,360
   * - synth-d, first run
     - -2.248 / -75.429
     - 0.000 / 0.000
     - -0.113
     - 0
     - 
     - 
   * - synth-d, with hold delay cells
     - -2.248 / -75.429
     - 0.000 / 0.000
     - +0.055
     - 0
     - 18.29%
     - 4,724,864

* Synth-a was stopped after placement. Its floating-point paths missed
  by 22 ns, the accumulator writes by up to 7.1 ns and the filter lanes
  by 3.2 ns.
* Synth-b was stopped after global route, where setup still missed by
  1.614 ns in the floating-point unit.
* Synth-c passed both gates but placed 6,057 more cells than synth-d,
  with more cell area than route-16, so it was not taken.
* Synth-d's first global route left one hold endpoint at -0.113 ns
  (u_solver.u_factor.g_word[11].value[12]$_DFF_P_/SCD, a scan path
  whose capture clock comes through rib 5_6), where hold repair
  stopped with RSZ-0064 and added nothing. With delay cells where
  repair stops, global route was run again from the same clock tree
  database, and two delay cells brought hold to +0.055 ns.
* An earlier form of synth-d carried a leftover step from synth-c's
  script that had no effect on the logic but changed the order of
  ABC's input. It mapped to 42,725 cells and passed both gates
  (placement +0.035 ns, global route hold +0.051 ns). ABC's result
  depends on that order, so the same RTL can land either side of a
  gate by a few tens of picoseconds.

Synth-d is the flow of this run, commit 20b32bc. The trials' scripts
are on branch r12.

Route-18
--------

Route-18 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean
clone of 20b32bc with an empty build folder. Its first launch ran into
the ECO stage's first round and was cut off there when its machine shut
down, and its build folder was lost with it. The run was started again
from a new clean clone. The figures below are the second launch's unless
a line names the first. CI ran beside the second launch from a clean
clone of 20b32bc at four threads and passed (6 passed, 0 failed, 727 s).

Both launches gave the same figures up to the clock tree stage:
synthesis 42,627 cells (synth-d's netlist), placement +0.099 ns with
TNS 0, and at the clock tree stage 1,181 hold buffers (route-16: 990)
and setup repair on 26 endpoints. From global route on they differ:

.. list-table:: Global route, on its own estimates
   :header-rows: 1

   * - launch
     - before repair, WNS / TNS (ns)
     - after repair, WNS / TNS (ns)
     - hold after repair (ns)
     - overflow
     - antenna nets after jumpers
   * - first
     - -1.907 / -73.544
     - -0.081 / -0.081
     - +0.056
     - 0
     - 604
   * - second
     - -2.138 / -75.989
     - -0.583 / -0.583
     - +0.005
     - 0
     - 594

Two launches of one commit at the same thread count thus came apart at
global route, and the trial synth-d, at four threads, read 0.000 ns
there. The global route stage itself repeats: run twice more at four
threads from the second launch's clock tree database, each gave the
second launch's figures exactly (-2.138 / -75.989 ns before repair,
-0.583 ns after, hold +0.005 ns, 594 antenna nets). So the launches'
clock tree databases differed, although their stages reported the same
figures. The stages before were run again at eight threads beside the
second launch: global placement and the placement stage's timing and
area reports came out the same as the launch's, and so did the scan
stage's database (every instance's master, location and orientation).
The clock tree stage, run again from that scan database, reported the
same figures (380 buffers in 195 nets, 26 setup endpoints, 1,181 hold
buffers, hold +0.051 ns) but flipped one register the other way
(u_solver.u_factor.g_word[9].value[10], R0 where the launch has MY).
One flipped register is enough to change every later stage. Two more
runs of the clock tree stage from the same scan database, each writing
its database also just before optimize_mirroring (the stage's last
placement step), gave the same database at that point and different ones after
it: the four runs of the stage differ from each other in the
orientation of one to three cells (the register above and two
repeaters beside each other), and nothing else. Two runs of the stage with
optimize_mirroring left out (a copy of the script, not committed) gave
the same database as each other, the one from before that step, and
the stage's report read hold +0.060 ns (+0.051 ns with the step). No
later stage has been run on it.

In the second launch the endpoint left after repair is
u_filter_bank.g_lane[1].u_lane.u_cmul.w[8] (RSZ-0062), where repair took
the stage from -1.862 ns to -0.584 ns and stopped. The gate as the trial
passed it was not met in either launch, and the run went on, because the
route stage and the ECO rounds repair setup again on routed wires and a
new launch would not have ended in the time left for it.

The paths behind that endpoint were read in a global route of the
second launch's database run again beside it for this purpose (without
the trunk rule, so its figures are not the stage's). There the worst
setup path of the lane-1 weight registers, weight1.u_macro to
u_filter_bank.g_lane[1].u_lane.u_cmul.w[14], reads +0.097 ns: the SRAM's
read port, clocked on the falling edge, leaves half a period, its
clock-to-output takes 1.42 ns, nine buffers on the wire to lane 1
take 2.83 ns, and a mux4_2 ahead of the register takes 1.23 ns at the
slow corner with the grade. Release 1.1's sign-off found its worst
fast-corner setup path on the same class (weight1.u_macro to
u_cmul.w[1]). Setup repair at global route can size the repeaters but
not restructure the mux, which the area mapping chose.

The second launch's route stage:

* Detailed routing took the design from 51,978 violations to none in 9
  iterations. The antenna check then found 682 nets over the rule, and
  the first round added 2,570 diodes at the 10% margin; its reroute
  reached none after 15 iterations. The second round found 77 nets and
  added 290 diodes, and its reroute needed 28 iterations. The third
  found 12 nets and added 38 diodes. Its reroute stood at 94 to 92
  violations (shorts on met1 and met2) from the 6th to the 9th
  iteration, each taking 15 to 17 minutes, with one worker on one tile
  for most of that time (its cpu time no more than its elapsed time),
  and reached none at the 12th. Two nets (two pins) were still over the
  antenna rule after the last round, for the ECO rounds to repair.
* The route stage took 10,984 s against route-16's 3,991 s. Its
  extraction read setup -0.841 ns (TNS -1.852 ns) and hold +0.009 ns,
  with 149 pins over the slew limit (up to 3.02 ns at wire22254/A, a
  long-wire repeater) and 9 over the capacitance limit.

The first launch's route stage, for comparison:

* Detailed routing took the design from 51,889 violations to none. The
  antenna check then found 584 nets (716 pins) over the rule, and the
  first round added 2,552 diodes at the 10% margin. The second found 65
  nets and added 378 diodes, and its reroute needed 22 iterations, the
  last ten at 2 to 5 minutes each with 100 to 200 shorts on met1 left,
  before it reached none. The third found 20 nets and added 151 diodes,
  and its reroute reached none after 13 iterations. Five nets were
  still over the rule after the last round, for the ECO rounds to
  repair. Route-16's rounds added 1,419 diodes to the 6,398 of global
  route, and each reroute converged within 13 iterations.
* The route stage took 9,026 s against route-16's 3,991 s. Its
  extraction read setup -0.276 ns (TNS -0.878 ns) and hold +0.040 ns,
  where route-16's read -0.064 ns (TNS -0.099 ns) and +0.059 ns. The
  first ECO round's own extraction read the same setup before its
  repair, and hold -0.096 ns.

The ECO stage of the second launch:

* The first round's extraction read the route stage's figures (setup
  -0.841 ns, TNS -1.852 ns, hold +0.009 ns). The round put 34 repeaters
  on 34 slow nets, split 2 clock gates and added 8 clock repeaters,
  after which setup repair on the round's estimates went from -0.323 ns
  on 7 endpoints to +0.078 ns by upsizing 16 cells, and hold repair added
  8 buffers (+0.101 ns). It changed, added or moved 79 cells and routed
  1,882 nets again, which reached no violations after 11 iterations
  (about 28 minutes). Its antenna check then found 10 nets and added 21
  diodes, and that reroute went from 1,518 violations to 78 (shorts and
  spacing on met1 to met3) in 5 iterations and stayed at 78 for the
  next, which took 21 minutes with one worker on one tile. It then fell
  to 1 by the 19th iteration and stood at 1 up to the 43rd, where the
  run was stopped.

Where route-18 stands
---------------------

The second launch was stopped at 18:25 on 2026-12-26, 5 hours and 5
minutes after it started, in the first ECO round's antenna reroute. The
rest of the ECO stage (two more rounds, and up to two further ones
while a round reads negative slack, each with its own antenna rounds),
fill, GDS and the sign-off run could not have ended in the time left.
Sign-off has not run on it, so none of the figures that the
release needs (sign-off's verdict, its cells, area and workload power,
the clock figures, the views) exist for route-18. Release 1.2 is not
made, and release 1.1 (f3d4759, route-16) stays the release.

Cells at the second launch's route stage, by scripts/cell_classes.tcl on
its routed database, beside route-16's final database. Route-16's figures
come from an earlier count by instance name whose script was not kept,
so the borders between its classes may differ; its route-stage database
was not counted.

.. list-table::
   :header-rows: 1

   * - class
     - route-18, route stage
     - route-16, final
   * - synthesized
     - 42,273
     - 46,153
   * - resizer and other flow cells
     - 9,877
     - 17,869
   * - antenna diodes
     - 2,898
     - 7,843
   * - clock tree
     - 4,151
     - 6,488
   * - hold
     - 1,219
     - 1,134
   * - tie
     - 49
     - 49
   * - placed cells
     - 60,467
     - 79,536 (sign-off)
   * - cell area, without taps and fill (um2)
     - 634,824
     - 686,401 (sign-off)

The ECO stage adds clock pads, repeaters, hold cells and diodes, so the
route stage's count is not the count that sign-off would make, and the
two columns are not a before-and-after pair.

Not checked, and weaknesses
---------------------------

* Congestion at placement was not read on its own. Each trial's global
  route of the same placement stands in (overflow and usage above).
* The trials ran at four threads and route-18 at eight. Both of
  route-18's launches missed the global-route gate that the trial had
  passed (-0.081 ns and -0.583 ns on one endpoint, against 0.000 ns),
  and the run went on. Two launches at eight threads came apart at
  global route. That stage repeats exactly from one database, and the
  stages up to scan did too, but optimize_mirroring at the end of the
  clock tree stage flips one to three cells differently in each run
  from one database. The flow therefore does not repeat exactly at a
  fixed thread count; placement also runs optimize_mirroring, and
  repeated in the one check made of it.
* Diodes after detailed routing cost routing time. Each antenna round
  is a detailed route again, and the route stage took 2.3 times
  route-16's in the first launch and 2.8 times in the second, where the
  last reroute spent about 50 minutes on under 100 shorts. A single round
  before detailed routing at no margin, or jumpers after it, has not
  been tried.
* The route stage's extraction read 149 pins over the slew limit in the
  second launch, up to three times the limit on long-wire repeaters'
  nets, where the global route's repair had left none over its target.
  Where those nets' wires went has not been read.
* The clock tree stage added 191 more hold buffers than route-16's at
  the same 0.1 ns margin. Why has not been analysed.
* The unit split of power rests on names and on the nearest register.
  A buffer between two units goes to the one found first.
* A scan of route-16's final database found fanout-1 nets, such as
  net14287 with 756 um of met3, for which ``check_antennas`` reports the
  sink only on li1 and met1. No second checker has been run on them.
