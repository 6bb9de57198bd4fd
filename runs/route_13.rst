Route 13 and route 14: the release tree with named nets, spread ribs and kept trunk wires
=========================================================================================

Both runs were ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a
fresh clone with an empty build folder. They tried three changes to
release 1.0's flow, each aimed at a cause that the records name, after
the fourth tree design had been stopped at the clock tree stage
(tree_4.rst):

* Clock nets named apart from their drivers. The clock stage named each
  new driver's output net like the driver, and a SPEF read back into the
  timer drops the wire of such a net (STA-1652). On route-12 the route
  stage's read-back warned 1,001 times and the last ECO round's 2,002
  times (the log stops each kind of warning at 1,000 a file).
* Rib drivers spread along the spine under their taps, where route-12 had
  stacked up to 17 rib nets in one column of global-route cells.
* In the ECO stage, unchanged trunk nets keep their wires, except those
  with a ruled met3 or met4 segment shorter than the rule's width plus
  spacing. The router reads a wire back at the layer's own width and
  mends the notches that this leaves by routing pieces of the net again.
  On a copy of route-12's second-round database, read back with no edit,
  it reported 3,219 same-net spacing violations on 395 trunk nets, and
  a last round that kept every trunk wire left 247 nets cut apart in its
  extraction. With the exception, 434 nets were routed again and every
  net was whole at both corners.

Route-13 (8ae952e) carried the first two, route-14 (5cc2c64) all three.
Both were worse than route-12, so release 1.0 stays, and main's flow is
1.0's again. The changes are on branches r1 (8ae952e) and
keep-trunk-trial (5cc2c64).

Route-13
--------

Stage times: synthesis 45 s, placement 492 s, clock tree 80 s, global
route 387 s, detailed route 3,861 s, fill 27 s, the ECO stage's
extraction 99 s and its rounds 1,504, 961 and 776 s.

* The clock tree stage put 40 repeaters on rib nets over 0.17 pF, where
  route-12 had 32. On its own placement parasitics it read clk skew
  0.916 ns and insertion 3.465 ns (route-12 there: 0.976 and 3.448 ns).
* No STA-1652 warning in the route stage or in any ECO round. With the
  clock wire read back, the route stage's skew report launched its worst
  clk pair at 3.747 ns, where route-12's had 2.437 ns.
* The first ECO round put four clock repeaters on rib nets. The second
  round's balance read group arrivals of 2.645 to 4.042 ns and aimed at
  3.148 ns; pads cannot delay a late group, so the tree came out with
  1.218 ns of skew and 4.010 ns of insertion on that round's extraction.
  The latest groups lie behind clk_rib_5_7, its clock repeater and
  clk_rib_5_7_far (0.995 ns at 0.204 pF), as route-12's worst launch lay
  behind rib 5's repeaters.
* The last round read setup -0.084 ns before its edits, yet its setup
  repair reported no violation (RSZ-0098), and after it had routed 2,740
  nets again its extraction read -0.254 ns. The cause was found later
  (route_16.rst): the round's rule had put a repeater
  (eco_repeater_123123) on that path, and the resizer timed the
  repeater's new nets with no wire (EST-0027), since the round's
  parasitics came from SPEF alone.

Sign-off::

    SIGNOFF FAIL dfb (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, rebuilt, levels, faults, record
    fail setup/func/ss_100C_1v60: -0.25389 ns (at least 0), u_solver.op2_a_index[3]$_DFF_P_/Q to u_solver.fail$_DFFE_PN0P_/D; 1 of 19332 endpoints miss, by 0.2539 ns in all

The path runs 12.7 ns through the solver's operand selection. Its
capture clock arrives 0.38 ns before its launch clock, behind two pads
and a register buffer on rib 6.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - route-12
     - route-13
   * - setup, func, slow corner
     - 0 ns
     - +0.085 ns
     - -0.254 ns (failed)
   * - hold, fast corner
     - 0 ns
     - +0.095 ns
     - +0.099 ns
   * - setup, shift, slow corner
     - 0 ns
     - +12.886 ns
     - +12.964 ns
   * - clk skew, sink pairs
     - 0.6 ns
     - 0.899 ns
     - 1.243 ns
   * - clk insertion
     - 3.5 ns
     - 3.869 ns
     - 4.034 ns
   * - ring_clk skew
     - 0.6 ns
     - 0.479 ns
     - 0.458 ns
   * - ring_clk insertion
     - 3.5 ns
     - 2.712 ns
     - 2.713 ns
   * - trunk share
     - 100%
     - 78.89%
     - 82.13%
   * - IR drop
     - 3%
     - 0.51%
     - 0.50%
   * - power on the workload
     -
     - 159.3 mW
     - 155.9 mW

Every other sign-off check passed, and so did the scan shift simulation
(8 chains of 988 and 989 cells). The worst clk pair launches
u_solver.region_cycles[10] at 4.027 ns against solve_cycles_max[10] at
2.784 ns. We cannot tell from one run how much of the late tail comes
from the spread ribs and how much from the route stage and ECO rounds
now timing the clock wire; both changes were taken out.

Route-14
--------

Route-14's routed and filled databases are byte for byte route-13's.
Its first ECO round kept the wires of the unchanged trunk nets and
routed 546 nets again, 436 of them ruled nets that the router would misread. The
stage's own check then failed on the round's extraction::

    SPEF CHECK FAILED: .../build/eco1/slow.spef: 1 nets with their pins in more than one RC network
      clk_rib_4_5_far_net: 3 pin groups

clk_rib_4_5_far_net was kept with its wire and not named as misread, so
the router cut it while mending the routes around it. The trial on
route-12's last round had already found 10 such kept nets changed,
though whole. The run stopped there. The trunk rule script on the first
round's database read 85.56% for route-14 and 85.55% for route-13, which
had routed every trunk net again, so keeping the wires did not raise the
share.

Not run: sign-off, views and the own checks of route-14, and any run of
the naming change alone.
