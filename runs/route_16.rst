Route 15 to 17: release 1.0's tree with clock nets named apart, and ECO rounds that estimate the nets they change
==================================================================================================================

Route-13 (runs/route_13.rst) carried two changes at once, clock nets
named apart from their drivers (STA-1652) and rib drivers spread along
the spine, and came out worse than route-12. Its worst clk pairs lay
behind rib 5's spread drivers, and it failed setup by 0.254 ns at
u_solver.fail after its last ECO round's setup repair had reported no
violation. These runs take the naming change alone, on release 1.0's
tree, and then add a fix for the ECO rounds' blind spot that route-13
showed.

Every run here was ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in
a fresh clone with an empty build folder.

* Route-15 (2dff74e): the naming change and a first form of the ECO
  change. It was stopped in global route, 16 minutes in, once that form
  of the ECO change had stopped on route-13's filled database (below);
  nothing of it is used.
* Route-16 (f3d4759): release 1.0's flow with clock nets named apart.
* Route-17 (4fbc649): route-16's flow with the ECO change below.

Route-16 started 39 minutes before route-17, and the two ran side by
side at eight threads each until route-17 stopped in its last ECO round.
A trial of the ECO change on route-13's databases ran at four threads
beside them, at the lowest priority. Route-16 passed sign-off with no
figure of the statement of work, section 5, worse than route-12's
beyond half a picosecond of slack, and its commit, f3d4759, is release
1.1. Route-17 stopped in its last ECO round, and the ECO change stays
on branch eco-hybrid-2 (4fbc649).

The ECO change
--------------

The ECO rounds read each corner's extraction as SPEF and time on it.
When the resizer changes a net it drops the net's parasitics, and with
no estimate to fall back on it times the net with no wire (EST-0027,
"no estimated parasitics. Using wire load models"). Route-13's last
round read setup -0.084 ns at u_solver.fail before its edits. The
round's rule put a repeater (eco_repeater_123123) on a wire of that
path, after which the setup repair reported no violation (RSZ-0098);
once routed, that path missed by 0.254 ns at sign-off.

In 4fbc649 each round estimates every net from placement
(``estimate_parasitics -placement``) and reads the extraction of both
corners over it. Nets that the round does not change keep their
extracted wire, and a net that the resizer changes is estimated again
from placement. Run again on route-13's second-round database up to its
setup repair, the round read the same -0.084 ns before its edits, the
repair's own table then read 0.009 ns on the path after the repeater
against its 0.05 ns margin, and it resized one cell on the path.

The estimate makes the resizer stop with EST-0104 (inconsistent
parasitics state) at its first command after any direct edit of the
database. Route-15's form estimated at the start of the round, and its
first round on route-13's filled database stopped at the first
repeater, after the fillers had been removed. A second form estimated
again after each direct clock edit; reading the extraction again then
gave the nets that the resizer had already changed the wire of their
old pins (STA-1651 on every such net). In 4fbc649 each round makes its
direct edits first (clock gate splits, the second round's pads, nets
routed globally again after RSZ-0074), then estimates once, and only
then lets the resizer edit (repeaters, clock repeaters, slew, setup and
hold repair). A net edited directly, such as a split gate's output,
takes the extracted wire of its old pins, with STA-1651 warnings for
the pins it lost.

Trial on route-13's filled database
-----------------------------------

The three rounds of 4fbc649 ran on route-13's filled database and its
extraction, at four threads, with nothing else changed:

.. list-table::
   :header-rows: 1

   * - round
     - route-13, setup after the round
     - trial, setup after the round
   * - first
     - -0.308 ns (TNS -0.557 ns), hold +0.027 ns
     - -0.229 ns (TNS -0.229 ns), hold +0.026 ns
   * - second
     - -0.084 ns, hold +0.086 ns
     - -0.118 ns, hold +0.095 ns
   * - last
     - -0.254 ns, hold +0.099 ns
     - -0.114 ns, hold +0.101 ns

In the first round the setup repair found five endpoints after the
repeaters, the worst at -0.314 ns, and reached +0.012 ns by its own
figures; route-13's first round, timing the same repeaters' new nets
with no wire, found two and stopped at -0.043 ns. In the second and the
last round the setup repair found the one endpoint u_solver.fail at
-0.050 and -0.020 ns and resized one cell each time, to +0.129 and
+0.069 ns by its own figures; the rounds' extraction after routing read
-0.118 and -0.114 ns on it. So the estimate lets the repair see the
nets it changes, but a placement estimate of a repeater's wires reads
0.18 to 0.25 ns short of their routed delay on this path, and the trial
still misses setup at the same endpoint, by less than route-13 did. Figures are the rounds' own extraction, which read within a few
picoseconds of sign-off's on earlier runs; sign-off was not run on the
trial.

