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

Route-10b, ECO stage's database (runs/route_10.rst): 79.06% of
141,251 um on 3,630 trunk nets, every one of them under the rule, with
19,282 pin drops (28,707 um) left out. The target is missed. Route-8 read
83.41% and route-9 80.00% by the same check, route-10's database after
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
     - 111.7
     - 917.6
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
     - 85.82%
     - 4,950.4
     - 29.2
     - 125.3
     - 697.2
   * - ring tree and other
     - 35
     - 81.22%
     - 3,371.5
     - 2,475.5
     - 369.5
     - 982.1
   * - pads
     - 3,137
     - 20.27%
     - 342.9
     - 151.4
     - 306.2
     - 1,638.0
   * - ribs
     - 117
     - 85.16%
     - 12,224.6
     - 35,773.2
     - 1,492.5
     - 6,871.9
   * - ECO clock repeaters
     - 5
     - 47.24%
     - 947.4
     - 863.9
     - 1,018.4
     - 1,004.2
   * - taps
     - 320
     - 76.25%
     - 42,959.3
     - 5,111.2
     - 7,469.5
     - 7,500.1

Off-rule wire by kind
---------------------

The script sorts the off-rule wire on met1 and met2 into three kinds: a
pin stub is a segment of at most 20 um with an end within 20 um of a pin
of its net (after the drops of at most 5 um are left out), a detour is
any other segment of at most 20 um, and a run is a longer segment. On
route-10b's ECO database (scripts/trunk_rule.tcl of 41cfa2e), of
29,583 um off the rule:

.. list-table::
   :header-rows: 1

   * - part of the tree
     - pin stubs (um)
     - detours (um)
     - runs (um)
   * - taps
     - 13,264.4
     - 551.3
     - 1,153.8
   * - ribs
     - 1,463.4
     - 2,251.6
     - 4,649.5
   * - pads
     - 1,944.2
     - 0.0
     - 0.0
   * - ECO clock repeaters
     - 310.4
     - 582.0
     - 1,130.2
   * - ring tree and other
     - 881.0
     - 144.7
     - 325.9
   * - spine and trunk
     - 761.7
     - 84.3
     - 84.5
   * - all
     - 18,625.2 (63%)
     - 3,614.0 (12%)
     - 7,343.9 (25%)

Route-11b's database gave 18,152.3, 3,800.5 and 8,314.7 um (78.49% on
the rule). The taps' pin stubs, 45% of the whole, are the detailed
router's drops on met2 from the wide met3 wire to each pad's input in
the rows above and below it, inside the pin's global-route cell where
the guides allow the lower layers; about 4 um a pin beyond the 5-um
drop over 3,137 pad inputs. The runs are mostly ribs leaving their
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
The ten with the most wire off the rule on route-10b:

.. list-table::
   :header-rows: 1

   * - net
     - share
     - off, met1 (um)
     - off, met2 (um)
   * - eco_clock_repeater_1_net22945
     - 6.71%
     - 420.7
     - 567.2
   * - clk_rib_5_2_far_net
     - 22.96%
     - 329.9
     - 537.5
   * - eco_clock_repeater_4_net22948
     - 49.10%
     - 417.3
     - 277.8
   * - clk_rib_5_7_net
     - 38.60%
     - 180.9
     - 479.8
   * - clk_rib_6_5_net
     - 1.52%
     - 16.8
     - 580.2
   * - clk_rib_4_11_far_net
     - 57.24%
     - 39.5
     - 497.1
   * - clk_rib_5_3_far_net
     - 58.25%
     - 145.6
     - 387.9
   * - clk_rib_3_8_net
     - 10.29%
     - 28.2
     - 488.1
   * - clk_rib_4_11_net
     - 13.73%
     - 47.8
     - 393.5
   * - clk_rib_5_4_net
     - 66.69%
     - 146.6
     - 216.0
