Route-23: trunk guides moved to their layers after every global route
=====================================================================

Route-20, the run of record before this one, left its own checks at
clk skew 1.060 ns, insertion delay 3.876 ns and trunk share 75.62%,
each worse than the figure listed for release 1.1 (route-16: 0.896 ns,
3.869 ns, 78.90%). runs/route_21.rst gives the cause: the global router
takes the clock layer range as a preference and, where met3 and met4
are full on a trunk net's way, lays the net on met1 and met2 without a
message; an incremental route keeps the tracks of every net it does not
reroute, so the nets that an ECO round adds or changes (clock
repeaters, the taps' nets after the balance) landed there.

The mend
--------

ed02b2c adds ``lift_trunk_guides`` to the session script
(flow/corners.tcl). After every global route from the global-route
stage on (the stage itself, every antenna repair and every ECO round's
incremental route) it reads each trunk net's guides, and every met1 or
met2 guide that runs along more than one global-route cell is replaced
by the same box on met3 or met4 (the layer two up, with the same
preferred direction). Wherever such a run meets another guide of the
net, or a global-route cell with one of its pins, a cell-sized guide
on the run's own layer and on the layer above it stays for the vias.
The detailed router then lays the net at the trunk rule on met3 and
met4 and moves the signal wires that stand there, as for any short.
The same commit takes out fab83a3's passes, which moved signal nets out
of the trunk nets' way before the incremental route (route-22: 75
antenna nets and a 30-iteration detailed route in the first round).

Trials before the run, each on route-21's databases (the same flow up
to the global-route stage):

* The global-route stage's database: 20 trunk nets with such runs,
  3,616 um, moved in 0.3 s. The detailed router read the moved guides
  without a warning, and its first iteration ended at 54,553
  violations against 54,913 without the move (stopped there).
* The first ECO round's routed database: 31 nets, 8,556 um; an
  incremental global route in a new session on the moved guides (as the
  next round reads them) left no trunk guide run on met1 or met2.

Route-23
--------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean clone of
ed02b2c with an empty build folder, beside two trials at three and four
threads (below). Stage times: synthesis 38 s, placement 411 s, scan
16 s, clock tree 67 s, global route 485 s, route 3,369 s, fill 29 s,
the ECO stage's extraction 95 s and its rounds 2,236, 2,342 and
1,421 s, fill and GDS 28 s; sign-off about 29 minutes (DRC 1,729 s).

* Global route: before repair setup -2.553 ns; after it 0.000 ns, hold
  +0.055 ns. The move took 20 trunk nets' guides (3,616 um) to met3
  and met4, as in the trial.
* Route stage: its extraction read setup -0.760 ns and hold -0.440 ns;
  every reroute reached no router violation. The first antenna round
  moved one trunk net's guides (904 um).
* First ECO round: 46 repeaters on 46 slow nets, 3 clock gates split, 8
  clock repeaters; the move took 8 trunk nets' guides (2,450 um); after
  it setup -0.019 ns, hold -0.030 ns.
* Second round (clock balance): clk 2,444 groups, arrivals 2.587 to
  4.165 ns before and 3.489 to 3.967 ns predicted, 1,094 pads added and
  172 taken out; ring_clk 157 groups, 22 pads. No trunk guide was left
  on met1 or met2 after its incremental route; the antenna rounds moved
  one net's (41 um). After it setup -0.002 ns, hold +0.073 ns.
* Last round: after it setup 0.000 ns, hold +0.098 ns; no further round.
* No tap moved: all 53,563 are LOCKED and at the same place in the
  route stage's and the ECO stage's databases (compared cell by cell).

Sign-off of route-23::

    SIGNOFF PASS dfb: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Slack by mode and corner (sign-off; no endpoint below zero):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup route-20
     - setup route-23
     - hold route-20
     - hold route-23
   * - func, ss_100C_1v60
     - +0.007
     - +0.068
     - +0.271
     - +0.280
   * - func, tt_025C_1v80
     - +3.228
     - +3.208
     - +0.196
     - +0.192
   * - func, ff_n40C_1v95
     - +4.152
     - +4.191
     - +0.091
     - +0.098
   * - shift, ss_100C_1v60
     - +13.391
     - +13.402
     - +0.271
     - +0.280
   * - shift, tt_025C_1v80
     - +16.561
     - +16.541
     - +0.196
     - +0.192
   * - shift, ff_n40C_1v95
     - +17.486
     - +17.525
     - +0.091
     - +0.098

No router or DRC-deck error, LVS and antenna clean, IR drop 0.49%,
clock-pin slew 126.2 ps at typical at most; 66,199 placed cells,
656,452 um2, 153.3 mW on the workload (30.2 mW in the clock network).
The bench gave 32 cycles per range cell, 26 cycles of latency and 3,621
solve cycles per region.