Route-16: release 1.1
---------------------

Stage times: synthesis 42 s, placement 543 s, clock tree 87 s, global
route 438 s, detailed route 3,991 s, fill 29 s, the ECO stage's
extraction 118 s and its rounds 2,197, 2,141 and 976 s (the last with
both of its runs), fill and GDS 27 s.

* No STA-1652 warning in the route stage or in any ECO round (route-12:
  1,001 in the route stage, 1,001 in the second round and 2,002 in the
  last). With the clock wire read back, the route stage's own timing
  read setup -0.064 ns (TNS -0.099 ns) and hold +0.059 ns, where
  route-12's, with 2,297 clock nets timed on pin loads, read -0.024 ns
  and -0.034 ns. No router violation.
* The first ECO round gave route-12's figures to the picosecond: after
  it setup -0.342 ns (TNS -0.772 ns) and hold -0.013 ns, with repeaters
  on 35 slow nets and five clock repeaters on rib nets. Its input is the
  filled database, whose nets the fill stage had already renamed apart
  from their instances, so the naming change first acts on the second
  round's pads. That round's balance line is route-12's word for word::

      balance clk: 3001 groups, pad 0.290 ns, target 3.440 ns, group arrivals 2.650 to 3.940 ns before and 3.295 to 3.855 ns predicted, 1337 pads added and 52 taken out

  and its extraction after routing, read back with the pads' wire,
  read setup 0.000 ns and hold +0.080 ns (route-12, with 1,001
  STA-1652 warnings in that read-back: -0.004 ns and +0.081 ns).
* The last round stopped at the same net as route-12's (RSZ-0074 at
  net16424) and ran again from its input with that net routed globally
  again; its setup repair then started from +0.002 ns on
  u_solver.operand_a[8], and after routing its extraction read setup
  0.000 ns and hold +0.095 ns.

Sign-off::

    SIGNOFF PASS dfb: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check does not apply in a clone without the locked limits
beside it; the committed limits compare equal to the lock in the
working checkout (``signoff run --only lock``, PASS).

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - WNS setup (ns)
     - TNS setup (ns)
     - worst hold (ns)
   * - func
     - ss_100C_1v60
     - +0.085
     - 0.000
     - +0.297
   * - func
     - tt_025C_1v80
     - +3.267
     - 0.000
     - +0.204
   * - func
     - ff_n40C_1v95
     - +4.173
     - 0.000
     - +0.095
   * - shift
     - ss_100C_1v60
     - +12.886
     - 0.000
     - +0.297
   * - shift
     - tt_025C_1v80
     - +16.600
     - 0.000
     - +0.204
   * - shift
     - ff_n40C_1v95
     - +17.506
     - 0.000
     - +0.095

No endpoint is below zero in any mode or at any corner, so TNS is 0
throughout. The worst path of each mode, corner and check is in
runs/route_16/worst_paths.txt (scripts/path_excerpt.py). No pin is over
its slew or capacitance limit; clock-pin slew is 127.9 ps at typical at
most. 79,536 placed cells at 48.4%, 4.174 m of wire and 569,740 vias,
no router or DRC-deck error, LVS clean, IR drop 0.51%, 159.3 mW on the
workload (108.2 mW in the SRAMs, 36.7 mW in the clock network). The
bench gave 32 cycles per range cell, a latency of 26 cycles and 3,621
solve cycles per region. runs/signoff.csv is renewed from this run.

Own checks and route-12
-----------------------

