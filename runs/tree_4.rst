Tree-4: a clock tree split at the band centre, stopped at the clock tree stage
==============================================================================

The fourth clock tree design for clk brings the port net up into the band
and splits it once, at a root clkbuf_16 beside the scratch macro, so that
the port and root delay are common to every pair of sinks. Below the root
it keeps five stages (trunk, section, rib driver, tap, leaf), drops the
pads and the rib repeaters, clones clock gates to at most 4 registers so
that a gate's delay varies less with its load, and trims early branches
by size alone. ring_clk keeps the release tree. The code is on branch
tree4-trials (645d4b4), and the budget that it was judged against is in
the plan, section Clock tree budget.

Each trial ran flow/cts.tcl on route-12's scan database, so placement and
scan chains are those of the release run, and was read by
scripts/clock_skew.tcl on placement parasitics. None reached global
route, because none came within the budget at this stage.

.. list-table::
   :header-rows: 1

   * - trial
     - structure
     - clk skew
     - clk insertion
     - note
   * - release tree (route-12)
     - two trunks at the port, pads
     - 0.976 ns
     - 3.448 ns
     - 0.899 and 3.869 ns at sign-off
   * - A
     - root on the spine south of the scratch macro, driving 11 sections
       placed 0.4 of the way out
     - 0.836 ns
     - 3.701 ns
     - root net 0.366 pF with 0.553 ns of slew; trims read stale
       parasitics
   * - B
     - spine along the middle of the band, root at the scratch macro's
       south edge driving the sections a quarter of the way out
     - 0.860 ns
     - 3.899 ns
     - root net 0.450 pF with 0.680 ns of slew, no trims (4.011 ns with
       the stale trims)
   * - C
     - as B, with two trunk drivers beside the root and the sections
       halfway out
     - 0.946 ns
     - 3.934 ns
     - no trims; trunk nets 0.29 to 0.34 pF with 0.52 ns of slew
   * - C, trimmed
     - as C, trimmed by size
     - 0.825 ns
     - 3.877 ns
     - the largest clone load 0.028 pF (0.040 pF on the release tree)

In trials A and B the trims resized a cell and read the arrivals without
estimating its nets again. The resizer drops a changed net's estimate, so
the sinks looked early and every level was slowed further (B: 4.011 ns).
Trial C estimates every net again after each pass.

The trims did not converge. In trial C they resized 2 of 11 sections, 86
of 91 rib drivers, taps 367 times and leaves 2,840 times, and the spread
from the earliest branch to the 90th percentile went from 0.363 to 0.279 ns
at the ribs, from 0.477 to 0.501 ns at the taps and from 0.358 to 0.399 ns
at the leaves. A downsize slows a lightly loaded driver by little (a
clkbuf_16 and a clkbuf_8 differ by 1 ps at 5 fF), and it unloads its
driver, which speeds its siblings.

Trial C's worst pair, u_solver.u_regs.g_word[19].value[18] (launch,
3.762 ns) and u_solver.operand_a[19] (capture, 2.835 ns), shares the
port and the root, and the timer credits 0.102 ns for them. Below the
root the launch passes five cells of 2.788 ns late and the capture five
of 2.164 ns early, so the derates make 0.44 ns and the branches differ
by 0.18 ns before wire.

We stopped the design here. Its insertion was over 3.5 ns before
routing, where the release tree's rose by 0.42 ns through the ECO stage,
and its skew needs an imbalance below 0.16 ns that no trial came near.
Not measured: the count of clock-pin drops over 5 um, which needs
routed or global-routed wires.
