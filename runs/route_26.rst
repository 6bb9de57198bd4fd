Route-26: two rib repeaters for a rib group on both sides of a macro
====================================================================

Route-26 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a
clean clone of f35ffac with an empty build folder. It passed sign-off, its
own checks read no clock pin over 0.5 ns at the slow corner in either
mode, and it is the run of record.

Cause
-----

On route-25 (9cc891d's flow) the only clock pins over the constraints'
0.5 ns clock-path slew at the slow corner were clk_tap_182/A (0.5095 ns)
and clk_tap_183/A (0.5094 ns), taps above the weight0 SRAM on
clk_rib_6_10_far_net. That rib group had two taps below the macro and
two above it. Its taps' centre lay within the macro's height, so the rib
repeater stood halfway to that centre, below the macro (y 1,245 um), and
its net went round the macro to the taps above: 1,382 um after the ECO
stage, 89% on
met3 and met4 at the rule, 0.261 pF at the slow corner, and 0.4566 ns
already at the repeater's output. So the slew came from the load of one
repeater's net, not from wire off the rule. Route-25 had seven rib
groups with taps on both sides of a macro that their rib crosses; the
six others' repeater nets came to 0.12 to 0.24 pF, and the pins over
0.40 ns on route-25 were all on such nets or on the rib 5 nets round the
scratch macro (a reading of scripts/clock_transition.tcl with a limit of
0.40 ns, func mode, on route-25's sign-off parasitics: 25 pins, worst
the two above).

The change
----------

f35ffac (flow/cts.tcl):

* A rib group whose taps lie on both sides of a macro that its rib
  crosses gets two rib repeaters: one for the taps beyond the macro,
  placed halfway along the way round it as before, and one for the rest,
  halfway to their centre. The rib driver drives both, and every tap of
  the group stays one repeater below it.
* The taps are legalized before that test, so that it reads where each
  tap stands.
* The way round a macro takes the side of the shorter way; where the two
  ways differ by less than 20 um, the sides are taken in turn. 9cc891d
  took the side nearer the rib, in turn where the rib ran within a
  quarter of the macro's width of its middle (all of rib 5).

Trials on route-25's scan database (clock tree and global route, eight
threads), met3 and met4 guide runs of the rib nets (route-25's global
route: longest 1,608 um, clk_rib_5_1_far_net; all rib nets 62,859 um):

* the split with taps not yet legalized: 4 groups split, clk_rib_7_0 and
  clk_rib_10_0 (one tap each below the south macro row) and a
  clk_rib_7_6 tap above weight0 were not seen beyond their macro; stopped
  during global route;
* taps legalized, the repeaters beyond a macro in turn: 7 groups split;
  clk_rib_5_1_far_net, one tap 19 um above scratch and east of the rib,
  reached from the west side, 2,912 um round cov1, and
  clk_rib_4_10_net 1,552 um; all rib nets 65,936 um;
* the split groups' repeaters beyond a macro by the shorter way, the
  other groups in turn as on route-25: clk_rib_5_3_far_net and
  clk_rib_5_5_far_net, whose taps lie west of the rib and whose
  repeaters stood east of scratch, 2,891 and 2,836 um round weight0; all
  rib nets 67,372 um;
* every side by the shorter way (f35ffac): 16 repeaters beside a macro,
  7 groups split; longest 1,249 um (clk_rib_5_4_far_net), all rib nets
  64,225 um; no overflow; after the stage's repair setup 0.000 ns, hold
  +0.087 ns.

Route-26
--------

Stage times: synthesis 39 s, placement 453 s, scan 21 s, clock tree
104 s, global route 774 s, route 4,674 s, fill 31 s, the ECO stage's
extraction 136 s and its rounds 3,476, 3,423, 1,821 and 1,099 s; sign-off about
29 minutes.

* Clock tree: 16 rib repeaters beside a macro, 7 groups split; 73 rib
  drivers, 48 rib repeaters, 279 taps. Its rib nets' global routes
  equalled the last trial's.
* Global route: no overflow; after repair setup 0.000 ns, hold
  +0.087 ns. Antenna repair put 405 jumpers on 363 nets and 4,285 diodes
  in its first iteration, 37 jumpers and 1,650 diodes in its second.
