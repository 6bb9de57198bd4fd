Route 2: detailed routing stopped
=================================

``make gds`` with the route stage of commit 4edc832 (trunk rule off until
detailed routing, two antenna iterations first), on the clock tree of
backend-1, ten threads.

Global routing again had no overflow, with 15.7% of the resources used:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            894708        188702           21.09%             0 /  0 /  0
   met2            925819        176769           19.09%             0 /  0 /  0
   met3            850524        105837           12.44%             0 /  0 /  0
   met4            565986         35482            6.27%             0 /  0 /  0

and the slow corner read WNS -1.352 ns, TNS -580.2 ns and hold -0.073 ns.
Antenna repair found 1,344 violations and left 341 after two rounds
(3,972 and 1,700 diodes, 620 and 279 jumpers). It no longer stopped on
GRT-0183.

Detailed routing converged too slowly to finish in the time we had, and
we stopped it during its fourth iteration, after 52 minutes in all:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations
   * - 0
     - 95,241
   * - 1
     - 62,782
   * - 2
     - 58,085

Most of the violations after iteration 2 are met1 shorts and spacing:

.. code-block:: text

   Viol/Layer        mcon   met1    via   met2   via2   met3   met4
   Cut Spacing        143      0      2      0     24      0      0
   Metal Spacing        0   7467      0   1975      0   2139    137
   Short                0  37376     15   7251      0   1339    207

The global router saw met1 at 21% because its adjustment had been cut to
0.3 to clear the overflow at the scratch macro's pins, while the placement
picture shows the logic packed into the middle of the band with much of
the band empty. So the router's met1 model was too generous where the
cells are densest. For the next run we will:

* spread the placement over the band with a lower target density,
  since the band has room for it,
* put the met1 adjustment back near 0.45 and clear the scratch macro's
  pin edge by aligning its top edge to the track grid as the SRAM rows
  are, instead of lowering the adjustment everywhere,
* bound the flow's free scan_en and test_mode at the shift period, so
  that repair stops working on paths that no mode times,
* use the new clock tree of cts-2, whose repaired timing is met in the
  functional mode before routing.

Not reached: a routed database, fill, GDS, and every sign-off check
after routing.
