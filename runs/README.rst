Runs
====

Each row is one flow or sign-off run that decided something. Timing is
setup and hold worst slack at the slow corner with the grade derates
(ss_100C_1v60, 1.134 late on cells), func mode, unless the row says
otherwise. Area is the standard-cell area with taps, scan flops, clock
gates and repair buffers, without macros.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cells (no taps)
     - area (mm2)
   * - synth-l2
     - 1630b25
     - synthesis, L = 2
     - 
     - 
     - 
     - 
     - 
     - 56,591
     - 0.407
   * - synth-l4
     - 1630b25
     - synthesis, L = 4
     - 
     - 
     - 
     - 
     - 
     - 71,326
     - 0.496
   * - place-1
     - 1630b25
     - detailed placement, ideal clocks
     - +1.039
     - 0.000
     - +0.210
     - not routed
     - not routed
     - 62,029
     - 0.581
   * - backend-1
     - 4edc832
     - clock tree, global route; antenna repair stopped (GRT-0183)
     - -1.329 (global route)
     - -563.7
     - -0.074
     - 0
     - not routed
     - 
     - 
   * - cts-2
     - e2e9b7f
     - clock tree stage only, func mode
     - +0.461
     - 0.000
     - +0.075 (fast)
     - 
     - 
     - 
     - 
   * - route-2
     - 4edc832
     - detailed route stopped in iteration 3
     - -1.352 (global route)
     - -580.2
     - -0.073
     - 0
     - 58,085 (iteration 2)
     - 
     - 

Records:

* synth_sizing.rst: the lane count from the two syntheses.
* place_1.rst: the first placement of the full design, and the early
  sign-off run on it.
* function.rst: testbench, coverage and mutants on the RTL.
* backend_1.rst: scan stitching, the first clock tree and the first
  global routes.
* cts_2.rst: the clock tree rework at its own stage.
* route_2.rst: the detailed route that was stopped, and the plan for the
  next one.
