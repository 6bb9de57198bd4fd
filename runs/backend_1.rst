Back end 1: scan, clock tree and the first routes
=================================================

``make gds`` with the back-end stages of commit 4edc832, from the placed
database of place-1, eight threads. The route stage then still put the
trunk rule back before antenna repair; commit 4edc832 carries the fix
described at the end.

Scan
----

The floorplan stage had already swapped every flop for its scan twin, so
the scan stage only stitches by location. It built eight chains of 988
and 989 flops with four lockup latches, at the two places where chains 4
and 5 pass into the ring_clk domain:

.. code-block:: text

   scan: 7911 flops in 8 chains of 988 to 989, 4 lockup latches

Clock tree
----------

The tree has a designed trunk: a buffer at the band entrance, one spine
driver for each half of the band and eleven rib taps 300 um apart. Every
sink of clk moves to its nearest tap and the builder makes the leaves
under the taps, the clock gates and ring_clk. The result misses both
limits by far:

.. list-table::
   :header-rows: 1

   * - clock
     - skew (limit 0.6 ns)
     - insertion (limit 3.5 ns)
   * - clk
     - 2.84 ns
     - 5.54 ns
   * - ring_clk
     - 1.47 ns
     - 3.11 ns

The latest sinks are solver registers behind their clock gates, about
5.5 ns from the clock pin. The solver gates each register-file word, so
over a hundred gated subtrees hang below the ribs, and the builder does
not balance them against the free branches. The skew also counts the
clock-gate enable checks (gate clock pin early, launching register
late). After the tree and repair the slow corner read:

.. code-block:: text

   wns max -0.857
   tns max -187.370
   worst slack min 0.052

with 3,084 hold buffers. The worst paths run from scan_en into the
ring_clk registers. The flow leaves scan_en free so that its tree is
buffered, and in func mode it is then timed as a clk input crossing into
ring_clk under the 13.333 ns crossing bound. Sign-off never sees these
paths, because func holds scan_en at 0 and shift times both clocks at
40 ns, but repair spends its effort on them. The next step is a flow-only
bound on the test inputs at the shift period.

Routing
-------

Three global routes were tried on this netlist:

.. list-table::
   :header-rows: 1

   * - try
     - setting
     - result
   * - 1
     - trunk rule on during global routing
     - stopped at once (GRT-0228, an edge over its usage limit)
   * - 2
     - layer adjustments 0.45, 0.35, 0.1, 0.1 on met1 to met4
     - 235 edges overflowed at the scratch macro's port-1 pins (y near
       1,228 um) and at weight3
   * - 3
     - adjustments 0.3, 0.15, 0, 0; trunk rule off for global routing
     - no overflow, usage 21, 20, 13 and 7%

After global route 3 the slow corner read WNS -1.329 ns, TNS -563.7 ns
and hold -0.074 ns (estimated parasitics), for a total wire length of
4.61 m. Antenna repair then ran five global iterations of about eight
minutes each (1,344 violations at first, 3,972 and 1,329 diodes in the
first rounds) and stopped in its reroute:

.. code-block:: text

   [ERROR GRT-0183] Net net18424: heap underflow during 3D maze routing.

The trunk rule had been put back on the nets before antenna repair. It
now stays off until detailed routing, and two antenna iterations run
before detailed routing instead of five.

Not done in this run: detailed routing, fill, GDS and every sign-off
check on a routed database.