The skew check on sign-off's slow-corner parasitics and the trunk check
on the ECO stage's database, as ``make signoff`` ran them
(runs/route_16/clock_skew.txt and trunk_rule.txt); the scan shift
simulation passed (8 chains of 988 and 989 cells).

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - route-12 (1.0)
     - route-16 (1.1)
   * - clk skew, sink pairs
     - 0.6 ns
     - 0.899 ns
     - 0.896 ns (missed)
   * - clk insertion
     - 3.5 ns
     - 3.869 ns
     - 3.869 ns (missed)
   * - trunk share, both clocks
     - 100%
     - 78.89%
     - 78.90% (missed)
   * - of it, part "ring tree and other"
     - 100%
     - 82.20%
     - 82.82% (missed)
   * - ring_clk skew
     - 0.6 ns
     - 0.479 ns
     - 0.479 ns
   * - ring_clk insertion
     - 3.5 ns
     - 2.712 ns
     - 2.712 ns
   * - setup, func, slow corner
     - 0 ns
     - +0.0852 ns
     - +0.0848 ns
   * - hold, fast corner, both modes
     - 0 ns
     - +0.0947 ns
     - +0.0945 ns
   * - IR drop
     - 3%
     - 0.51%
     - 0.51%
   * - power on the workload
     - 
     - 159.3 mW
     - 159.3 mW

The trunk share is taken over every trunk net of both clocks, as
scripts/trunk_rule.tcl reports it. The check sorts nets by the name of
their driver, not by clock: ring_clk's trunk driver counts under trunk
and its pads under pad, and the part "ring tree and other" holds the
nets of the ring_clk tree below its trunk with the clk nets whose
drivers fall in no other part. The worst clk pair is route-12's:
launch u_solver.u_regs.g_word[6].value[2] at 3.670 ns, capture
u_solver.operand_a[2] at 2.774 ns. The latest sinks are route-12's,
set_bounds[41] and its neighbours at 3.869 ns, behind a clock repeater
on rib 5. The two runs differ by less than 4 ps in every clock figure
and by less than half a picosecond in every slack: the naming change
lets the flow time every clock net of the route stage and the last
round with its wire, and the tree and its balance came out as before.

We read "no target worse than route-12" as no target met by route-12
missed and no missed figure further off. Setup and hold slack are
0.4 ps and 0.15 ps smaller than route-12's and meet their limit of
zero; skew is 3 ps closer to its limit and the trunk share 0.01 points;
insertion is unchanged.

Views
-----

``make views views-check`` ran on route-16's build after its sign-off
run, and every part of the read-back passed: the LEF abstract
3283.02 x 2061.76 um with the layout's 214 pins; dfb.v 212 port bits,
79,545 instances and 243,219 connections, and dfb_power.v 214 port
bits and 561,381 connections, both against the layout; at each corner
189 unannotated drivers in the SPEF, every one alone on its net, none
partially annotated; filt_valid's clock-to-output arc in each Liberty
model within 0.2 ps of the block timed as the model is written (slow
corner, rise, model 3.7504 ns, block 3.7502 ns; with the grade at the
SDC load 4.2454 ns). ``make clock-picture`` drew
runs/route_16/clock_nets.png; runs/route_16/dfb_eco.png is the ECO
stage's picture.

Route-17: stopped in the last ECO round
---------------------------------------

Stage times: synthesis 42 s, placement 624 s, clock tree 94 s, global
route 497 s, detailed route 4,174 s, fill 31 s, the ECO stage's
extraction 115 s and its rounds 1,536 and 2,233 s; the stages up to the
ECO stage ran beside route-16's and its own routed database read as
route-16's (setup -0.064 ns, hold +0.059 ns).

* The first round put repeaters on 35 slow nets and five clock
  repeaters on rib nets, as route-16's did, and its setup repair found
  three endpoints. After routing its extraction read setup -0.426 ns
  (TNS -0.983 ns) and hold -0.006 ns, against route-16's -0.342 ns
  (TNS -0.772 ns) and -0.013 ns.
* The second round's balance was made before the estimate, and the
  pads' nets took the extracted wire of their old pins (STA-1651, the
  log stopped at 1,000). After routing it read setup -0.318 ns (TNS
  -0.379 ns) and hold +0.064 ns, where route-16 read 0.000 ns.
* The last round's setup repair found seven endpoints, the worst at
  -0.318 ns (u_solver.operand_a[8]), and stopped::

      [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

  flow/eco_round.sh runs a round again only on RSZ-0074, so the ECO
  stage ended there, and the run with it.

So the ECO change, on a clean run, left the second round 0.318 ns short
where the flow of f3d4759 reached zero, and the trial on route-13's
databases still missed setup after the last round. It is not taken.
What it shows stands: the rounds' setup repair times the nets it
changes with no wire, and a placement estimate in its place reads a
repeater's routed delay short by 0.18 to 0.25 ns on u_solver.fail.

Not run: sign-off of route-17 and of the trial, and any run of the ECO
change without the reordered direct edits on a clean clone.
