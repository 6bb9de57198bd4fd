Route 10: the third clock tree design, and release 1.0
======================================================

Route-9 passed sign-off but missed clk skew (0.852 ns), clk insertion
(3.806 ns) and the trunk share (80.00%). Its latest sinks sat behind the
seven clock repeaters that the ECO stage's first round put on long rib
nets, and the balance in the second round could not pull them in. This
record covers the reading of route-9's databases that led to the third
tree design, the trials of that design at the clock tree and global
route stages, and route-10, the run of it from a clean clone.

Where route-9's late tail came from
-----------------------------------

We read the rib nets of route-9 on placement parasitics at the clock
tree stage and on the ECO stage's extraction of the filled database
(its first input), with one script for both.

* On the routed wires the rib nets carried 1.0 to 1.2 times their
  placement estimate, except under the die centre: rib 5's nets routed
  to 1.55 to 1.75 times (clk_rib_5_2, 0.174 pF estimated and 0.304 pF
  routed, 0.502 ns of slew at its taps). Such a net carries about twice
  the wire of its farthest tap's distance (1,398 um of met3 and met4 on
  clk_rib_5_2 for a tap 633 um away), since the taps of one driver
  spread 300 um across the rib.
* The seven nets over the ECO stage's 0.5 ns clock slew rule were the
  four longest ribs (over 1,200 um, 0.36 to 0.46 pF) and three of rib 5.
* Behind the repeater on clk_rib_5_7 the path took 0.215 ns of wire
  delay to the repeater (its input slew 0.557 ns) and 0.702 ns in it,
  and reached cpi_count[7] at 3.805 ns. After the ECO stage that net had
  244 um on met1 and 566 um on met2 (39.29% on the rule; 75.06% after
  the route stage).
* The outer spine sections and the trunk were slow too: clk_trunk drove
  0.262 pF at the clock tree stage (0.669 ns), and the westmost section
  0.281 pF (0.737 ns), against 0.47 ns for the inner sections.

Changes (2d3cafb, with the set-up of the stage sessions in flow/setup.tcl)
--------------------------------------------------------------------------

* A rib net over 0.17 pF on placement parasitics gets a clkbuf_16
  repeater on the rib, halfway to its taps' centre, at the clock tree
  stage. Both balances then see it, and the ECO stage should find no
  clock net over its slew rule.
* Two trunk drivers, one for each half of the spine, side by side at the
  clock pin, and the section drivers 0.4 of the way out to their ribs
  (0.2 before).

Trials on route-9's scan database
---------------------------------

Each trial ran the clock tree stage (``THREADS=6``) on route-9's scan
database, and scripts/clock_skew.tcl read the result on placement
parasitics. The clk target is the clock tree stage's own balance target
for gated groups.

.. list-table::
   :header-rows: 1

   * - tree
     - rib repeaters
     - clk target
     - clk insertion
     - clk skew
   * - route-9 (one trunk driver, sections at 0.2)
     - 0
     - 3.226 ns
     - 3.454 ns
     - 0.908 ns
   * - repeaters halfway to the taps' centre
     - 32
     - 3.423 ns
     - 3.669 ns
     - 0.951 ns
   * - repeaters where the wire above equals the wire below
     - 32
     - 3.425 ns
     - 3.776 ns
     - 1.041 ns
   * - repeaters halfway, sections at 0.27
     - 32
     - 3.480 ns
     - 3.705 ns
     - 0.937 ns
   * - repeaters halfway, two trunk drivers, sections at 0.4 (taken)
     - 32
     - 3.272 ns
     - 3.448 ns
     - 0.976 ns
   * - repeaters halfway, two trunk drivers, sections at 0.5
     - 32
     - 3.306 ns
     - 3.501 ns
     - 0.952 ns

