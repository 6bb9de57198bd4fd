Route-25: rib repeaters round the macros that their ribs cross
==============================================================

Route-25 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a
clean clone of 9cc891d with an empty build folder, run beside the ECO
stage of route-24b (four threads, runs/route_24.rst). It passed sign-off
and was the run of record until route-26 (runs/route_26.rst).

Cause
-----

On route-24 (4a3b475's flow) the clock pins over the constraints' 0.5 ns
clock-path slew at the slow corner sat on rib 5, which runs over the
scratch SRAM. Its nine rib nets to taps beyond the macro had their rib
repeater, or their taps, in the band between the macro and the north
row, whose met3 and met4 carry the SRAM pins' wires. The global route
took them round the macro rows: met3 and met4 guide runs of 1,208 to
3,498 um for 470 to 597 um between the pins (clk_rib_5_5_net went east of
the scratch macro, up between weight0 and weight1, west along the top of
weight0 and down between cov1 and weight0). Routed, they were 1,191 to
3,488 um long and 89% to 97% on met3 and met4 at the rule, so the slew
came from their length, not from met1 and met2.

9cc891d places the rib repeater of a rib net whose way from its driver
to its taps' centre crosses a macro edge to edge halfway along the way
round the macro: across to 20 um outside the edge nearer the rib (the
edges in turn for rib 5, which runs over the macro's middle), along it
and across to the taps' centre (flow/cts.tcl). An ECO clock repeater
whose halfway point falls on a macro moves beside it (flow/eco.tcl).
flow/clock_slew.tcl left the flow.

Trials on route-24's scan database (clock tree and global route, eight
threads), met3 and met4 guide runs of the rib 5 nets:

* placed at the middle of the crossed part of the macro's side: the
  longest 2,684 um (clk_rib_5_8_far_net, whose taps reach 300 um past
  the band);
* halfway along the way round (9cc891d's rule, before the group whose
  taps' centre lies within the macro's height was left to the old rule):
  the longest 2,167 um, clk_rib_5_1_far_net, whose three taps below the
  macro and one above it straddle it; no overflow, setup 0.000 ns and
  hold +0.109 ns after the stage's repair.

Route-25
--------

Stage times: synthesis 36 s, placement 439 s, scan 16 s, clock tree
83 s, global route 660 s, route 3,630 s, fill 29 s, the ECO stage's
extraction 121 s and its rounds 2,814, 3,522, 1,643 and 1,122 s, fill
and GDS 32 s; sign-off about 37 minutes.

* Clock tree: 9 rib repeaters beside the scratch macro; 73 rib drivers,
  41 rib repeaters, 279 taps.
* Global route: no overflow; after repair setup -0.008 ns, hold
  +0.067 ns. Antenna repair put 403 jumpers on 356 nets and 4,271 diodes
  in its first iteration, 34 jumpers and 1,616 diodes in its second. The
  longest rib 5 guide run 1,608 um (clk_rib_5_1_far_net, placed by the
  old rule).
* Route stage: two antenna rounds (1,090 diodes in the first), 0 router
  violations. Its own extraction read setup -0.207 ns and hold
  +0.106 ns. The rib 5 nets were at most 1,307 um long
  (clk_rib_5_8_far_net; route-24: 3,488 um). scripts/clock_transition.tcl
  on that extraction, func mode: 16,767 clock pins, none over 0.5 ns,
  worst clk_tap_95/A 0.4835 ns (route-24's route stage: 37 readings
  over, worst clk_rib_5_5_far/A 1.1575 ns, with the antenna diode pins
  then counted). Trunk share 86.98% (route-24: 86.17%), ribs 92.08%.
* First ECO round: 42 repeaters on slow nets, 2 clock gates split, no
  clock repeater; after it setup -0.497 ns, hold +0.105 ns.
* Second round (clock balance): clk 2,444 groups, arrivals 2.672 to
  3.609 ns before and 3.170 to 3.609 ns predicted, 1,056 pads added and
  3 taken out; ring_clk 156 groups, 31 pads added. After it setup
  -0.185 ns, hold +0.078 ns.
* Last round: 3 repeaters, after it setup -0.011 ns; one further round
  (flow/eco_extra.sh): setup 0.000 ns, hold +0.097 ns.

Sign-off of route-25::

    SIGNOFF PASS dfb: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Setup +0.066 ns (func, slow corner, u_solver.op2_a_index[2] to
u_solver.operand_a[17]), hold +0.097 ns (fast corner, both modes), shift
setup +13.413 ns; the worst path of each mode, corner and check is in
runs/route_25/worst_paths.txt. No pin over sign-off's slew or
capacitance limits; clock-pin slew 132.9 ps at typical at most. No router
or DRC-deck error, LVS clean, antenna clean, IR drop 0.50% (VPWR
9.05 mV, VGND 8.80 mV). The bench passed on both netlists (gatesim) with
the check that SOLVE_CYCLES reads 64 after power-on, and gave 32 cycles
per range cell, a latency of 26 cycles and 3,621 solve cycles per
region. scripts/cross_hold.tcl on the fast-corner parasitics: shift-mode
hold clk to ring_clk +0.415 ns, ring_clk to clk +0.180 ns, within clk
+0.097 ns, within ring_clk +0.102 ns.

Own checks that ``make signoff`` ran after sign-off
(runs/route_25/clock_skew.txt, trunk_rule.txt, clock_transition.txt),
and size and power by sign-off (runs/route_25/cell_classes.txt,
power_units.txt):

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - listed (route-16)
     - route-20
     - route-24b (4a3b475)
     - route-25
   * - clk skew, sink pairs
     - 0.6 ns
     - 0.896 ns
     - 1.060 ns
     - 0.967 ns
     - 0.855 ns
   * - clk insertion
     - 3.5 ns
     - 3.869 ns
     - 3.876 ns
     - 3.804 ns
     - 3.607 ns
   * - trunk share, both clocks
     - 100%
     - 78.90%
     - 75.62%
     - 81.99%
     - 82.32%
   * - clock pins over 0.5 ns, slow corner, each mode
     - none
     - not read
     - not read
     - 4 (worst 0.6505 ns)
     - 2 (worst 0.5095 ns)
   * - ring_clk skew
     - 0.6 ns
     - 0.479 ns
     - 0.469 ns
     - 0.449 ns
     - 0.448 ns
   * - ring_clk insertion
     - 3.5 ns
     - 2.712 ns
     - 2.491 ns
     - 2.483 ns
     - 2.542 ns
   * - placed cells
     - 
     - 79,536
     - 66,001
     - 
     - 66,395
   * - power on the workload (mW)
     - 
     - 159.3
     - 152.4
     - 
     - 154.5

Route-25's classes: 42,273 synthesized, 9,988 placement and repair
buffers and other flow cells, 7,444 antenna diodes, 5,308 clock tree
cells, 1,333 hold cells and 49 tie cells; cell area 659,013 um2. Wire
3.792 m, 498,404 vias. Power 154.5 mW, 108.2 mW in the SRAMs and
31.4 mW in the clock network.

The latest clk sinks are set_bounds bits (3.607 ns); the worst pair
launches at load_factor[17] (3.558 ns) and captures at
u_solver.operand_a[17] (2.703 ns). The two clock pins over 0.5 ns,
clk_tap_182/A (0.5095 ns) and clk_tap_183/A (0.5094 ns), are taps above
the weight0 SRAM on clk_rib_6_10_far_net. That rib group's taps lie on
both sides of the macro, their centre within its height, so its
repeater stands below the macro by the old rule and the net goes round
it (1,355 um on the route stage for 764 um between its pins).

Hand-off views: ``make views views-check`` after the sign-off run passed
at every corner (66,404 instances in both netlists against the layout;
189 unannotated drivers in each SPEF, each alone on its net;
filt_valid's arc in each model within 0.1 ps of the block).

Not done
--------

* Two clock pins over 0.5 ns at the slow corner (above). A rib group
  whose taps straddle a macro is not yet placed round it; no run has
  tried one.
* clk skew, insertion delay and trunk share still miss the statement of
  work's limits (signoff/pending).
