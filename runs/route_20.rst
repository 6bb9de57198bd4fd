Route-20: the SRAM grade with 10% OCV at the slow corner, signed off
====================================================================

At the slow corner the SRAMs' late delay derate was the corner ratio
times 5% OCV times the aging (1.637 x 1.05 x 1.08 = 1.856), where every
other instance with a typical view only carries 10% OCV. 374fc9e
restores 10% on top of the ratio (1.637 x 1.10 x 1.08 = 1.945, 4.8%
more on every SRAM delay arc; early 0.90 and the checks' ratio as
before) in constraints/grade.tcl, which every stage, the ECO rounds'
corner scenes, the views and the own checks take the derate from. The
sign-off run's effective SDC at the slow corner holds
``set_timing_derate -cell_delay -late 1.944540`` on both SRAMs.

Release 1.1's routed database was not kept, so the grade could only be
timed on a new layout. Two runs went side by side at eight threads
each, each ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a
clean clone with an empty build folder:

* route-20: 374fc9e, main's flow (route-19's) with the restored grade;
* route-20b: cec07dc (branch rel11-ocv), release 1.1's flow (f3d4759)
  with the same one-line grade change.

Route-20 passed sign-off. Route-20b met every slack but failed the
placement check on taps, so route-20 is the run of record for the
restored grade.

Route-20
--------

Stage times: synthesis 46 s, placement 521 s, scan 20 s, clock tree
85 s, global route 848 s, route 4,226 s, fill 31 s, the ECO stage's
extraction 97 s and its rounds 1,959, 1,660 and 1,134 s, fill and GDS
25 s; sign-off about 32 minutes (DRC 1,914 s). The synthesis, floorplan
and power grid stages read nothing that the grade sets and are
route-19's; from placement on, repair sees the new derate.

* Global route: before repair setup -1.546 ns (route-19: -2.652 ns);
  after it 0.000 ns (+0.057 ns on the repair's own figure), hold +0.055
  ns, no overflow. Antenna repair put 413 jumpers on 372 nets and 4,221
  diodes in its first iteration, and 44 jumpers on 38 nets and 1,711
  diodes in its second.
* Route stage: the antenna check after detailed routing found 286 nets;
  the first round's five iterations added 1,531 diodes (1,111, 164,
  116, 72 and 68), the second found 48 nets and added 156, the third 11
  nets and 12. Each reroute reached no router violation. Its extraction
  read setup -0.594 ns (TNS -1.556 ns) and hold -0.492 ns.
* First ECO round: 48 repeaters on 48 slow nets, 2 clock gates split,
  9 clock repeaters, 10 hold buffers; after it setup -0.103 ns, hold
  -0.001 ns.
* Second round (clock balance): clk 2,444 groups, arrivals 2.590 to
  3.991 ns before and 3.418 to 3.913 ns predicted, 861 pads added and
  158 taken out; ring_clk 156 groups, 21 pads. After it setup -0.020 ns,
  hold +0.070 ns.
* Last round: after it setup 0.000 ns, hold +0.091 ns; no further round.

Sign-off of route-20::

    SIGNOFF PASS dfb: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check does not apply in a clone without the locked limits
beside it; the committed limits compare equal to the lock in the
working checkout (``signoff run --only lock``, PASS, 3 of 3).

Slack by mode and corner (sign-off; no endpoint below zero anywhere, so
TNS is 0 throughout). Route-16 is release 1.1's run under the old grade:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup route-16
     - setup route-20
     - hold route-16
     - hold route-20
   * - func, ss_100C_1v60
     - +0.085
     - +0.007
     - +0.297
     - +0.271
   * - func, tt_025C_1v80
     - +3.267
     - +3.228
     - +0.204
     - +0.196
   * - func, ff_n40C_1v95
     - +4.173
     - +4.152
     - +0.095
     - +0.091
   * - shift, ss_100C_1v60
     - +12.886
     - +13.391
     - +0.297
     - +0.271
   * - shift, tt_025C_1v80
     - +16.600
     - +16.561
     - +0.204
     - +0.196
   * - shift, ff_n40C_1v95
     - +17.506
     - +17.486
     - +0.095
     - +0.091

The worst slow-corner setup path is in the solver
(u_solver.op2_a_index[0] to u_solver.operand_a[17], +0.0072 ns). The
worst weight read at the slow corner, weight3.u_macro to lane 0's
u_cmul.w[29], reads +0.057 ns: the read port, clocked on the falling
edge, leaves half a period; the SRAM's clock-to-output takes 0.943 ns
with the derate of 1.945, eleven repeaters on the wire to lane 0 take
3.26 ns, and the mux4_2 ahead of the register 1.18 ns. The worst path
of each mode, corner and check is in runs/route_20/worst_paths.txt.

No pin is over its slew or capacitance limit; clock-pin slew is 128.9
ps at typical at most. No router or DRC-deck error, LVS clean, antenna
clean, IR drop 0.49% (VPWR 8.79 mV, VGND 8.55 mV). The bench gave 32
cycles per range cell, a latency of 26 cycles and 3,621 solve cycles per
region, as before. scripts/cross_hold.tcl on the fast-corner parasitics:
shift-mode hold clk to ring_clk +0.512 ns, ring_clk to clk +0.106 ns,
within clk +0.092 ns, within ring_clk +0.117 ns.