The repeaters alone put a stage in front of 38% of the groups, and the
balance lifted the rest to them (target +0.2 ns). The second placement
shortened the rib nets but lengthened the repeaters' own nets, and was
worse. With two trunk drivers the trunk nets carry 0.191 and 0.214 pF
and no section over 0.228 pF (route-9's sections up to 0.303 pF), and
the target came back to within 0.05 ns of route-9's. The worst pair at
this stage is always an early group (the clock tree stage delays free
registers and enable sources half a gate delay less) against a late
gated group; the ECO stage's balance sets every group to one target.

The taken tree then ran the global route stage (``THREADS=6``): no
overflow, 5,211,997 um of wire (route-9 5,188,185 um), setup 0.000 ns
and hold +0.053 ns after repair (route-9 0.000 and +0.050 ns). On
placement parasitics the skew script read clk insertion 3.591 ns and
skew 0.989 ns (route-9's global route database 3.526 and 0.918 ns), and
the largest rib net estimate was clk_rib_7_0_far at 0.278 pF (0.430 ns),
whose four taps spread widely. Under the die centre the largest are
clk_rib_5_7_far (0.226 pF) and clk_rib_6_8_far (0.208 pF): at rib 5's
routed ratio of up to 1.75 either can still reach the ECO stage's slew
rule once routed.

Trunk wire on met2: the global route guides
-------------------------------------------

The trunk rule's misses start in global routing. On route-9's global
route database the guides of clk_rib_5_7 held 740 um on met2 (997 um on
met3, 813 um on met4), and clk_spine_west_4 469 um on met1 and met2,
although the stage limits clock nets to met3 and met4 and the trunk
nets carry the order rule while it routes. The detailed router follows
those guides: after the route stage the net had 496 um of met2 wire
(75.06% on the rule), and after the ECO stage, whose first round cut
the net at its clock repeater, 244 um of met1 and 566 um of met2
(39.29%). Both nets lie under the die centre, where met3 and met4 are
fullest. No change for this is in route-10.

Route-10
--------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of
2aad21f with an empty build folder: the third tree design, the stage
set-up in flow/setup.tcl, and every change after route-9's b46123e (the
corners session per scene, the cell shift at the router's box edges, the
pads' trunk rule, the clock tree helpers in one file). Nothing else ran
on the machine but CI and short scripts. Stage times: placement 730 s,
clock tree 106 s, global route 657 s, detailed route 4,193 s, ECO rounds
2,032, 1,983 and 768 s.

* Clock tree: 32 rib repeaters, clk target 3.272 ns, 1,125 and 450 pads
  in the two passes, as in the trial.
* Global route: as the trial (5,211,997 um, no overflow).
* Detailed route: 0 violations. The route stage's own timing read setup
  -0.024 ns and hold -0.034 ns (route-9 -0.112 and -0.129 ns), and the
  ECO stage's extraction of the filled database setup -0.064 ns and hold
  +0.059 ns (route-9 -0.119 and +0.038 ns). The trunk check on the
  filled database read 85.96% (route-9 88.67%): ribs 89.70%, taps
  83.13%.
* ECO first round: 32 repeaters, no gate split, and five clock repeaters
  after all, on clk_rib_7_4_far, clk_rib_6_8_far, clk_rib_5_3_far,
  clk_rib_5_2_far and clk_rib_5_5. On the extraction these nets carried
  0.28 to 0.36 pF (0.501 to 0.574 ns at their taps), against 0.16 to
  0.23 pF on placement parasitics: the routed-to-estimate ratio was 1.5
  to 2.0 under the die centre, above route-9's. Two of them have 370 to
  390 um on met2, the other three are on the rule, so the load is wire
  capacitance first.
* Second round::

      balance clk: 3001 groups, pad 0.290 ns, target 3.478 ns, group arrivals 2.649 to 4.015 ns before and 3.333 to 3.867 ns predicted, 1451 pads added and 60 taken out
      balance ring_clk: 165 groups, pad 0.272 ns, target 2.564 ns, group arrivals 2.323 to 2.799 ns before and 2.442 to 2.711 ns predicted, 14 pads added and 23 taken out

* Last round: 15 cells new, resized or moved, setup met and hold +0.099
  ns on its own extraction. No round met a DRT-1231, the first run
  through the global route stage's cell shift at the router's box edges
  (131 of 136 cells moved).

Own checks of route-10, as ``make signoff`` ran them (the skew check on
sign-off's slow-corner parasitics, the trunk check on the ECO stage's
database):

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - route-9
     - route-10
   * - clk skew, sink pairs
     - 0.6 ns
     - 0.852 ns
     - 0.853 ns
   * - clk insertion
     - 3.5 ns
     - 3.806 ns
     - 3.863 ns
   * - ring_clk skew, sink pairs
     - 0.6 ns
     - 0.463 ns
     - 0.483 ns
   * - ring_clk insertion
     - 3.5 ns
     - 2.693 ns
     - 2.709 ns
   * - trunk share
     - 100%
     - 80.00%
     - 79.01%

* clk: the worst pair launches bounds[27] at 3.856 ns against
  u_filter_bank.beat_region[3] at 2.819 ns, and the latest sink is
  set_bounds[41] at 3.863 ns, both behind the first round's clock
  repeaters. The third design therefore misses as the first two did: the
  repeaters it adds at the clock tree stage lift the balance target by
  about 0.25 ns (route-9 3.213 ns, route-10 3.478 ns in the ECO stage's
  balance), and five rib nets still took a repeater after routing.
* Trunk share: 79.01% of 141,173 um, every trunk net now under the rule
  (route-9 left nine without it); the pads' nets, short by design, and
  the ECO stage's rerouting of every trunk net in each round keep the
  share down, as on route-9.

Sign-off of route-10
--------------------

::

    SIGNOFF FAIL dfb (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record
    fail slew/func/ss_100C_1v60: 1 pins over; worst wire21110/A 1.105 ns (at most 1)
    fail slew/shift/ss_100C_1v60: 1 pins over; worst wire21110/A 1.105 ns (at most 1)

Every other check passed: setup +0.118 ns at the slow corner, hold
+0.094 ns at the fast corner in both modes, shift setup +13.003 ns,
clock-pin slew 127.9 ps at typical, 79,620 placed cells, 0.687 mm2 of
standard cells at 48.4%, 4.175 m of wire and 570,005 vias, no router or
DRC-deck error, LVS clean, IR drop 0.52%, 159.8 mW on the workload. The
scan shift simulation passed.

wire21110/A sat at 1.11 ns in the ECO stage's report before its first
round and after each of the three. Its net, net21110, runs from
wire21111, a clkbuf_8 that the resizer placed as a wire buffer on a data
net, to wire21110, a buf_8. The ECO stage's rule for slow wires skipped
every net driven by a clkbuf, clkinv or clock gate as a clock net, and
repair_design left the pin over its limit. Route-9's sign-off found no pin over it, so
the rule's hole had not shown. 944a54b tells clock nets by their type
alone: every net of the clock tree is of type CLOCK, and 1,146 data
nets of route-10's database are driven by clkbuf or clkinv cells.

Route-10b: the last ECO round again, from 944a54b
-------------------------------------------------

A clean run of 944a54b from the start would take about 3.7 hours, so
route-10's build folder was copied up to the ECO stage's second round,
and its last round, fill and GDS ran again by hand with 944a54b's
flow/eco.tcl and the commands of flow/backend.mk (``THREADS=8``), then
sign-off (``signoff run signoff/dfb.toml --record``), the three own
checks and the hand-off views with their read-back, each with the
Makefile's command. Route-10b is therefore not one clean run of one
commit: its first two ECO rounds and every stage before them come from
2aad21f.

* Last round: 2 repeaters on 2 slow nets (net21110 among them), 17
  cells new, resized or moved, 3,664 nets routed again, no DRT-1231,
  setup met and hold +0.099 ns on its own extraction, no pin over the
  slew limit.
* Views (flow/views.tcl, one session a corner): Liberty and SPEF at the
  three corners, the LEF abstract, both SDCs, the GDS and both netlists,
  in 4 minutes. Their read-back passed: the LEF is 3283.02 x 2061.76 um
  with the layout's 214 pins, both netlists match the layout's 79,631
  instances (243,389 and 561,895 connections), every SPEF annotates
  every driven net (189 drivers have no other pin on their net), and
  filt_valid's arc in each model is within 0.2 ps of the block timed the
  same way (slow corner 3.7408 ns rise in the model against 3.7410 ns).

Sign-off of route-10b::

    SIGNOFF PASS dfb: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Setup +0.114 ns at the slow corner (func), hold +0.095 ns at the fast
corner in both modes, shift setup +13.004 ns, no pin over its slew or
capacitance limit, clock-pin slew 127.9 ps at typical, 79,622 placed
cells, 0.687 mm2 of standard cells at 48.4%, 4.174 m of wire and
570,173 vias, no router or DRC-deck error, LVS clean, IR drop 0.52%,
159.8 mW on the workload (108.2 mW in the SRAMs, 37.2 mW in the clock
network). The scan shift simulation passed (8 chains of 988 and 989
cells). The own checks (runs/route_10b/clock_skew.txt and
trunk_rule.txt):

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - route-9
     - route-10
     - route-10b
   * - clk skew, sink pairs
     - 0.6 ns
     - 0.852 ns
     - 0.853 ns
     - 0.842 ns
   * - clk insertion
     - 3.5 ns
     - 3.806 ns
     - 3.863 ns
     - 3.848 ns
   * - ring_clk skew, sink pairs
     - 0.6 ns
     - 0.463 ns
     - 0.483 ns
     - 0.481 ns
   * - ring_clk insertion
     - 3.5 ns
     - 2.693 ns
     - 2.709 ns
     - 2.709 ns
   * - trunk share
     - 100%
     - 80.00%
     - 79.01%
     - 79.06%

The ECO stage's last round read hold +0.099 ns on its own extraction
where sign-off read +0.095 ns at the same corner, the first full run
with each corner in a mode of its own.

What is open
------------

* clk skew and insertion, after three tree designs run to a routed
  verdict (route-8, route-9, route-10). What limits them: a clkbuf_16
  stage costs 0.45 to 0.6 ns at the slow corner with the grade, the
  tree needs five stages from the trunk to the registers plus pads,
  and the 1.134 late and 0.95 early derates turn each nanosecond of
  unshared clock path into 0.18 ns of skew. The ECO stage's clock
  repeaters on rib nets that routed to 1.5 to 2 times their estimate
  set a late tail in every design. The best figures are route-9's skew
  (0.852 ns, 0.842 ns on route-10b) and insertion (3.806 ns).
* Trunk share, 79.06%: the global router lays part of some trunk nets
  on met1 and met2 under the die centre, the pads' short nets are 20%
  on the rule, and each ECO round routes every trunk net again (ribs
  89.70% and taps 83.13% after the route stage, 85.16% and 76.25% on
  route-10b's final database).
* No single clean ``make signoff`` of 944a54b or later has run. Release
  1.0 waits for one.
