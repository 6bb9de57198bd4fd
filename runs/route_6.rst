Route 6: the frozen RTL, the kit's wire model, and the ECO stage
================================================================

``make gds THREADS=8`` from synthesis, with the RTL frozen at 5cdaad2:
synthesis to placement at 8c5ad88, the clock tree at e33878c, global
route to fill at 4bb4cb6. Then ``make eco THREADS=8`` at 173cd8d, and
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` at 0a6ac50, which
rebuilt nothing before the sign-off run. Stage times: synthesis 43 s,
placement 696 s, scan 25 s, clock tree 92 s, global route 497 s,
detailed route 5,112 s, fill and GDS 37 s, ECO 2,269 s with 141 s of
extraction before it.

Changes from route-5
--------------------

* The frozen RTL (the R16 fix): 56,818 synthesized cells.
* The kit's contact and via resistances in every stage's wire model.
  The platform's values were 9 and 65 times lower on via3 and via4, the
  clock trunks' layers.
* Routed parasitics from the kit's extraction rules for each corner, as
  sign-off extracts. On route-5's filled database the flow's session now
  reads setup -1.107 ns and hold -0.121 ns, sign-off's figures to the
  picosecond; the route stage had read setup as met on its own rules.
* Free registers behind a clkbuf_4 instead of a clkbuf_2.
* The reset ports carry the shift mode's input delays in the routed
  stages, so that hold repair covers their release, which sign-off times
  in shift mode (route-5: -0.689 ns at ring_rst_n).
* The ECO stage, rewritten (below).

Global route and detailed route
-------------------------------

No overflow (met1 26.4%, met2 24.4%, met3 17.6%, met4 11.2%). Before
repair the flow read setup -1.230 ns and hold -0.663 ns; the repair
resized 3,066 cells and added 663 buffers for 3,265 slew and 103
capacitance misses, and 63 hold buffers, after which it read setup
0.000 ns and hold +0.049 ns. Two antenna rounds at global route added
4,538 and 1,634 diodes.

Detailed routing reached zero violations in iteration 14 (61,743 in
iteration 0) and three antenna rounds followed (150, 16 and 3 nets),
each a detailed route again, after which check_antennas reported none.
Wire 4.17 m, 562,316 vias. On the kit's extraction the routed database
read setup -0.802 ns and hold -0.289 ns; the filled database, extracted
in a session of its own, reads -1.052 ns and -0.007 ns, as sign-off did.

Sign-off on the filled database
-------------------------------

``signoff run signoff/dfb.toml -D stage=final``, before the ECO stage.
Verdict SIGNOFF FAIL, 24 checks passed. Hold passed in both modes at
every corner (worst +0.040 ns), and so did reset removal. Open were
setup (-1.052 ns on 12 endpoints, the solver's operand-A read from the
factor words), data slew (100 pins) and capacitance (5 pins, SRAM dout),
and clock-pin slew at typical (151.9 ps on 8 pins against 150). Failed:
antenna, only because its pending row had nothing left to hold;
the die-area goal (below); and the record, whose figures had moved.
DRC and LVS clean.

The ECO stage
-------------

Two earlier versions ran on route-5's filled database in a scratch
folder before the stage ran here.

* The first repaired with the resizer on the extracted parasitics,
  routed only the nets it changed, and routed clean with no antenna
  violation in 47 minutes. Its own extraction afterwards read setup
  -1.128 ns, with the same 0.46 pF wire on the worst path: once the
  resizer changes a net it drops that net's parasitics (EST-0027) and
  times it with no wire, so it had "met" setup by resizing around that
  wire. (Its extraction also had 254 cut nets of the kind found next.)
* The second put a repeater on every net that the extraction showed slow
  (a load over 0.9 ns of slew, or more than 0.25 ns of wire delay on a
  path that misses setup) before the resizer, and held registers and
  clock gates through the slew and setup repair. Its extraction read
  setup -0.305 ns, but hold -0.592 ns on a scan path between two factor
  words, with the launch clock 1.2 ns early. The cause was in the
  extracted RC networks: 253 of the 1,969 nets under the trunk rule had
  their driver cut from their loads (a rib at 0.036 pF instead of
  0.63), while the filled database's extraction had none. The router,
  routing around those wires as read back from the database, had left
  them so; the route stage, which routes them from guides, never did.
* The stage as committed, which ran only on route-6, routes every
  trunk-rule net afresh from its guides as well, and
  scripts/spef_check.py fails the stage on any net whose pins fall into
  more than one RC network (it fails on the second version's
  extraction, 253 nets, and passes on the filled databases of route-5
  and route-6 and on route-6's routed one).

On route-6 the stage put 17 repeaters on 17 slow nets, resized 10 cells
and added 2 buffers for 11 slew and 6 capacitance misses, resized 14
cells for setup, and added 17 hold buffers; repair_timing left one setup
endpoint (RSZ-0062). 2,097 nets were routed again. Detailed routing
reached zero violations (8,757 in iteration 0), and one antenna round
(4 nets, 7 diodes) left none. The stage's own extraction, with
sign-off's rules, then read:

.. list-table::
   :header-rows: 1

   * - item
     - filled database
     - after the ECO stage
   * - setup, slow
     - -1.052 ns, TNS -4.196
     - -0.050 ns, one endpoint
   * - hold, slow and fast
     - -0.007 ns
     - +0.052 ns
   * - slew over 1.0 ns, slow
     - 100 pins
     - 27 pins, at most 1.06 ns
   * - capacitance, slow
     - 5 pins
     - 3 SRAM dout pins
   * - nets cut apart in the RC networks
     - 0
     - 0

The stage ran one round; a second, which would mend what the first
round's routing moved, was dropped for time.

Whole sign-off run after the ECO stage
--------------------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` at 0a6ac50 found every
stage up to date and ran ``signoff run signoff/dfb.toml --record`` on the
ECO stage's database, then the own checks. Verdict SIGNOFF OPEN: 25
checks passed, among them bench, gatesim, equiv, rtl, structure,
crossings, placement, grid, routing, antenna, power, ir, drc and lvs;
open, each on signoff/pending, were slack, electrical, clocks and goals;
the record was renewed by the run (runs/signoff.csv).

