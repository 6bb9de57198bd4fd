Route-21 and route-22: trunk nets on their layers through the ECO rounds, and taps kept fixed
=============================================================================================

Route-20 passed sign-off under the SRAM grade with 10% OCV at the slow
corner, but its own checks read worse than release 1.1's listed
figures (clk skew 1.060 ns against 0.896 ns, insertion 3.876 ns against
3.869 ns, trunk share 75.62% against 78.90%). Route-20b, release 1.1's
flow with the same grade, failed sign-off's tap check after its ECO
stage moved three taps. Both causes are in the ECO stage.

Cause: trunk nets off their layers
----------------------------------

We ran scripts/trunk_rule.tcl on route-20's databases after each stage:

.. list-table::
   :header-rows: 1

   * - database
     - trunk nets
     - trunk length (um)
     - share
   * - route stage
     - 1,613
     - 132,898
     - 84.54%
   * - first ECO round
     - 1,622
     - 126,807
     - 79.41%
   * - second ECO round (balance)
     - 2,346
     - 128,184
     - 75.66%
   * - last ECO round
     - 2,346
     - 128,276
     - 75.62%

The first round's nine clock repeater nets came out at 39% on the rule,
and the second round took the taps from 80.18% to 71.92%, when its pads
made the taps' nets change.

The global router gives a clock net the ``-clock`` layer range (met3 and
met4) when the net drives no register clock pin, which every trunk net
passes. The range is only a preference: where no layer of the range has
a free track on an edge of the net's planar route, layer assignment
takes the nearest layer below and lowers the net's bottom layer for the
rest of it, without a message. It also assigns the nets that carry a
non-default rule first. Two things in the ECO rounds made that bite:

* The rounds took every rule off for their incremental global route,
  and so did antenna repair after detailed routing (GRT-0183 with the
  double rule), so the trunk nets that they rerouted came after the
  signal nets. The global route stage gives them ``trunk_order``, a
  rule of default width and spacing, for that reason.
* An incremental route keeps the tracks of every net that it does not
  reroute. A new clock repeater's net (rib 5's repeaters stand beside
  their drivers, since halfway lies on the scratch SRAM) has no route of
  its own to fall back on, and on its way round the SRAM the unchanged
  signal nets hold met3 and met4. On route-20's filled database with
  its first round's extraction, the round's incremental route laid
  eco_clock_repeater_2's net with 966 um of met1 and met2 guide beyond
  its pin cells, with and without ``trunk_order`` (``trunk_order``
  alone mended only the first repeater's net, 442 um of met1 and met2
  before). This matches the earlier trial on route-8's databases
  (runs/trunk_layers.rst).

The router reroutes a dirty net only where the global-route cells of its
pins change, and otherwise keeps its guides.

Cause: taps moved
-----------------

Each round locked its unchanged cells around its detailed placement and
then set every locked cell except the macros to PLACED, the taps
(LOCKED since the tap stage) included. The antenna repair after the
round's detailed routing legalizes its diodes over all placed cells, and
on route-20b the second round moved three taps, leaving 17 cells over
15 um from a tap.

Fix
---

* aa2edfa: the session script holds the rule swap. The global route
  stage, antenna repair in every detailed route and every ECO round give
  the trunk nets ``trunk_order`` while the global router runs, and each
  clock net that a round adds to the trunk (clock repeaters, the
  balance's pads) gets it too, with the trunk rule for detailed routing.
  A round keeps the cells that it locked locked through routing and
  antenna repair and places only those again at the end, so taps and
  macros stay fixed and only new and resized cells move.
* fab83a3: in the rounds with clock edits (the first and the balance),
  after the incremental route, each trunk net whose guides run over two
  global-route cells on met1 or met2 is routed again while the signal
  nets that hold the layer above over those runs (met3 over met1, met4
  over met2) keep only their drivers, and those nets are routed after
  it, up to three times. The trunk net gives up one load pin for one
  incremental route and takes it back in the next, so that the router
  sees its pins change. The moved signal nets lose their wires and are
  routed in detail with the round's other changes.

On route-20's filled database, in the first round up to its incremental
route (no detailed routing), fab83a3's passes found 20 trunk nets with
such runs, moved 471, 77 and 15 signal nets in 63 s, and left one
(clk_tap_120_net). Every clock repeater net's guides lay on met3 and
met4 beyond their pin cells.

Runs
----

Both are ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean
clone with an empty build folder, side by side:

* route-21: aa2edfa (rule swap and taps);
* route-22: fab83a3 (route-21's flow and the passes).

Route-21 was stopped at the start of its second ECO round, so that
route-22 would have the machine to itself. Its stages up to the route
stage and route-22's are the same flow. Its global route stage gave the
same database figures as route-20's (setup 0.000 ns, hold +0.055 ns
after repair, 709 buffers in 604 nets), and its route stage the same
trunk share (84.54% of 132,906 um). Its first ECO round read:

.. list-table::
   :header-rows: 1

   * - after the first ECO round
     - route-20
     - route-21
   * - trunk share
     - 79.41%
     - 78.82%
   * - clock repeater nets on the rule
     - 39.11%
     - 35.09%
   * - taps' nets on the rule
     - 80.18%
     - 78.99%
   * - stage time
     - 1,959 s
     - 3,902 s (beside route-22)

So ``trunk_order`` alone does not hold the clock repeaters' nets. The
round's own extraction read setup -0.021 ns and hold +0.006 ns, as a
first round does before the balance and the last round. All 53,563
taps were still locked after it, where route-20's first round had set
them all to PLACED.

Route-22's first round found 25, 5 and 2 trunk nets below their layers
in its three passes and moved 521, 82 and 16 signal nets out of their
way. Antenna repair after its detailed route found 75 nets and put 233
diodes on them in five iterations (route-21: 16 nets, 18 diodes), and
the detailed route after that started from 9,265 violations.

Open
----

* Route-22 did not finish its first ECO round. The detailed route
  after its first antenna repair took 30 iterations (9,265, 3,325,
  2,903, 1,309 violations at the start, 367 after the ninth at about 3
  minutes an iteration, 0 after the thirtieth), against 8 for
  route-21's. The second antenna repair found 13 nets, and the detailed
  route after it started from 2,298 violations; the run ended with the
  session that ran it at 80 violations after that route's seventh
  iteration. The passes thus cost detailed routing much of what they
  gain in trunk layers, since the signal nets that they move fall onto
  met1 and met2 in the same crowded cells (the last shorts were on met1
  and met2).
* Neither run has a sign-off verdict or own-check figures, and no
  detailed route of the passes' first trial was run.
