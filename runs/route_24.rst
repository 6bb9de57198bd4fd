Route-24
========

Route-24 is ``make gds THREADS=12`` from a clean clone of 4a3b475 with an
empty build folder, then ``make signoff THREADS=12 SIGNOFF_FLAGS=--record``
from the same clone at 7291408. Every stage up to the filled database
kept its input hashes at 7291408, so make started at the ECO stage's
extraction. It ran to read the clock-path slew at the slow corner, which
sign-off does not hold to the constraints' 0.5 ns.

Stage times: place 641 s, scan 30 s, clock tree 147 s, global route
1,025 s, route 4,579 s, fill 27 s, ECO extraction 125 s.

Clock slew
----------

The route stage's own extraction (slow corner) read by flow/clock_slew.tcl
on a copy of the database:

.. list-table::
   :header-rows: 1

   * - net
     - pins over 0.5 ns
     - worst (ns)
   * - clk_rib_5_5_net
     - 9 (clk_rib_5_5_far/A and eight antenna diodes)
     - 1.158
   * - clk_rib_5_4_net
     - 9
     - 1.133
   * - clk_rib_5_8_net
     - 1
     - 0.618
   * - clk_rib_5_2_far_net
     - 4
     - 0.612
   * - clk_rib_5_3_far_net, clk_rib_5_6_net, clk_rib_5_7_net, clk_rib_6_10_far_net
     - 8
     - under 0.612

The pass then took 8 clock nets and 1,025 signal nets along their met3
and met4 runs. Its detailed route went from 18,207 violations to one in
51 iterations over three and a half hours at three threads, and was
stopped there.

The first ECO round put 46 repeaters on slow data nets, split 3 clock
gates and put 8 clock repeaters on slow clock nets, routed 1,785 nets
again and 690 signal nets along 19 new or changed trunk nets. Its clock
slew pass then stopped on an error (STA-0100, ``get_nets`` of a port),
fixed on main after this run, and the run ended there. No sign-off
verdict, slack or own-check figure exists for route-24.

The same script, stopped before any routing, read the first round's own
extraction on a copy of its database: 11 clock pins over 0.5 ns, worst
clk_rib_5_7_far/A 0.605 ns (behind eco_clock_repeater_4),
clk_rib_5_4_far/A 0.523 ns (behind eco_clock_repeater_1, with eight
antenna diodes on the net) and clk_rib_5_9_far/A 0.511 ns. The nets
over the limit were long rather than off the rule: after the route stage
the nine rib 5 nets that cross the scratch SRAM were 1,191 to 3,488 um
long for 470 to 597 um between their pins, 89% to 97% of it on met3 and
met4 at the rule (clk_rib_5_5_net 3,488 um, 97.12%), because global
routing took them round the macro rows (runs/route_25.rst). A repeater
halfway along such a net leaves half of that length.

Route-24b
---------

Route-24b is ``make signoff THREADS=4`` from a clone of 4a3b475 whose
build folder was a copy of route-24's up to the filled database, so make
started at the ECO stage's extraction and ran 4a3b475's ECO stage and
sign-off, beside route-25. It gives a database of 4a3b475's flow on
which to read the clock pins.

ECO rounds (four threads, beside other runs): first 4,360 s, after it
setup 0.000 ns and hold +0.034 ns; second (balance) 6,455 s, clk group
arrivals 2.587 to 3.958 ns before and 3.379 to 3.762 ns predicted, 1,031
pads added and 155 taken out, after it setup -0.107 ns; last 2,417 s,
after it setup -0.154 ns, hold +0.088 ns; one further round 1,474 s,
after it setup 0.000 ns, hold +0.098 ns.

Sign-off: ``SIGNOFF PASS dfb: 29 passed; not applicable: lock, frozen,
rebuilt, levels, faults``. Own checks: clk insertion 3.804 ns, skew
0.967 ns (latest sink u_solver.u_factor.g_word[49].value[19] at 3.804 ns,
capture u_solver.operand_a[22] at 2.837 ns), ring_clk insertion
2.483 ns, skew 0.449 ns, trunk share 81.99%, scan shift passed.

scripts/clock_transition.tcl on its ECO database and sign-off's
slow-corner SPEF (runs/route_24/clock_transition_24b.txt) failed with
four pins over 0.5 ns in each mode: clk_rib_5_7_far/A 0.6505 ns,
clk_rib_5_4_far/A 0.5276 ns, clk_rib_5_9_far/A 0.5235 ns and
clk_rib_5_5_far/A 0.5010 ns, the pins and figures of
dfb:electrical:slew/func/ss_100C_1v60 and
dfb:electrical:slew/shift/ss_100C_1v60.