Clock figures, by the own checks that ``make signoff`` ran after
sign-off (runs/route_20/clock_skew.txt and trunk_rule.txt), and size
and power by sign-off (cells by class by scripts/cell_classes.tcl,
runs/route_20/cell_classes.txt; power by unit in
runs/route_20/power_units.txt):

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - route-16
     - route-19
     - route-20
   * - clk skew, sink pairs
     - 0.6 ns
     - 0.896 ns
     - 1.188 ns
     - 1.060 ns
   * - clk insertion
     - 3.5 ns
     - 3.869 ns
     - 4.033 ns
     - 3.876 ns
   * - trunk share, both clocks
     - 100%
     - 78.90%
     - 75.94%
     - 75.62%
   * - ring_clk skew
     - 0.6 ns
     - 0.479 ns
     - 0.496 ns
     - 0.469 ns
   * - ring_clk insertion
     - 3.5 ns
     - 2.712 ns
     - 2.579 ns
     - 2.491 ns
   * - placed cells
     - 
     - 79,536
     - 66,148
     - 66,001
   * - cell area (um2)
     - 
     - 686,401
     - 656,242
     - 654,722
   * - power on the workload (mW)
     - 
     - 159.3
     - 153.3
     - 152.4
   * - of it in the clock network (mW)
     - 
     - 36.7
     - 30.2
     - 29.3

Route-20's classes: 42,273 synthesized, 9,945 placement and repair
buffers and other flow cells, 7,696 antenna diodes, 4,758 clock tree
cells, 1,280 hold cells and 49 tie cells. Wire 3.783 m, 499,693 vias.

The worst clk pair launches at load_factor[22] (3.876 ns), behind the
first ECO round's clock repeater on rib 5_8 as on route-19, and
captures at u_solver.operand_a[22] (2.815 ns). The clock tree's design
is release 1.1's; the three clock figures that miss their limits stay
in signoff/pending with route-20's figures. Route-20's skew and trunk
share are worse than route-16's and its insertion delay is 7 ps longer,
for the causes that runs/route_19.rst gives (the ECO stage's clock
repeaters routed mostly on met1 and met2).

Hand-off views: ``make views views-check`` after the sign-off run
passed at every corner (66,010 instances in both netlists against the
layout; 189 unannotated drivers in each SPEF, each alone on its net;
filt_valid's arc in each model within 0.1 ps of the block).

Route-20b: release 1.1's flow
-----------------------------

Stage times: synthesis 59 s, placement 812 s, scan 20 s, clock tree
96 s, global route 822 s, route 4,967 s, fill 34 s, extraction 101 s,
ECO rounds 2,123, 1,984 and 2,946 s, fill and GDS 36 s.

* Global route: before repair setup -1.303 ns and hold -0.530 ns; after
  it setup 0.000 ns (+0.059 ns on the repair's own figure) and hold
  +0.052 ns, with 6,307 diodes; the route stage's extraction read setup -0.626 ns (TNS
  -0.769 ns) and hold +0.062 ns.
* First ECO round: 44 repeaters, 5 clock repeaters; after it setup
  -0.428 ns, hold -0.017 ns. Second round: clk 2,999 groups, 1,418 pads
  added and 113 taken out; after it setup -0.287 ns at u_solver.fail,
  hold +0.079 ns. Last round: 3 cells resized, 16 hold buffers; after
  it setup 0.000 ns, hold +0.098 ns.
* Sign-off: every slack met (func slow-corner setup +0.087 ns, worst
  hold +0.098 ns at the fast corner), but the placement check failed::

      FAIL  placement    3 of 4 items passed
            fail taps: 20.47 um (at most 15), from u_solver.cov_re[0]$_DFF_P_ at (1045.58, 718.08) to a tap; 17 cells are too far
      SIGNOFF FAIL dfb (not signed off): 27 passed; failed: placement; not applicable: lock, frozen, rebuilt, levels, faults, record

* 79,522 placed cells, 686,956 um2, 159.8 mW (37.1 mW in the clock
  network). Own checks: clk skew 1.265 ns (worst pair cpi_count[7] at
  3.974 ns to cpi_count[8] at 2.709 ns), insertion 3.974 ns, trunk
  share 78.97%; ring_clk insertion 2.695 ns. So release 1.1's flow did
  not give route-16's clock figures again (0.896 ns and 3.869 ns) on
  this run either; its clock tree stage still has the optimize_mirroring
  step that made that stage differ from run to run (runs/route_18.rst).

The taps were moved in the ECO stage. The tap cells are LOCKED up to
the route stage's database. Each ECO round locks the cells it does not
change around its detailed placement and then sets every locked cell
other than a macro back to PLACED, taps included, so after the first
round all 53,563 taps are PLACED (none moved yet). The second round's
antenna repair after its detailed routing legalizes the diodes it adds
with a detailed placement over all 133,000 cells, and it moved three
taps off their rows (TAP_TAPCELL_ROW_260_12649 from (1045.12, 718.08) to
(1046.04, 712.64)), leaving 17 cells more than 15 um from a tap. The
same code is in main's flow: route-20's second round moved one tap off
its row, and no cell ended more than 15 um from a tap there. This is a
weakness of the ECO stage (listed in the README under Open), not fixed
here. Route-20b's database was not repaired, since route-20 passed.

Not done
--------

* No ECO or run under release 1.1's flow passed sign-off with the
  restored grade; release 1.1's own layout was not timed again, since
  its routed database was not kept.
* The ECO stage's tap unlocking was found and is not fixed.
* Route-20's clk skew, insertion and trunk share were not worked on.
