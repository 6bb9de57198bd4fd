Route 3: first routed database
==============================

``make signoff`` up to the ECO stage, on the flow of commit 153385c
(synthesis to detailed route) and the ECO stage of a7357da with the
changes below, eight threads. The clock tree is the one of cts-2's
script on the new placement.

Changes from route-2
--------------------

* Placement density 0.45 instead of 0.60. The logic now covers most of
  the band (picture in runs/place), and setup at placement fell from
  +1.039 to +0.541 ns.
* Global route in a stage of its own, with met1 and met2 adjusted by 0.45
  and 0.30 (0.30 and 0.15 before), met3 and met4 at full capacity.
* Repair on global-route parasitics, and the free scan_en and test_mode
  bounded at the shift period less its budget.
* The SRAM LEF copies carry an antenna gate area on every input pin.

Global route
------------

No overflow, after 35 of the extra iterations:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            688149        181825           26.42%             0 /  0 /  0
   met2            749972        184105           24.55%             0 /  0 /  0
   met3            850524        144213           16.96%             0 /  0 /  0
   met4            565986         57837           10.22%             0 /  0 /  0

Setup at the slow corner read -2.634 ns (TNS -41.5 ns) on global-route
parasitics and -0.207 ns after repair; hold +0.049 ns over both corners.
Two antenna rounds inserted 5,816 and 2,159 diodes and left 365
violations for the rounds after detailed routing.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - iteration
     - route-2
     - route-3
   * - 0
     - 95,241
     - 52,659
   * - 1
     - 62,782
     - 22,219
   * - 2
     - 58,085
     - 20,884
   * - 3
     - stopped
     - 4,461
   * - 4
     - 
     - 904
   * - 6
     - 
     - 25
   * - last
     - 
     - 0 (iteration 35)

One violation stayed from iteration 10 to iteration 34, which cost about
ten minutes. Each of the three antenna rounds after it rerouted the
whole design again (23,099, then 6,275 violations at its iteration 0) and
ended clean. check_antennas then found no net or pin violation. The stage
took 78 minutes in all, 30 of them in the first detailed route.

On the flow's own extraction the routed database met setup (WNS 0.000
ns) and missed hold by 0.370 ns, which is left to the ECO stage.

Whole sign-off run
------------------

``signoff run signoff/dfb.toml -D stage=final`` on the filled database,
after finish.tcl of commit 5498d17 had renamed the 35 clock nets that
shared an instance's name (the first attempt stopped in the netlist
reader and left those nets without parasitics). The ECO stage did not
complete, so this is the database before it (see below). 25 checks
passed, among them bench, gatesim, coverage, mutants, equiv, rtl,
structure, placement, grid, routing, antenna, power, ir, drc and lvs.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - crossings
     - the handshake's ``want`` register is named after the synchronizer's
       input in the netlist (``u_cfg_xfer.u_want_sync.in``), so its entry
       matched nothing; the entry now uses that name
   * - slack
     - setup func slow -0.929 ns (19 endpoints, solver operand reads);
       hold shift slow -1.460 ns (210 endpoints, ring_clk to clk), reset
       removal in shift -1.415 ns (7 endpoints); func hold +0.010 ns
   * - electrical
     - 1,124 pins over the 1.0 ns slew limit at the slow corner, worst
       3.2 ns behind a long-wire buffer and on antenna diodes; 21 over
       capacitance; 113 ports without a buffer
   * - clocks
     - clock-pin slew at typical 485 ps against 150 ps, 6,906 of 7,913
       pins, where one gate drove up to 24 registers
   * - record
     - no runs/signoff.csv yet

Figures of this run: cell area 0.600 mm2 (76,426 placed cells with
taps), utilization 47.1%, wire 4.09 m, no DRC, IR drop 0.44%, power
138 mW on the workload (108 mW of it in the SRAMs), clock latency 4.047 ns and skew 1.213 ns (sign-off's figures,
registers only).

Worst path of each mode and corner, from sign-off's setup.rpt and
hold.rpt (slack in ns):

.. code-block:: text

   func  ss setup  -0.929  u_solver.op2_a_index[1] -> u_solver.operand_a[11]
   func  ss hold   +0.010  scan_in[4] -> u_solver.u_fma.s5_significand[8]
   func  tt setup  +2.512  scratch.u_macro -> u_solver.operand_c[6]
   func  tt hold   +0.145  u_solver.u_regs.g_word[16].value[30] -> g_word[23].value[30]
   func  ff setup  +3.719  scratch.u_macro -> u_solver.operand_c[6]
   func  ff hold   +0.091  set_load_floor[8] -> load_floor[8]
   shift ss setup +12.102  ring_in_addr[1] -> ring_out_data[3]
   shift ss hold   -1.460  u_cfg_xfer.held_load_floor[12] -> set_load_floor[12]
   shift tt setup +15.845  scratch.u_macro -> u_solver.operand_c[6]
   shift tt hold   -0.706  u_cfg_xfer.held_load_floor[12] -> set_load_floor[12]
   shift ff setup +17.052  scratch.u_macro -> u_solver.operand_c[6]
   shift ff hold   -0.501  u_cfg_xfer.held_load_floor[12] -> set_load_floor[12]

The shift hold misses are ring_clk to clk paths, which the functional
mode cuts as an asynchronous crossing and the flow therefore never
repaired. The flow's own SDC now keeps them, and the reset removal, for
repair.

Own checks on the same database:

* scripts/clock_skew.tcl with sign-off's slow-corner SPEF: clk insertion
  5.082 ns and skew 1.597 ns (launch ``u_core_reset.stage2`` at 4.762 ns,
  capture at the clock pin of ``u_cpi_ctrl.u_config_gate.u_cell_clone5`` at
  3.077 ns), ring_clk insertion 3.052 ns and skew 0.889 ns. All three miss.
* scripts/scan_shift.py on the final netlist: 8 chains of 988 and 989
  flops, SCAN SHIFT PASSED.
* scripts/trunk_rule.tcl: 83.1% of the trunk length on met3/met4 with
  the double rule (1,347 nets), against 100%. The global router dropped
  the rule on some nets to ease congestion (GRT-0273), and the builder's
  nets under the ribs carry it only in part. The script first counted
  data nets that the resizer buffered with clkbuf cells as trunk (48.8%);
  it now traces the clock network from the clock ports.

ECO stage
---------

The first ECO run on this database found 223 hold endpoints, of which
repair_timing mended few (RSZ-0064); 18 delay cells followed. Its
detailed route then stopped on non-orthogonal wires (DRT-1010) in nets
that the ECO had not touched: the router cannot read back some of its
own wrong-way jogs. The script now removes every signal wire after an
edit and routes the design again from the guides. That version has not
run yet. The flow's hold view with both corners loaded also disagreed
with sign-off: it saw -0.358 ns at a stream input register, which
sign-off, one corner at a time, passes.
