Route 11: the release run of f992efe, route-11b and route-11c
=============================================================

Route-11 was to be the release run of 1.0: ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` in a fresh clone of f992efe with an empty build
folder, the flow of route-10b (the third clock tree design, and the ECO
stage's slow-wire rule of 944a54b) from synthesis on. It stopped in the
ECO stage's last round, so release 1.0 has not been made. Route-11b is
route-11's build with that round, fill and GDS run again from 36e4fc1,
then sign-off and the own checks; route-11c ran the same round from
c106070 on a copy of that build and passed sign-off.

Route-11
--------

Stage times: synthesis 51 s, placement 757 s, clock tree 106 s, global
route 747 s, detailed route 4,989 s, fill 35 s, the ECO stage's
extraction 139 s and its first two rounds 2,532 and 2,715 s. Short
global-route trials of three or four threads ran beside the detailed
route (below), which took 796 s longer than route-10's.

* Clock tree, global route and detailed route gave route-10's figures:
  32 rib repeaters, clk targets 3.272 and 3.068 ns, 1,125 and 450 pads,
  5,211,997 um of global route with no overflow, no router violation,
  and the route stage's own timing at setup -0.024 ns and hold
  -0.034 ns.
* ECO first round: 35 repeaters on slow nets (route-10 32; the rule of
  944a54b now takes nets driven by the resizer's clkbuf wire buffers),
  five clock repeaters, 65 cells new, resized or moved, 2,360 nets
  routed again. After it the stage's extraction read setup -0.342 ns
  and hold -0.013 ns (route-10 -0.473 and -0.074 ns).
* Second round::

      balance clk: 3001 groups, pad 0.290 ns, target 3.440 ns, group arrivals 2.650 to 3.940 ns before and 3.295 to 3.855 ns predicted, 1337 pads added and 52 taken out
      balance ring_clk: 165 groups, pad 0.274 ns, target 2.568 ns, group arrivals 2.330 to 2.810 ns before and 2.449 to 2.715 ns predicted, 14 pads added and 25 taken out

  After it: setup -0.004 ns and hold +0.081 ns.
* Last round: repair_timing, at the one endpoint under its 0.05 ns
  setup margin (u_solver.operand_a[8], -0.004 ns), stopped with::

      [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place16424/X' and net 'net16424' at grid (886650, 1424850): found route to 1 pins, expected 11

  The round's incremental global route reads the routes back from the
  database's guides, and the resizer rebuilds a changed net's tree from
  them. The guides of net16424 cover the global-route cells of all
  twelve of its pins in the second round's database; why the rebuilt
  route reached only one has not been found. Route-10b's last round
  had no setup endpoint to repair, so it never rebuilt a tree. make
  stopped with the stage, and sign-off did not run.

Two fixes followed. 4f52500 held the net and every cell on it with
dont_touch and ran the repair again, as the stage does for RSZ-3006; the
resizer stopped on the same net twenty times, since it had already
marked the net's parasitics stale and rebuilt them first on each retry.
36e4fc1 joins the net's driver to it again, which marks the net changed,
closes and reopens the incremental global route, which routes every
changed net again, and runs the repair again; the hold repair goes
through the same retry.

Route-11b: the last ECO round again, from 36e4fc1
-------------------------------------------------

Route-11's build folder kept everything up to the ECO stage's second
round. The last round, fill and GDS ran again by hand with 36e4fc1's
flow/eco.tcl and the commands of flow/backend.mk (``THREADS=8``), then
sign-off (``signoff run signoff/dfb.toml --record``), the three own
checks, and the hand-off views with their read-back. CI from a clean
clone ran beside the round. Route-11b is not one clean run of one
commit.

* Last round: the resizer stopped once on net16424 (RSZ-0074), the
  retry rerouted the changed nets globally, and the repair then found
  no setup endpoint under its margin; hold repair added 37 buffers
  (+0.081 to +0.100 ns). 37 cells new, resized or moved, 3,596 nets
  routed again, no DRT-1231. The round's own extraction after routing
  read setup -0.017 ns and hold +0.097 ns.
* Views (flow/views.tcl, one session a corner) and their read-back: every
  check passed.

Sign-off of route-11b::

    SIGNOFF FAIL dfb (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, rebuilt, levels, faults, record
    fail setup/func/ss_100C_1v60: -0.010813 ns (at least 0), u_solver.op2_a_index[2]$_DFF_P_/Q to u_solver.operand_a[8]$_DFF_P_/D; 1 of 19323 endpoints miss, by 0.01081 ns in all

The failing path runs through place16424/X, the driver of net16424
(a buf_2 into 61 fF and 11 loads, 0.471 ns of slew). It is the endpoint
that the round set out to repair: after the retry the resizer read the
rerouted nets on global-route estimates instead of the extraction, saw
the endpoint above its margin and left it. So 36e4fc1 keeps the stage
going but loses the repair it was stopped in, and is not the fix. A
fix has to give the resizer the extracted parasitics of the nets it
did not change after the retry, or repair that path another way, and
it has to be tried on route-11's second-round database before a clean
run.

One probe after route-11b, on route-11's second-round database in a
session of the stage's own set-up (both SPEF files read, incremental
global route started, no edit): ``estimate_parasitics -global_routing``
over every net from the routes read back from the guides finished with
84 warnings of a missing route to a pin (EST-0026, on other nets) and
none on net16424. The stop therefore follows a change that the repair
made around that net in its first move, not the net's stored guides;
which move has not been read. The same probe with the guides on li1
removed first stopped on EST-0005 (no global route): without them the
incremental route read back no routes at all.
That reading was wrong. In route-11c (below) the repair stopped on the
same tree with the net and every cell on it held from the start, before
any change to it: the estimate lays the routes read back as wire, while
the resizer builds a driver's tree by walking them from the driver's pin
and reached one of the eleven loads.

Every other check passed: hold +0.094 ns at the fast corner in both
modes, shift setup +12.888 ns, no pin over its slew or capacitance
limit, clock-pin slew 127.9 ps at typical, 79,537 placed cells at 48.4%,
4.173 m of wire and 569,761 vias, no router or DRC-deck error, LVS
clean, IR drop 0.51%, 159.3 mW on the workload (108.2 mW in the SRAMs,
36.7 mW in the clock network). The scan shift simulation passed (8
chains of 988 and 989 cells). The own checks (runs/route_11b/):

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - route-9
     - route-10b
     - route-11b
   * - clk skew, sink pairs
     - 0.6 ns
     - 0.852 ns
     - 0.842 ns
     - 0.899 ns
   * - clk insertion
     - 3.5 ns
     - 3.806 ns
     - 3.848 ns
     - 3.869 ns
   * - ring_clk skew, sink pairs
     - 0.6 ns
     - 0.463 ns
     - 0.481 ns
     - 0.479 ns
   * - ring_clk insertion
     - 3.5 ns
     - 2.693 ns
     - 2.709 ns
     - 2.712 ns
   * - trunk share
     - 100%
     - 80.00%
     - 79.06%
     - 78.49%

The worst clk pair is route-10b's (launch
u_solver.u_regs.g_word[6].value[2] at 3.671 ns, capture
u_solver.operand_a[2] at 2.772 ns), 57 ps later at launch. The second
round's balance aimed at 3.440 ns (route-10 3.478 ns), and the latest
sinks again sit behind the first round's clock repeaters.

Route-11c: the last ECO round again, from c106070
--------------------------------------------------

A copy of route-11's build folder up to the ECO stage's second round
ran the last round with flow/eco.tcl and flow/eco_round.sh as they
stand in c106070, fill and GDS, then sign-off (``signoff run
signoff/dfb.toml``, without --record) and the skew and trunk checks,
all at ``THREADS=8``. Three tries came first, each a run of the round
on the same database:

* net16424 and every cell on it held with dont_touch from the start:
  the repair stopped on RSZ-0074 at the same net before any change;
* the net routed globally again, then every net's parasitics estimated
  from the global routes and the extraction read again: the slew
  repair then built its trees from the global routes too and stopped
  on RSZ-0074 at net14750, a reset net of 24 pins, even after that net
  was routed globally again;
* two short probes on the same database, the repair without its
  buffering, cloning and buffer-removal moves, and the net routed
  globally again with the extraction read again: both took
  u_solver.operand_a[8] from -0.004 ns to +0.087 ns by one resize, by
  the repair's own figures.

c106070 takes the last of these. A round that stops on RSZ-0074 names
the net in treeless_nets.txt in its folder and ends with status 3;
flow/eco_round.sh then runs it again from its input database, and the
round routes each named net globally again (its driver joined to it
again and the incremental route closed and opened) and reads both
corners' extraction again before any edit. In route-11c the round ran
twice: the first stopped on net16424 as route-11's had, the second
resized one cell on the path (setup +0.087 ns by the repair's figures),
added 37 hold buffers, and routed 3,598 nets again; 38 cells new,
resized or moved. The round's own extraction after routing read setup
0.000 ns (no endpoint below zero) and hold +0.097 ns. The round took
1,201 s with both runs.

Sign-off of route-11c::

    SIGNOFF PASS dfb: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Setup +0.085 ns at the slow corner, hold +0.095 ns at the fast corner
in both modes, shift setup +12.886 ns, 79,523 placed cells at 48.4%,
4.174 m of wire and 569,660 vias, no router or DRC-deck error, LVS
clean, IR drop 0.51%, 159.3 mW on the workload. The lock check is not
applicable in a folder without the locked limits beside it. The own
checks: clk skew 0.899 ns and insertion 3.869 ns (as route-11b), ring_clk
0.479 and 2.712 ns, trunk share 78.89% (18,188 um of pin stubs, 3,795 um
of detours and 7,726 um of runs off the rule). The scan shift simulation
and the views were not run on route-11c. Route-11c is a test of the
fix on a copied build, not a clean run; the clean run of c106070 is
route-12.

Where the trunk wire off the rule lies
--------------------------------------

scripts/trunk_rule.tcl now sorts the off-rule wire on met1 and met2 by
kind (41cfa2e): a pin stub is a segment of at most 20 um with an end
within 20 um of a pin of its net (the drops of at most 5 um are left out
before, as the count has always done), a detour is any other segment of
at most 20 um, and a run is a longer segment. On route-10b's ECO
database, 29,583 um of trunk wire lay off the rule:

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

Route-11b's ECO database, by the same script: 18,152.3 um of pin stubs,
3,800.5 um of detours and 8,314.7 um of runs (30,267.5 um in all).

* Pin stubs are the larger share. The taps' nets reach about ten pads
  each, in rows above and below the met3 wire, and the detailed router
  drops from the wide wire to each pad's input on met2 (the vertical
  layer) inside the pin's global-route cell, where the guides allow
  the lower layers for pin access. 13,264 um over 3,137 pad inputs is
  about 4 um per pin beyond the 5-um drop.
* The runs are the rib nets leaving the rib drivers. The clock tree
  stage stacks each column's rib drivers at the spine (column 3: 17
  drivers at x = 1048.3 um, y = 701.8 to 862.2 um), and each rib runs
  up to 500 um north in the same column of global-route cells. One such
  column holds about 7.5 met4 tracks, and the order rule books one
  track a net where the double rule needs two. Global routing of
  route-10's clock tree database with the global route stage's settings
  left long met2 guides on two trunk nets (clk_rib_3_9 511 um,
  clk_rib_3_8 490 um: met2 at x = 1048.8 to 1055.7 um from y = 793.5 to
  1283.4 um), with met4 at 11% overall and no overflow reported. After
  the stage's repair, antenna and pin-shift reroutes, eight trunk nets
  held 1,948 um of such guides (clk_rib_6_5 600 um, clk_rib_4_11_far
  573 um, clk_rib_3_8 483 um, clk_rib_5_3_far 366 um).
* Two trials at global route on the same database did not hold up. A
  met2 capacity cut over the eleven rib columns
  (set_global_routing_region_adjustment, 0.5 and 0.9) made the router
  report 62.4 and 32.7 million met2 resources instead of 0.75 million,
  so the command did not do in this build what it was asked. A global
  met2 adjustment of 0.6 (0.3 in the flow) left 538 um of long trunk
  guides on two other nets (clk_rib_5_7_far, clk_rib_7_4_far), but took
  97 overflow iterations against 20, 18.5 minutes at three threads against
  1.8 at four, and 8%
  more wire (5,653,604 um); 0.75 was stopped at its 49th. Neither is in the flow.

The fixes that follow from this are in the clock tree and routing
design, not in the count: rib drivers spread across the columns
instead of stacked at the spine, and pads placed on the rows of their
tap's wire or reached from met3 by stacked vias. Neither has been tried.

The flow's own SPEF read-back and nets named like instances
-----------------------------------------------------------

The route stage and each ECO round extract each corner, write the SPEF
and read it back (flow/corners.tcl). The clock tree stage and the ECO
stage's balance name each new clock net after the cell that drives it
(clk_tap_259 drives the net clk_tap_259), and the finish stage renames
such nets apart (clk_tap_259_net) only when it writes the netlist. On
a database where a net and an instance share a name, OpenSTA's SPEF
reader takes a node of that net for a pin of the instance and leaves
the net's wire out (STA-1652, "pin clk_tap_259:71 not found"; the route
stage and the second and last ECO rounds of route-10 printed it past
its limit of 1,000). Read back with ``report_parasitic_annotation``
on route-10's databases and SPEF files:

.. list-table::
   :header-rows: 1

   * - database and SPEF
     - nets named like an instance
     - drivers partly unannotated
   * - route stage
     - 2,353 clock nets
     - 2,297
   * - ECO first round (from the renamed, filled database)
     - 0
     - 0
   * - ECO second round (the balance's pads, clk_pad_eco_N)
     - 1,465 clock nets
     - 1,437

The route stage's timing report and the last ECO round's repair
therefore see those clock nets with pin loads only; the last round
reads the second round's SPEF. The second round's balance reads the
first round's SPEF, which has no such net, so the balance itself is
not touched. Sign-off, the skew check and the hand-off views extract
the finished, renamed database and are not touched either. The last
round's hold reading stayed within 4 ps of sign-off's on route-10b, so
the pads' short nets move little, but the rename belongs where the
nets are made (flow/clock_balance.tcl's new_net, used by the clock tree
stage and the ECO balance). No run has used such a change yet.

What is open
------------

* Release 1.0: no clean ``make signoff`` has passed since route-9. The
  next clean run needs a last ECO round that repairs through RSZ-0074
  without losing the extraction (above); route-11's databases up to the
  second round are the place to try it, since the stages before it
  repeat exactly at eight threads.
* clk skew and insertion and the trunk share, as in signoff/pending.
* The nets named like instances in the flow's own SPEF read-back.
