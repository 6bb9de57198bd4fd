Route 5: the tree with taps, and the fixes from route-3's sign-off
==================================================================

``make route THREADS=8`` at commit 5498d17 with flow/groute.tcl of
901b30c (repair before the antenna diodes, 40% slew margin), from
floorplan to detailed route. This is the RTL before the R16 fix
(runs/function.rst). The fill, GDS and sign-off came after the grade
change of 7d449fb (SRAM delays scaled to the slow corner), so the final
stage was run by hand with flow/finish.tcl, since make would rebuild the
routed stages on the new grade, and sign-off ran from a checkout of
7d449fb.

Changes from route-3
--------------------

* The clock tree of cts-3: taps under the ribs, gates cloned to 8
  registers within 100 um, 2,763 clones, 1,969 nets under the trunk rule.
* Every port buffered at placement (73 input and 111 output buffers).
* The flow's SDC keeps reset removal and hold between the clocks.
* Repair on global-route parasitics with a 40% slew margin (3,086 slew
  and 81 capacitance misses repaired, 743 buffers), tracked by an
  incremental global route. The first two attempts of the stage stopped
  on EST-0104, once when the repair followed the antenna diodes and once
  when it ran inside an incremental route; the repair now comes first
  again.

Global route and repair
-----------------------

No overflow (met1 26.2%, met2 24.8%, met3 17.8%, met4 11.1%). After the
repair the flow read setup WNS 0.000 ns and hold -0.061 ns on 52 scan
shift endpoints, which repair_timing left (RSZ-0064). Two antenna rounds
inserted 4,692 and 1,877 diodes.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - iteration
     - route-3
     - route-5
   * - 0
     - 52,659
     - 66,741
   * - 1
     - 22,219
     - 25,738
   * - 2
     - 20,884
     - 23,152
   * - 3
     - 4,461
     - 5,233
   * - 4
     - 904
     - 1,373
   * - last
     - 0 (iteration 35)
     - 0 (iteration 16)

Iteration 0 had more met3 shorts (15,793 against 10,368), from the
larger clock network under the trunk rule. Three antenna rounds followed,
each a full detailed route again, and check_antennas still reports one
net (two pins) after the third. The stage took 93 minutes. On the flow's
extraction the routed database met setup (WNS 0.000 ns) and missed hold
by 0.272 ns.

Whole sign-off run
------------------

``signoff run signoff/dfb.toml -D stage=final --record`` from a
checkout of 7d449fb, on route-5's filled database (the finish stage
renamed 1,883 nets that shared an instance's name). The verdict was
SIGNOFF FAIL: 25 checks passed, among them bench, gatesim, equiv, rtl,
structure, crossings, placement, grid, routing, power, ir, drc and lvs,
and antenna, slack, clocks and electrical failed. Their rows were added
to signoff/pending after the run. The run wrote runs/signoff.csv.
Figures: 77,689 placed cells with taps, 0.668 mm2 of standard cells,
utilization 48.1%, 4.21 m of wire, IR drop 0.49%, power 151 mW on the
workload (108 mW in the SRAMs), sign-off's clock skew 1.485 ns over
registers.

.. list-table::
   :header-rows: 1

   * - item
     - route-3
     - route-5
   * - setup, func, slow
     - -0.929 ns, 19 endpoints
     - -1.107 ns, 14 endpoints
   * - hold, shift, slow
     - -1.460 ns, 210 endpoints
     - -0.120 ns, 6 endpoints
   * - removal, shift, slow
     - -1.415 ns, 7 endpoints (rst_n)
     - -0.689 ns, 15 endpoints (ring_rst_n)
   * - data slew over 1.0 ns, slow
     - 1,124 pins
     - 296 pins
   * - capacitance, slow
     - 21 pins
     - 14 pins
   * - ports without a buffer
     - 113
     - 0
   * - clock-pin slew at typical (150 ps)
     - 485 ps, 6,906 pins
     - 176 ps, 22 pins (ring_out registers)
   * - antenna
     - clean
     - 1 net (ratio 436.5 against 400, at a clock gate's enable)

The setup misses are the solver's operand-A read from the factor words
(``u_solver.op2_a_index[1]`` to ``operand_a[14]``, -1.107 ns, and to
``u_solver.fail``) and, with the SRAM views now scaled to the slow corner
(R14), the half-cycle reads of the scratch SRAM into the solver operands
(-0.360 ns) and of weight3 into lane 0's multiplier (-0.324 ns).

Worst path of each mode and corner (hold rows include removal):

.. code-block:: text

   func  ss setup  -1.107  u_solver.op2_a_index[1] -> u_solver.operand_a[14]
   func  ss hold   +0.159  u_solver.u_factor.g_word[25].value[17] -> g_word[43].value[6]
   func  tt setup  +2.829  scratch.u_macro -> u_solver.operand_c[18]
   func  tt hold   +0.097  u_solver.u_factor.g_word[25].value[17] -> g_word[43].value[6]
   func  ff setup  +3.967  scratch.u_macro -> u_solver.operand_c[18]
   func  ff hold   +0.039  u_solver.u_factor.g_word[25].value[17] -> g_word[43].value[6]
   shift ss setup +11.004  ring_in_addr[0] -> ring_out_data[5]
   shift ss hold   -0.689  ring_rst_n -> u_ring_reset.stage2 (removal)
   shift tt setup +16.162  scratch.u_macro -> u_solver.operand_c[18]
   shift tt hold   -0.288  ring_rst_n -> u_ring_reset.stage2 (removal)
   shift ff setup +17.301  scratch.u_macro -> u_solver.operand_c[18]
   shift ff hold   -0.186  ring_rst_n -> u_ring_reset.stage2 (removal)

Own checks on the same database:

* scripts/clock_skew.tcl with sign-off's slow SPEF: clk insertion 4.132
  ns and skew 1.499 ns (launch ``u_solver.u_factor.g_word[40].value[14]``
  at 4.098 ns, capture ``u_solver.operand_a[14]`` at 2.482 ns); ring_clk
  insertion 3.700 ns and skew 0.798 ns. The routed tree is about 0.7 ns
  slower than cts-3's placement estimate, and its skew is now a
  register-to-register pair. All four figures miss.
* scripts/trunk_rule.tcl: 85.0% of 142,819 um of trunk wire under the
  rule (1,771 nets), against 100%.
* scripts/scan_shift.py on the final netlist: SCAN SHIFT PASSED.
