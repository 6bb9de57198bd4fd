Route 7: the frozen outline from a clean clone, and the ECO stage stopped
=========================================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of
1949679 with an empty build folder. Synthesis to fill and GDS ran and
passed; the ECO stage stopped in its first round, so the run reached no
sign-off verdict. Three fixes to flow/eco.tcl followed (35c7687, 62f19ce,
e46593a), each found by the stage stopping or by a trial, and the clone
was pulled to each and ``make signoff`` run again; make rebuilt only the
ECO stage each time, since nothing before it had changed. The last of
these runs was stopped by hand in its first ECO round, at the end of the
working session, and has no result. Stage times: synthesis 42 s,
floorplan 5 s, power grid 11 s, placement 604 s, scan 19 s, clock tree
81 s, global route 525 s, detailed route 5,589 s, fill and GDS 27 s,
extraction for the ECO stage 87 s.

Floorplan
---------

The floorplan kept the outline fixed at the RTL freeze (the first routed
run to do so): ``core sized for 46%: 3263.24 x 2040.00 um; frozen
outline kept: 3262.78 x 2040.00 um, predicted utilization 46.0%``, die
(0, 0) to (3283.020, 2061.760) um, the goal's 6.7688 mm2. No sign-off
run has read it.

Global route and detailed route
-------------------------------

No overflow (met1 26.3%, met2 24.4%, met3 17.5%, met4 10.8%). Before
repair the flow read setup -0.860 ns (TNS -11.664) and hold -0.492 ns;
after repair 0.000 ns and +0.050 ns. Two antenna rounds at global route
inserted 1,709 diodes. Detailed routing reached zero violations (3,765 in
iteration 0); its antenna rounds left none. Wire 4.16 m, 560,155 vias.
On the kit's extraction the routed database read setup -0.185 ns and
hold -0.128 ns. The filled database, extracted in a session of its own
with sign-off's rules (build/eco1/before.rpt), read setup -0.208 ns and
hold +0.012 ns, 255 pins over the 1.0 ns slew limit (at most 1.72 ns, the
solver's operand_c registers and the diodes on the same nets) and 6 over
their capacitance limit (SRAM dout pins among them). The picture of the
filled database is runs/route_7/dfb_filled.png.

The ECO stage
-------------

* At 1949679 the first round stopped in ``repair_design``::

      [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_cpi_ctrl.u_config_gate.u_cell/GATE' is dont_touch. Cannot insert a buffer.
      [ERROR RSZ-3006] Failed to insert buffer before loads for net net13015

  The stage holds registers and clock gates (dont_touch) through slew and
  setup repair, and the resizer stops instead of leaving such a net.
  35c7687 catches RSZ-3006, holds that net and runs the step again (up
  to 20 times), and releases the held nets with the registers before
  hold repair. The same commit added the clock edits (below).
* At 35c7687 the first round passed that point (``net net13015 left as
  it is``), put 26 repeaters on slow nets and 22 on clock nets, and
  detailed routing stopped 2 minutes in::

      [ERROR DRT-1231] Pin ring_out_data\[8\]$_DFF_PN0_/RESET_B does not have access point
      [ERROR DRT-1231] Pin ring_bounds\[42\]$_DFF_PN0_/RESET_B does not have access point

  Both nets were untouched by the edits. 62f19ce gives such a pin's net
  up to its wires and routes again, up to three times. That path has not
  run yet: the next run was stopped for the fault below before it
  routed.
* A trial of 35c7687's clock edits on route-6's ECO database, in a
  scratch folder at four threads, showed that 5 of its 10 clock
  repeaters were on SRAM dout nets, routed on met1 and met2, one of
  which then read 1.30 ns at the repeater's own input. The clock tree
  stage gives the trunk rule to every net between two clkbuf cells, and
  the placer's wire buffers are clkbuf_2: 193 data nets of route-7's
  clock tree database carry the rule. e46593a takes only clock nets for
  clock repeaters. The rule on those data nets is left as it is (a fix in
  flow/cts.tcl needs a whole rebuild).
* The same trial stopped twice after antenna repair inside the stage's
  detailed route (``[ERROR DRT-0352] Input route guides are congested``),
  once with jumpers and once with diodes only; antenna repair marks its
  rerouted guides congested. With ``-allow_congestion`` on that repair,
  as on the stage's own incremental route, it routed through. Its own
  extraction then read setup met, hold -0.031 ns and 19 slew pins (the
  data repeater above, and the enable net of the split gate at 1.13 ns).
  That was one round on a database that had already had one; no
  sign-off run was made on it.
* At e46593a the first round put 26 repeaters on slow nets and 6 on
  clock nets, split no gate, held net13015 again, and had 1,855 nets to
  route when the run was stopped.

Clock edits in the ECO stage (35c7687, e46593a)
-----------------------------------------------

* A clock gate whose output net carries more than 42 fF on the slow
  corner's wires is split in two: a copy on the same clock, enable and
  test enable nets takes the half of its registers farther from it.
  Route-6's 151.9 ps clone drove 48 fF; the sdlclkp_4's rising output at
  typical is 0.069 ns at 16 fF and 0.164 ns at 52 fF, so 42 fF gives
  about 0.137 ns. On route-6, 2 gates were over it; on route-7, none.
* A clock net under the trunk rule with a load pin over the constraints'
  clock-path slew limit of 0.5 ns gets a clkbuf_16 halfway between its
  driver and its loads' centre, and the new net takes the rule.

Found while reading the trunk rule
----------------------------------

The worst rib nets of route-6 carry most of their off-rule wire on met2
and met1 (clk_rib_6_8: 473 um of met2 and 193 um of met1 out of 2,038 um),
though their global-route guides lie on met3 and met4 but for 42 um of
met2 at the pins. The global route stage routes with the rule off (it
stopped on GRT-0228 with it), so the guides leave no room for double
width, and the detailed router leaves them. This is reasoning from the
wire and guide lengths; no run has tested a fix.

What is open after this run
---------------------------

Every item of signoff/pending stands as route-6's sign-off run found it,
since route-7 has no sign-off verdict: the ECO stage at e46593a has to run
through, and then ``make signoff``.
