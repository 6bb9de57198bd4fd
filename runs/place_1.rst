Placement 1
===========

``make place`` at commit 1630b25 on the full design (two lanes, nine
macros), eight threads. Synthesis took 61 s, floorplan 8 s, power grid
14 s and placement 953 s. The picture is place/dfb_placed.png and the
report lines are in place/timing_excerpt.txt.

The core is 3,262.78 x 2,040.00 um (aspect 1.599), sized for 46.0% from
the synthesized area times a growth of 1.30. Placed utilization as the
plan counts it (cells, taps and macros over the core) is 45.8%, so the
measured growth is 1.27 and the outline holds. The floorplan check
passed on the placed database:

.. code-block:: text

   utilization at sizing 46.0%
   core 3262.78 x 2040.00 um, aspect 1.599, placed utilization 45.8%
   scan flops: 7911
   floorplan checks passed

.. list-table::
   :header-rows: 1

   * - item
     - count
     - area (um2)
   * - sequential (scan flops)
     - 7,911
     - 212,991
   * - combinational
     - 40,542
     - 214,403
   * - inverters
     - 5,237
     - 19,740
   * - repair buffers
     - 8,129
     - 63,005
   * - clock gates
     - 198
     - 4,459
   * - taps
     - 53,563
     - 67,018
   * - macros
     - 9
     - 2,467,020

Placed timing at the slow corner, with scan flops, clock gates, the
derates and the uncertainty, meets the 5% bar (WNS no worse than
-0.67 ns) with margin:

.. code-block:: text

   worst slack max 1.039
   worst slack min 0.210
   tns max 0.000

The worst register path is the half-cycle read from weight3's port 1
(dout1 after the falling edge at 7.146 ns) round the macro end to lane 1's
multiplier input, through about ten repeaters. The next is the solver's
operand index register, which fans out to over 150 loads. Clocks are
still ideal, so these slacks leave out skew and insertion.

The early sign-off run on this database (``signoff run --early``, out
folder build/signoff-early-place) passed lock, constrained (19 items),
exceptions, sdc (23 items) and placement (taps of all 62,020 cells). It
judged 34,736 endpoints with 10 exceptions covering 518.

Not checked here: the clock tree, hold at the fast corner, the shift
mode in the flow's own timing, routing and parasitics.
