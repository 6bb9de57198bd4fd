Clock trunk rule report
=======================

Every clock net above the last buffer level must run on met3 and met4 at
double width and spacing (the statement of work, sections 3 and 5). The
rule is ``clock_double``, made by constraints/grade.tcl from the kit's
layer widths and spacings, and the clock tree stage gives it to every
trunk net. scripts/trunk_rule.tcl measures how much of the routed trunk
wire carries it; ``make trunk`` runs it on the ECO stage's database and
``make signoff`` runs it after the sign-off run. The target is 100%.

Trunk nets
----------

The script traces the nets from the two clock ports (clk, ring_clk)
through clock buffers, clock inverters and clock gates, entering by A or
CLK and leaving by X or GCLK. A net is a trunk net when it drives the
input of at least one further clock buffer or gate. Nets that drive only
register, latch and macro clock pins (the last buffer level) are not
trunk nets. The trace starts at the ports because the placer's wire
buffers on data nets are clkbuf_2 cells too, and a test on cell types
alone would take them in. The script also fails if a trunk net carries
no rule at least twice the layer width on met3 and met4.

Counting
--------

* Each wire segment counts by its length on its layer. A via has no
  length, so a via stack down to a cell pin counts nothing.
* A segment on met1 or met2 of at most 5 um with an end within 5 um of
  one of the net's pins is the drop to that pin. It is left out of both
  lengths, because every cell pin must be reached on its own layer.
* Every other segment on met1 or met2 is off the rule, whatever its
  width, and so is a segment on met3 or met4 narrower than twice the
  layer width.
* The share is the length on met3 and met4 under the rule over the whole
  length counted.

Measured share
--------------

Route-20, the ECO stage's database of 374fc9e's sign-off run with the
10% SRAM derate (runs/route_20.rst), read 75.62% of 128,276 um on 2,346
trunk nets, every one of them under the rule, with 14,043 pin drops
(20,938 um) left out; 578 nets carry some wire off the rule. Its tables
by part of the tree and by kind are in runs/route_20/trunk_rule.txt.
The first ECO round's nine clock repeaters on rib nets were routed
mostly on met1 and met2, as on route-19 (runs/route_19.rst).

Route-16, the ECO stage's database of the release run of 1.1
(runs/route_16.rst), read 78.90% of 140,804 um on 3,522 trunk nets,
every one of them under the rule, with 18,559 pin drops (27,817 um)
left out; 640 nets carry some wire off the rule. Its tables by part of
the tree and by kind, as the check writes them, are in
runs/route_16/trunk_rule.txt; no part's share differs from route-12's
by more than one point. The tables and the account below are
route-12's.

Route-12, the ECO stage's database of the release run (runs/route_12.rst):
78.89% of 140,749 um on 3,522 trunk nets, every one of them under the
rule, with 18,600 pin drops (27,874 um) left out; 636 nets carry some
wire off the rule. The target is missed. Route-8 read 83.41%, route-9
80.00% and route-10b 79.06% by the same check, route-10's database after
its route stage 85.96%.

.. list-table::
   :header-rows: 1

   * - part of the tree
     - nets
     - share
     - on met3 (um)
     - on met4 (um)
     - off, met1 (um)
     - off, met2 (um)
   * - clock ports
     - 2
     - 100.00%
     - 117.0
     - 920.3
     - 0.0
     - 0.0
   * - trunk
     - 3
     - 93.01%
     - 1,220.9
     - 217.0
     - 92.5
     - 15.6
   * - spine
     - 11
     - 86.39%
     - 4,966.9
     - 29.2
     - 112.2
     - 674.8
   * - ring tree and other
     - 37
     - 82.20%
     - 3,391.2
     - 2,539.5
     - 365.7
     - 918.2
   * - pads
     - 3,027
     - 19.74%
     - 295.1
     - 85.5
     - 212.7
     - 1,334.4
   * - ribs
     - 117
     - 84.65%
     - 11,875.0
     - 35,824.9
     - 1,752.8
     - 6,896.8
   * - ECO clock repeaters
     - 5
     - 50.22%
     - 1,056.0
     - 957.1
     - 985.9
     - 1,009.3
   * - taps
     - 320
     - 75.61%
     - 42,489.3
     - 5,054.4
     - 7,855.3
     - 7,483.6

Off-rule wire by kind
---------------------

