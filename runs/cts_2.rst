Clock tree stage, core and ring clock
=====================================

The stage builds the core clock from a trunk buffer at the band's entrance,
a spine below the scratch macro and a rib tap about every 300 um. The tree
builder makes the leaves under the taps and the ring clock tree. All runs
below read the scan-stitched database of commit 4edc832 (7,911 scan flops,
198 clock gates and nine SRAMs), with ``THREADS=4``, and are judged by
``scripts/clock_skew.tcl`` on the stage's own database and by the stage's
timing report after repair.

Cause
-----

Three things made the late sinks late and the skew large.

- Every gate was placed beside its rib tap, so each gated net had to reach
  registers spread over up to 950 x 250 um. The builder put two or three
  clkbuf_16 levels under each gate. The solver's worst sinks were at 5.54 ns:
  trunk 0.67 ns, spine 0.52 ns, rib tap 0.77 ns, three levels of the rib tree,
  the gate and three more levels.
- The builder balances a gate's clock pin against the free registers of the
  same rib, and never the registers behind the gate. Free registers were
  therefore 1 to 3 ns ahead of gated ones, and the worst pair was a gated
  launch (``load_floor[22]`` at 5.23 ns) into a free capture
  (``u_cpi_ctrl.sof_drop`` at 2.46 ns).
- One clkbuf_16 drove each half of the spine (0.42 pF, 0.59 ns slew), and the
  SRAM clock pins on the outer strips made every rib tree reach about 900 um
  north and south of the spine.

The skew that the check reads also counts clock-gating checks, with the gate's
clock pin as capture. A register behind one gate that drives the enable of
another gate sees the whole gate delay as skew, on top of 0.184 ns for every
nanosecond of clock path below the last common buffer.

Changes
-------

- Each half of the spine is split into sections of two ribs, and each section
  has its own clkbuf_16 at the centre. Three clkbuf_16 cells in parallel on
  one net were tried first: the timer gave the far taps a 0.79 ns slew,
  because each load sees one driver into the whole net.
- Each SRAM clock pin gets its own clkbuf_16 beside its rib tap, outside the
  builder's trees.
- Gates are cloned so that each drives at most 24 registers within 400 um,
  from their centroid, with no tree of its own. Clones share the original's
  CLK, GATE and SCE nets. The 198 gates became 650. Nets of gates that drive
  further gates are still listed for the builder.
- ``-macro_clustering_size 10`` and ``-macro_clustering_max_diameter 150``
  give the gate pins, which the builder treats as macro sinks, fewer and
  larger leaf clusters than its defaults of 4 and 50 um.
- After the tree, sinks are grouped at a gate's clock pin or at the top of a
  subtree that reaches no gate, and early groups are delayed by chains of
  clkbuf_4 (0.24 ns each). Gated groups go to the latest gated group (4.175 ns
  on clk, 2.422 ns on ring_clk). Free registers and SRAM pins go half a gate
  delay earlier (3.849 and 2.101 ns), since they both launch into enables and
  capture from gated registers. Delay that every group of a rib needs goes in
  front of the rib's tap, so that it is shared. A second pass aims at the
  targets of the first.
- The ring clock is cloned and balanced in the same way. It keeps the
  builder's tree from its port.

Results
-------

Skew and insertion are from ``scripts/clock_skew.tcl``. Flow setup and hold
are the stage's own report after repair, with scan enable and test mode left
free and both corners loaded. The functional rows hold ``scan_en`` and
``test_mode`` at 0 on the same database, as the func mode does.

.. list-table::
   :header-rows: 1

   * - figure
     - current script
     - changed script
   * - clk skew (ns)
     - 2.681
     - 1.488
   * - clk insertion (ns)
     - 5.545
     - 4.349
   * - ring_clk skew (ns)
     - 1.460
     - 0.909
   * - ring_clk insertion (ns)
     - 3.110
     - 2.541
   * - flow setup WNS, slow (ns)
     - -0.857
     - -0.275
   * - flow setup TNS, slow (ns)
     - -187.4
     - -7.2
   * - flow hold WNS, both corners (ns)
     - +0.052
     - +0.075
   * - functional setup WNS, slow (ns)
     - -0.087
     - +0.461
   * - functional hold WNS, slow (ns)
     - -0.088
     - +0.059
   * - functional hold WNS, fast (ns)
     - -0.117
     - +0.075

The remaining flow setup misses all start at ``scan_en``, which the flow
leaves free. The worst pairs after the change are both enable checks::

   clk       4.184 source latency u_solver.load_stage_dest[0][30]$_DFF_P_/CLK ^
            -2.594 target latency u_solver.u_factor.g_word[34].u_gate.u_cell/CLK ^
   ring_clk  launch u_ring_reset.stage2$_DFF_PN0_/CLK at 2.270 ns,
             capture u_ring_station.g_bound[3].u_bound_gate.u_cell/CLK at 1.361 ns

Clock cells after repair:

.. list-table::
   :header-rows: 1

   * - cell
     - current script
     - changed script
   * - clkbuf_16
     - 1,319
     - 261
   * - clkbuf_8
     - 18
     - 91
   * - clkbuf_4 (721 of them balance chains)
     - 144
     - 729
   * - sdlclkp_4
     - 198
     - 650
   * - dlygate4sd3_1 (hold)
     - 3,072
     - 775

The stage ran in 129 s. A second run of the committed script on the same
database gave the same skew, insertion and flow timing. The routed run
route-2 was built with the earlier script of commit 4edc832, so none of
its figures reflect this change. Data-pin slew misses at the 1.0 ns limit fell from
27 to 16, none over 0.01 ns. No clock pin is over its 0.5 ns limit.

Open problems
-------------

Neither limit is met. Insertion is set by the far ribs: about 2.3 ns at the
far tap output (0.73 ns on the outer spine section, with a 0.6 ns slew),
0.7 ns for two rib tree levels and 0.65 ns through a gate. The enable checks
set the skew. A register behind one gate that drives another gate's enable
sees about 1.134 x 0.55 ns of gate delay plus 0.184 x 2.45 ns of unshared
path, about 1.1 ns before pad steps and rib offsets. Reaching 0.6 ns needs
both terms about halved. The options are enables registered on free clock
near the gates (an RTL change), register words placed together around their
gate, so that clones can be smaller without adding levels to the rib trees,
or an agreed reading of the limit for clock-gating checks.

These variants were run and are not in the script:

- 16 registers within 250 um per clone (944 clones): skew 1.314 ns and
  insertion 4.488 ns, but flow setup TNS -1,802 ns from the larger scan enable
  tree.
- a repeater half way along sections beyond 700 um: the latest group moved
  from 4.175 to 4.395 ns and skew rose to 1.520 ns.
- delay chains per group without the shared rib step, and with the SRAM pins
  still in the rib trees: insertion 5.187 ns and skew 1.480 ns.

Not checked: routing, extraction and sign-off of the changed tree, the trunk
rule on routed nets, the scan chain check with the cloned gates, and whether
any sign-off figure counts clock gates. Skew and insertion are from
placement estimates only.
