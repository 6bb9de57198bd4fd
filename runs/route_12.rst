Route 12: the release run of c106070
====================================

Route-12 is the release run of 1.0: ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` in a fresh clone of c106070 with an empty build
folder, then ``make views views-check`` on its result. The flow is
route-11's (f992efe) with the ECO stage's rerun after RSZ-0074
(flow/eco_round.sh), which route-11c had tried on a copy of route-11's
build. Route-11c's sign-off and views and CI of c106070 ran beside the
placement, global route and detailed route; nothing else ran.

Stages
------

Stage times: synthesis 46 s, placement 655 s, clock tree 90 s,
global route 650 s, detailed route 4,294 s, fill 29 s, the ECO stage's
extraction 118 s and its rounds 2,081, 2,047 and 1,058 s (the last with
both of its runs), fill and GDS 27 s.

* The routed database and the databases of the ECO stage's first two
  rounds are byte for byte route-11's. The route stage's own timing read
  setup -0.024 ns and hold -0.034 ns, with no router violation. The
  first round put repeaters on 35 slow nets and five clock repeaters on
  rib nets (after it setup -0.342 ns, hold -0.013 ns), and the second
  round's balance aimed at 3.440 ns (after it setup -0.004 ns, hold
  +0.081 ns).
* Last ECO round, first run::

      [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place16424/X' and net 'net16424' at grid (886650, 1424850): found route to 1 pins, expected 11

  The second run, started by flow/eco_round.sh from the same input
  database, routed net16424 globally again and read both corners'
  extraction again before its edits (setup -0.004 ns and hold
  +0.081 ns as before). The setup repair then resized one cell and
  reached +0.087 ns by its own figures, hold repair added 37 buffers,
  38 cells were new, resized or moved, and 3,598 nets were routed
  again. The round's extraction after routing read setup 0.000 ns and
  hold +0.097 ns. The ECO stage's database is byte for byte route-11c's.

Sign-off
--------

::

    SIGNOFF PASS dfb: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Every check passed. The lock check does not apply in a clone without
the locked limits beside it; the committed limits of c106070 compare
equal to the lock in the working checkout (``signoff run --only
lock``, PASS).

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - WNS setup (ns)
     - TNS setup (ns)
     - worst hold (ns)
   * - func
     - ss_100C_1v60
     - +0.085
     - 0.000
     - +0.298
   * - func
     - tt_025C_1v80
     - +3.267
     - 0.000
     - +0.202
   * - func
     - ff_n40C_1v95
     - +4.173
     - 0.000
     - +0.095
   * - shift
     - ss_100C_1v60
     - +12.886
     - 0.000
     - +0.298
   * - shift
     - tt_025C_1v80
     - +16.600
     - 0.000
     - +0.202
   * - shift
     - ff_n40C_1v95
     - +17.506
     - 0.000
     - +0.095

No endpoint is below zero in any mode or at any corner, so TNS is 0
throughout. The worst path of each mode, corner and check is in
runs/route_12/worst_paths.txt (scripts/path_excerpt.py). No pin is over
its slew or capacitance limit; clock-pin slew is 127.9 ps at typical
at most. 79,523 placed cells at
48.4%, 4.174 m of wire and 569,660 vias, no router or
DRC-deck error, LVS clean, IR drop 0.51%, 159.3 mW on the workload
(108.2 mW in the SRAMs, 36.7 mW in the clock network). The
bench gave 32 cycles per range cell, a latency of 26 cycles and 3,621
solve cycles per region. The record check does not apply to a run that
writes the record (runs/signoff.csv, renewed from this run).

Own checks
----------

The skew check on sign-off's slow-corner parasitics, the trunk check on
the ECO stage's database (runs/route_12/clock_skew.txt and
trunk_rule.txt, the first lines of each report):

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - route-10b
     - route-12
   * - clk skew, sink pairs
     - 0.6 ns
     - 0.842 ns
     - 0.899 ns
   * - clk insertion
     - 3.5 ns
     - 3.848 ns
     - 3.869 ns
   * - ring_clk skew, sink pairs
     - 0.6 ns
     - 0.481 ns
     - 0.479 ns
   * - ring_clk insertion
     - 3.5 ns
     - 2.709 ns
     - 2.712 ns
   * - trunk share
     - 100%
     - 79.06%
     - 78.89%

* The worst clk pair launches u_solver.u_regs.g_word[6].value[2] at
  3.671 ns against u_solver.operand_a[2] at 2.772 ns, and the latest
  sink is set_bounds[41] at 3.869 ns, behind the first round's clock
  repeaters; the worst gate-enable pair reads 1.093 ns at 5.406 ns of
  gating slack. The misses stand as after route-10, and they stay in
  signoff/pending.
* The scan shift simulation passed on the ECO stage's netlist
  (8 chains of 988 and 989 cells).

Views
-----

``make views`` and ``make views-check`` in route-12's clone after its
sign-off run, and every check passed: the LEF's 3283.02 x 2061.76 um and
214 pins against the layout, both netlists against the layout's 79,532
instances (243,193 and 561,303 pin connections), 189 unannotated drivers
in each SPEF, every one alone on its net, and filt_valid's arc in each
model within 0.2 ps of the block timed as the model is written (slow
corner, rise, model 3.7487 ns, block 3.7485 ns). Each view's SPEF is
the same as sign-off's but for the date line. The GDS and the SDCs are
not read back. The shift-mode hold between the domains at the fast
corner, read on the same database (doc/integration.rst), is +0.419 ns
from clk to ring_clk and +0.111 ns from ring_clk to clk.

Pictures: runs/route_12/dfb_eco.png (the ECO stage's database) and
runs/route_12/clock_nets.png (the clock nets over the floorplan, by
scripts/clock_picture.tcl).
