Route-25: rib repeaters round the macros that their ribs cross
==============================================================

Route-25 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a
clean clone of 9cc891d with an empty build folder, run beside the ECO
stage of route-24b (four threads, runs/route_24.rst).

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

Route-25 so far
---------------

Stage times: synthesis 36 s, placement 439 s, scan 16 s, clock tree
83 s, global route 660 s, route 3,630 s, fill 29 s.

* Clock tree: 9 rib repeaters beside the scratch macro; 73 rib drivers,
  41 rib repeaters, 279 taps.
* Global route: no overflow; after repair setup -0.008 ns, hold
  +0.067 ns. The longest rib 5 guide run 1,608 um (clk_rib_5_1_far_net,
  placed by the old rule).
* Route stage: 0 router violations after two antenna rounds. Its own
  extraction read setup -0.207 ns and hold +0.106 ns. The rib 5 nets were
  at most 1,307 um long (clk_rib_5_8_far_net; route-24: 3,488 um).
  scripts/clock_transition.tcl on that extraction, func mode: 16,767
  clock pins, none over 0.5 ns, worst clk_tap_95/A 0.4835 ns (route-24's
  route stage: 37 readings over, worst clk_rib_5_5_far/A 1.1575 ns, with
  the antenna diode pins then counted). Trunk share by
  scripts/trunk_rule.tcl 86.98% (route-24: 86.17%), ribs 92.08%.
* First ECO round: 42 repeaters on slow nets, 2 clock gates split, no
  clock repeater; after it setup -0.497 ns, hold +0.105 ns.
* Second round (clock balance): clk 2,444 groups, arrivals 2.672 to
  3.609 ns before and 3.170 to 3.609 ns predicted, 1,056 pads added and
  3 taken out; ring_clk 156 groups, 31 pads added.