Own checks (runs/route_23/clock_skew.txt and trunk_rule.txt):

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - listed (route-16)
     - route-20
     - route-23
   * - clk skew, sink pairs
     - 0.6 ns
     - 0.896 ns
     - 1.060 ns
     - 1.011 ns
   * - clk insertion delay
     - 3.5 ns
     - 3.869 ns
     - 3.876 ns
     - 3.929 ns
   * - trunk share
     - 100%
     - 78.90%
     - 75.62%
     - 78.05%

The trunk share after each stage, by scripts/trunk_rule.tcl on each
stage's database:

.. list-table::
   :header-rows: 1

   * - after
     - route-20
     - route-23
   * - route stage
     - 84.54%
     - 86.17% (ribs 91.36%)
   * - first ECO round
     - 79.41% (clock repeater nets 39.11%)
     - 81.31% (clock repeater nets 50.58%)
   * - second round
     - 75.66% (taps 71.92%)
     - 78.14% (taps 74.83%)
   * - last round
     - 75.62%
     - 78.05% (taps 75.03%, clock repeater nets 51.47%)

The worst pair launches at u_solver.u_factor.g_word[49].value[19]
(3.929 ns) and captures at u_solver.operand_a[20] (2.918 ns). The
latest sinks sit behind the clock repeater that the first round put on
rib 5_7 (eco_clock_repeater_4), whose net runs from y 802 um round the
scratch SRAM to the rib's far driver at y 1,248 um; 47.53% of its wire
is on the rule and 911 um is on met1 and met2.

So route-23 passes sign-off, keeps every tap in place, and is better
than route-20 in skew and trunk share, but worse in insertion delay,
and all three own checks are worse than the figures listed for them.
It is not a run of record.

Why the ECO rounds still lose trunk wire
----------------------------------------

The detailed router does not hold a net to its guides' layers. On the
first ECO round's routed database of the trial below,
eco_clock_repeater_1's only guide along the row from x 1,649 to
1,884 um (y 1,228.2 to 1,235.1 um) is on met3, and the router laid
124, 27, 52 and 22 um of it on met1 in that row. Each ECO round
routes the nets it changes and every trunk net again (their wires are
destroyed, see flow/eco.tcl) among the signal wires that it keeps; a
trunk net whose met3 or met4 tracks those wires hold goes down to met1
and met2 beside them. The move of the guides therefore helps where
every net is routed together (the route stage, +1.6 points), and
little in the rounds.

Trials
------

Both on route-21's filled database (route-21's route stage, 84.54%),
with the ECO stage run by hand from a copy of the build folder:

* ed02b2c's ECO stage at four threads: first round 79.90% (route-21's
  round: 78.82%), clock repeater nets 41.18%; second round 76.88%
  (route-20's: 75.66%), taps 73.63%; last round 76.86% (route-20's:
  75.62%). Each of its detailed routes ended
  at 0 violations (the first round's three started from 12,311, 1,662
  and 529, the second's two from 10,830 and 832).
* ed02b2c with, in addition, the wires of every signal net whose met3
  or met4 guides overlap a run of a new or changed trunk net destroyed
  (the signal nets keep their guides and are routed again in the same
  detailed route), three threads: the first round destroyed 755 signal
  nets' wires for 22 new or changed trunk nets. Its first detailed
  route started from 23,137 violations (12,311 without) and took 21
  iterations; antenna repair then put 65 diodes (19 without).
  After that round the trunk share read 83.32% (the first trial's
  79.90%), the clock repeater nets 80.59% (41.18%) and the taps 79.02%;
  its extraction read setup -0.097 ns and hold +0.035 ns. The round took
  2 h 13 min at three threads beside route-23 and the first trial (the
  first trial's round: 58 min at four). Its balance round saw clk group
  arrivals of 2.589 to 3.855 ns before the balance (route-23: 2.587 to
  4.165 ns) and predicted 3.337 to 3.719 ns after it; the step took
  3,277 signal nets for 1,574 new or changed trunk nets, and the first
  detailed route started from 40,111 violations (the first trial's:
  10,830) and reached 0 after 15 iterations. Antenna repair then put
  175 diodes in three iterations (the first trial's: 38), and the
  detailed route after it was running when this record was written, so
  the trial has no figure after its first round.

Not done
--------

* The second trial's step is now in the flow (flow/eco.tcl, "Room for
  new and changed trunk nets"). In that trial's balance round it took
  3,277 signal nets for 1,574 new or changed trunk nets. No full run of
  that flow exists.
* The done figures (clk skew at most 0.896 ns, insertion at most
  3.869 ns, trunk share at least 78.90%) are not met by any run of the
  flow on main.
* Where a trunk run meets several other guides of its net,
  ``lift_trunk_guides`` writes the same cell-sized guide once for each
  (nine copies at one cell of eco_clock_repeater_1), and the
  incremental global route of the next round reads each of them.
  Whether the copies change a result was not tested.
* No hand-off views were built from route-23, since it is not a run of
  record, and its runs/signoff.csv was not kept.