The script sorts the off-rule wire on met1 and met2 into three kinds: a
pin stub is a segment of at most 20 um with an end within 20 um of a pin
of its net (after the drops of at most 5 um are left out), a detour is
any other segment of at most 20 um, and a run is a longer segment. On
route-12's ECO database, of 29,710 um off the rule:

.. list-table::
   :header-rows: 1

   * - part of the tree
     - pin stubs (um)
     - detours (um)
     - runs (um)
   * - clock ports
     - 0.0
     - 0.0
     - 0.0
   * - trunk
     - 62.4
     - 17.4
     - 28.3
   * - spine
     - 663.8
     - 66.9
     - 56.2
   * - ring tree and other
     - 975.0
     - 146.8
     - 162.0
   * - pads
     - 1,547.1
     - 0.0
     - 0.0
   * - ribs
     - 1,446.7
     - 2,300.5
     - 4,902.4
   * - ECO clock repeaters
     - 312.5
     - 734.6
     - 948.1
   * - taps
     - 13,180.8
     - 528.8
     - 1,629.3
   * - all
     - 18,188.3 (61%)
     - 3,795.0 (13%)
     - 7,726.3 (26%)

Route-10b's database gave 18,625.2, 3,614.0 and 7,343.9 um (79.06% on
the rule). The taps' pin stubs, 44% of the whole on route-12, are the
detailed router's drops on met2 from the wide met3 wire to each pad's
input in the rows above and below it, inside the pin's global-route cell
where the guides allow the lower layers; on route-10b about 4 um a pin
beyond the 5-um drop over 3,137 pad inputs. The runs are mostly ribs leaving their
drivers, which the clock tree stage stacks at the spine: up to 17 ribs
share one column of global-route cells with about 7.5 met4 tracks, the
order rule books one track a net where the double rule needs two, and
the router puts the rest on met2 without a message (runs/route_11.rst).
Fixes that follow, none tried yet: rib drivers spread across the
columns, and pads on the rows of their tap's wire or reached from met3
by stacked vias.

No trunk wire lies on met3 or met4 off the rule, so every miss is wire
on met1 and met2. Two causes are known (runs record "Trunk wire on met1
and met2"):

* The global router moves an edge below its clock layers where met4 is
  full. Route-8 took the rule off the trunk nets for global routing, so
  they came last in layer assignment, and long rib runs went to met2
  (clk_rib_6_8: 526 um on met2 and 18 um on met3). The global route
  stage now gives them a rule of default width while it runs, which cut
  such guide runs from 2,676 um to 724 um on route-8's clock tree
  database.
* The detailed router's own short paths on met1 and met2 between a pin
  and the wide wire, mostly 5 to 20 um long, about 80% of the off-rule
  wire of route-8's routed database. No fix is in the flow yet.
* With the order rule the global router still lays part of some trunk
  nets under the die centre on met2: route-9's clk_rib_5_7 had 740 um of
  met2 guides, and the detailed router follows them.
* The ECO stage routes every trunk net again in each of its three
  rounds. On route-10 the ribs went from 89.70% after the route stage to
  85.16% at the end, and the taps from 83.13% to 76.25%. The pads' nets
  that the ECO stage's balance adds are short, 20.27% on the rule.

Worst nets
----------

The script lists every trunk net below 100% with its lengths by layer.
The ten with the most wire off the rule on route-12:

.. list-table::
   :header-rows: 1

   * - net
     - share
     - off, met1 (um)
     - off, met2 (um)
   * - eco_clock_repeater_1_net22948
     - 14.90%
     - 447.0
     - 577.8
   * - clk_rib_5_2_far_net
     - 20.21%
     - 389.4
     - 581.6
   * - clk_rib_5_3_far_net
     - 27.59%
     - 201.8
     - 653.1
   * - clk_rib_5_7_net
     - 32.47%
     - 221.4
     - 508.7
   * - eco_clock_repeater_4_net22951
     - 50.40%
     - 414.4
     - 288.5
   * - clk_rib_6_5_net
     - 0.00%
     - 28.6
     - 579.4
   * - clk_rib_4_11_far_net
     - 57.24%
     - 39.5
     - 497.1
   * - clk_rib_3_8_net
     - 10.42%
     - 7.1
     - 508.8
   * - clk_rib_5_4_net
     - 61.69%
     - 196.3
     - 219.7
   * - clk_rib_3_16_net
     - 0.00%
     - 24.6
     - 337.1