* setup, func, slow: -0.0497 ns on 1 of 19,360 endpoints
  (``u_solver.op2_a_index[0]`` to ``u_solver.operand_a[17]``).
* hold: +0.108 ns at worst, at the fast corner, in both modes; reset
  removal met.
* data slew at the slow corner: 27 pins, at most 1.062 ns.
* capacitance: 3 SRAM dout pins at the slow corner, 1 at typical and
  fast (weight2 dout0[31], 55.1 fF against 27.6).
* clock-pin slew at typical: 151.9 ps on 8 of 7,915 pins
  (``cpi_count[3]`` and the other registers of
  ``u_cpi_ctrl.u_count_gate.u_cell_clone1``).
* die area 6.7697 mm2 against the goal's 6.7688 mm2.

Figures: 77,134 placed cells with taps, 0.668 mm2 of standard cells,
utilization 48.1%, 4.17 m of wire and 563,025 vias, IR drop 0.49%, power
152 mW on the workload (108 mW in the SRAMs), sign-off's clock skew
0.942 ns and latency 2.753 ns over registers.

Worst path of each mode and corner (hold rows include removal):

.. code-block:: text

   func  ss setup  -0.050  u_solver.op2_a_index[0] -> u_solver.operand_a[17]
   func  ss hold   +0.370  cpi_count[11] -> u_status_xfer.held_cpi_count[11]
   func  tt setup  +3.212  weight1.u_macro -> g_lane[1].u_lane.u_cmul.w[10]
   func  tt hold   +0.224  overrun_pulse -> bounds[115]
   func  ff setup  +4.133  weight1.u_macro -> g_lane[1].u_lane.u_cmul.w[10]
   func  ff hold   +0.108  cpi_count[11] -> u_status_xfer.held_cpi_count[11]
   shift ss setup +12.436  ring_in_addr[0] -> ring_out_data[8]
   shift ss hold   +0.361  ring_rst_n -> u_ring_reset.stage2 (removal)
   shift tt setup +16.545  weight1.u_macro -> g_lane[1].u_lane.u_cmul.w[10]
   shift tt hold   +0.186  u_cfg_xfer.held_bounds[13] -> set_bounds[13]
   shift ff setup +17.467  weight1.u_macro -> g_lane[1].u_lane.u_cmul.w[10]
   shift ff hold   +0.108  cpi_count[11] -> u_status_xfer.held_cpi_count[11]

