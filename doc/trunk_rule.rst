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

Route-20, the run of record (runs/route_20.rst), reads 75.62% of
128,276 um on 2,346 trunk nets, every one of them under the rule, with
14,043 pin drops (20,938 um) left out. 578 nets carry some wire off the
rule, and all of it is on met1 and met2. The check's own tables are in
runs/route_20/trunk_rule.txt.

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
     - 117.4
     - 900.1
     - 0.0
     - 0.0
   * - trunk
     - 3
     - 90.79%
     - 1,195.7
     - 210.8
     - 118.7
     - 24.0
   * - spine
     - 11
     - 87.90%
     - 4,919.5
     - 12.2
     - 117.0
     - 561.7
   * - ring tree and other
     - 35
     - 80.07%
     - 2,742.0
     - 2,076.2
     - 433.6
     - 766.0
   * - pads
     - 1,893
     - 14.22%
     - 194.3
     - 58.5
     - 237.8
     - 1,287.7
   * - ribs
     - 114
     - 83.40%
     - 10,908.7
     - 33,616.1
     - 1,680.5
     - 7,179.5
   * - ECO clock repeaters
     - 9
     - 41.04%
     - 1,737.2
     - 1,756.2
     - 2,326.6
     - 2,691.4
   * - taps
     - 279
     - 72.51%
     - 32,872.1
     - 3,679.2
     - 6,833.4
     - 7,022.1

The share falls through the ECO stage. The same check on route-20's
databases after each stage:

.. list-table::
   :header-rows: 1

   * - database
     - trunk nets
     - share
   * - route stage
     - 1,613
     - 84.54%
   * - first ECO round (clock repeaters)
     - 1,622
     - 79.41%
   * - second ECO round (balance)
     - 2,346
     - 75.66%
   * - last ECO round
     - 2,346
     - 75.62%

Off-rule wire by kind
---------------------

The script sorts the off-rule wire on met1 and met2 into three kinds. A
pin stub is a segment of at most 20 um with an end within 20 um of a pin
of its net (after the drops of at most 5 um are left out), a detour is
any other segment of at most 20 um, and a run is a longer segment. Of
route-20's 31,280 um off the rule, 53% is pin stubs, 16% detours and
31% runs.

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
     - 65.3
     - 32.7
     - 44.6
   * - spine
     - 627.7
     - 26.9
     - 24.1
   * - ring tree and other
     - 733.6
     - 96.3
     - 369.7
   * - pads
     - 1,525.5
     - 0.0
     - 0.0
   * - ribs
     - 1,324.4
     - 2,489.8
     - 5,045.8
   * - ECO clock repeaters
     - 362.1
     - 1,824.4
     - 2,831.4
   * - taps
     - 12,013.2
     - 539.2
     - 1,303.1
   * - all
     - 16,651.8
     - 5,009.3
     - 9,618.9

Where the wire off the rule lies
--------------------------------

* The global router takes the clock layer range (met3 and met4) as a
  preference. Where no layer of the range has a free track on an edge
  of a net's planar route, it takes the nearest layer below and lowers
  the net's bottom layer for the rest of the net, without a message. It
  assigns the nets with a non-default rule first, so the trunk nets
  carry ``trunk_order``, a rule of default width and spacing, in every
  global route after the clock tree stage.
* The ribs leave their drivers, which the clock tree stage stacks at the
  spine, in columns of global-route cells with about 7.5 met4 tracks,
  and rib 5's sections go round the scratch SRAM. The router puts what
  does not fit on met2.
* An incremental route keeps the tracks of every net that it does not
  reroute. A trunk net that an ECO round adds or changes (the first
  round's clock repeaters, the taps' nets that the balance's pads
  change) therefore runs on met1 and met2 wherever unchanged signal
  nets hold met3 and met4 along its way. On route-20 the clock repeater
  nets are 41% on the rule and the taps fell from 80% to 72% in the
  second round. The flow now moves such guide runs to met3 and met4
  after every global route (the session script's ``lift_trunk_guides``).
* The detailed router does not hold a net to its guides' layers, and
  each ECO round routes every trunk net again among the signal wires
  that it keeps. A trunk net whose met3 or met4 tracks those wires hold
  goes down to met1 and met2 beside them, guides or no guides. So in
  route-23, main's flow, the route stage reached 86.17% (ribs 91.36%)
  and the rounds took the share to 81.31%, 78.14% and 78.05%, with the
  clock repeater nets at 51.47% and the taps at 75.03%
  (runs/route_23.rst). The rounds now route again the signal nets
  along the met3 and met4 runs of each trunk net that they add or
  change, with it. In route-26, the run of record, the route stage
  reached 85.56% and the ECO rounds left 82.30%
  (runs/route_26/trunk_rule.txt): 67% of the 23,414 um off the rule is
  pin stubs, most on the taps' nets (78.55%) and on the 2,572 nets of
  the balance's pads (22.45%). The tables above and below are route-20's.
* The pin stubs are the detailed router's drops from the wide met3 wire
  to each pad's input in the rows around it, inside the pin's
  global-route cell, where the guides allow the lower layers.

Worst nets
----------

The script lists every trunk net below 100% with its lengths by layer.
The ten with the most wire off the rule on route-20:

.. list-table::
   :header-rows: 1

   * - net
     - share
     - off, met1 (um)
     - off, met2 (um)
   * - clk_rib_5_1_far_net
     - 18.44%
     - 305.4
     - 635.7
   * - eco_clock_repeater_2_net25175
     - 5.12%
     - 437.6
     - 499.3
   * - eco_clock_repeater_3_net25176
     - 32.87%
     - 225.4
     - 592.3
   * - eco_clock_repeater_4_net25177
     - 41.03%
     - 247.0
     - 528.9
   * - eco_clock_repeater_5_net25178
     - 49.35%
     - 279.9
     - 436.5
   * - eco_clock_repeater_9_net25182
     - 41.32%
     - 523.3
     - 109.0
   * - clk_rib_5_2_far_net
     - 45.90%
     - 463.3
     - 167.1
   * - eco_clock_repeater_1_net25174
     - 44.79%
     - 331.7
     - 292.8
   * - clk_rib_5_3_far_net
     - 63.28%
     - 210.9
     - 368.4
   * - eco_clock_repeater_8_net25181
     - 68.87%
     - 216.6
     - 128.8