* Route stage: three antenna rounds (125, 13 and 4 nets in violation
  before them), 0 router violations. Its own extraction read setup
  -0.378 ns and hold +0.102 ns. The longest clock net was
  clk_rib_5_9_far_net, 1,212 um (route-25: clk_rib_6_10_far_net,
  1,355 um). scripts/clock_transition.tcl on that extraction, func mode,
  with a limit of 0.40 ns: 16,951 clock pins, 12 over 0.40 ns and none
  over 0.5 ns, worst clk_tap_98/A 0.4303 ns on clk_rib_5_9_far_net
  (route-25's route stage: worst clk_tap_95/A 0.4835 ns). Trunk share
  85.56% (route-25: 86.98%).
* First ECO round: 38 repeaters on slow nets, 2 clock gates split, no
  clock repeater; after it setup -0.280 ns, hold +0.091 ns.
* Second round (clock balance): clk 2,445 groups, arrivals 2.626 to
  3.561 ns before and 3.177 to 3.561 ns predicted, 1,102 pads added and
  3 taken out; ring_clk 155 groups, 20 pads added and 1 taken out.
  After it setup -0.135 ns, hold +0.079 ns.
* Last round: 4 repeaters, after it setup -0.213 ns, hold +0.099 ns;
  one further round (flow/eco_extra.sh): setup 0.000 ns, hold
  +0.098 ns.

Sign-off of route-26::

    SIGNOFF PASS dfb: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Setup +0.087 ns (func, slow corner, scratch.u_macro to
u_solver.operand_b[9]), hold +0.098 ns (fast corner, both modes), shift
setup +13.421 ns; the worst path of each mode, corner and check is in
runs/route_26/worst_paths.txt. No pin over sign-off's slew or
capacitance limits; clock-pin slew 129.9 ps at typical at most. No router
or DRC-deck error, LVS clean, antenna clean, IR drop 0.51% (VPWR
9.10 mV, VGND 8.85 mV). The bench passed on both netlists (gatesim) and
gave 32 cycles per range cell, a latency of 26 cycles and 3,621 solve
cycles per region; coverage 98.589% of lines and 96.897% of branches,
mutants 100% and 100%. scripts/cross_hold.tcl on the fast-corner
parasitics: shift-mode hold clk to ring_clk +0.426 ns, ring_clk to clk
+0.154 ns, within clk +0.098 ns, within ring_clk +0.116 ns.

Own checks that ``make signoff`` ran after sign-off
(runs/route_26/clock_skew.txt, trunk_rule.txt, clock_transition.txt),
and size and power by sign-off (runs/route_26/cell_classes.txt,
power_units.txt):

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - listed (route-16)
     - route-25 (9cc891d)
     - route-26 (f35ffac)
   * - clk skew, sink pairs
     - 0.6 ns
     - 0.896 ns
     - 0.855 ns
     - 0.781 ns
   * - clk insertion
     - 3.5 ns
     - 3.869 ns
     - 3.607 ns
     - 3.533 ns
   * - trunk share, both clocks
     - 100%
     - 78.90%
     - 82.32%
     - 82.30%
   * - clock pins over 0.5 ns, slow corner, each mode
     - none
     - not read
     - 2 (worst 0.5095 ns)
     - 0 (worst clk_tap_80/A 0.4267 ns)
   * - ring_clk skew
     - 0.6 ns
     - 0.479 ns
     - 0.448 ns
     - 0.467 ns
   * - ring_clk insertion
     - 3.5 ns
     - 2.712 ns
     - 2.542 ns
     - 2.502 ns
   * - placed cells
     - 
     - 79,536
     - 66,395
     - 66,430
   * - power on the workload (mW)
     - 
     - 159.3
     - 154.5
     - 155.3

Route-26's classes: 42,273 synthesized, 9,973 placement and repair
buffers and other flow cells, 7,375 antenna diodes, 5,434 clock tree
cells, 1,326 hold cells and 49 tie cells; cell area 659,857 um2. Wire
3.800 m, 499,466 vias. Power 155.3 mW, 108.2 mW in the SRAMs and
32.1 mW in the clock network. The scan shift simulation passed (8
chains of 989 to 990 flops).

The latest clk sinks are cells_m1[11], bounds[24] and bounds[89]
(3.533 ns); the worst pair launches at u_filter_bank.beat_tap[0]
(3.427 ns) and captures at u_filter_bank.u_ingest.count[0] (2.646 ns).
The slowest clock pins are the taps of clk_rib_5_4_far_net and
clk_rib_5_9_far_net (clk_tap_77 to clk_tap_80, 0.4252 to 0.4267 ns;
clk_tap_96 to clk_tap_99, about 0.425 ns), rib 5 nets round the
scratch macro. On the ECO stage's own slow extraction, read the same
way with a limit of 0.40 ns (func mode), the 14 pins over 0.40 ns were
all on those two nets and clk_rib_5_3_far_net; no pin of a split
group's nets was among them.

Hand-off views: ``make views views-check`` after the sign-off run passed
at every corner (66,439 instances in both netlists against the layout;
189 unannotated drivers in each SPEF, each alone on its net;
filt_valid's arc in each model within 0.1 ps of the block).

Not done
--------

* clk skew, insertion delay and trunk share still miss the statement of
  work's limits (signoff/pending), each within its listed figure.
* The rib 5 nets round the scratch macro keep the slowest clock pins
  (0.4267 ns, 0.073 ns under the limit). Global routing's guides for
  them depend on the other nets in the band above the macro, as the
  trials showed, so a change there can move them.