The ECO stage's own extraction had read the same setup, slew and
capacitance figures before this run.

Own checks on the same database
-------------------------------

By ``make signoff`` after the sign-off run, on the ECO stage's database:

* scripts/clock_skew.tcl with sign-off's slow SPEF: clk insertion 3.623
  ns (``set_bounds[9]``) and skew 1.156 ns (launch ``cells_m1[4]`` at
  3.488 ns, capture ``u_filter_bank.beat_range[5]`` at 2.214 ns);
  ring_clk insertion 2.692 ns and skew 0.636 ns. Three of the four miss
  (route-5: 4.132, 1.499, 3.700 and 0.798 ns, all missed).
* scripts/trunk_rule.tcl: 88.74% of 137,638 um of trunk wire under the
  rule (1,799 nets), against 100% (route-5 85.0%). The nets with the most
  wire off the rule are the long ribs (clk_rib_6_8: 619 of 2,038 um).
* scripts/scan_shift.py on the ECO stage's netlist: 8 chains of 988 and
  989 flops, SCAN SHIFT PASSED.
* scripts/spef_check.py on the stage's own extraction: every net whole,
  at both corners.

A second ECO round, by hand
---------------------------

After the sign-off run, flow/eco.tcl (with ECO_INPUT, ECO_STAGE and a
repeater beside any driver over its capacitance limit added) ran once
more, by hand in a scratch folder, on the ECO stage's filled database
with the sign-off run's own SPEF files. It put 4 repeaters on 4 nets
(among them the SRAM outputs over their capacitance limit), resized 3
cells for setup, and routed 1,995 nets again in 13.5 minutes, with no
router or antenna violation left. Its own extraction with sign-off's
rules then read setup met (WNS 0.000 ns), hold +0.051 ns, no capacitance
miss, and 4 slew misses, all on one rib net of the clock trunk
(clk_tap_230 to clk_tap_232 at 1.05 ns, which the repeater rule leaves
alone); scripts/spef_check.py passed on it, and the clock-pin slew at
typical stayed at 151.9 ps on the same 8 pins. No sign-off run was made
on that database. The ECO stage of the Makefile now runs two rounds
(build/eco1, then build/eco). The second round's commands of that recipe
(flow/eco.tcl with ECO_INPUT=eco1/dfb.odb and the first round's own SPEF
files, scripts/spef_check.py, then flow/finish.tcl) were run by hand on
route-6's first-round database and extraction in a scratch folder: 10
minutes, the same 4 repeaters, setup met, hold +0.051 ns, the same 4 slew
misses, both SPEF files whole, and the fill and GDS written. The recipe
as a whole has not run through make.

Hand-off views
--------------

``make views THREADS=8`` wrote a Liberty model and a SPEF at each corner,
the LEF abstract and the SDC from the ECO stage's database, each corner
in a session of its own. The first run's models had no wire in them: the
script extracted and wrote the SPEF but never read it back, and the timer
sees an extraction only then (clk-to-output of filt_valid at typical with
the smallest load: 1.23 ns without wire, 1.95 ns with it; clock tree
latency 0.71 against 1.30 ns). flow/views.tcl now reads the SPEF back, and
the views were written again. scripts/clock_skew.tcl had the same fault on
its path without sign-off's SPEF; with the read-back it gives the figures
above to the picosecond on its own extraction.

Die area
--------

The floorplan sizes the core from the synthesized area at 46%
utilization. The frozen RTL synthesizes 236 cells more than the RTL from
which the outline was fixed at the freeze, so route-6's die is 3283.48 x
2061.76 um against the fixed 3283.02 x 2061.76 um, and the die-area goal
fails. Since 2197d70 flow/floorplan.tcl keeps the frozen core, 3262.78 x
2040.00 um, and reports the utilization that the predicted cell area
gives in it (46.0% on the frozen RTL; the floorplan stage alone was run
to see it). That rebuilds every stage, and no routed run has been made
with it yet.
