Design review
=============

The plan was reviewed once before design work, by readers who had only
the statement of work and the plan and worked concrete cases through it.
Each finding below is a failing case, its severity as found, the fix now
in the specification (or the reason for none) and the bench run or flow
run that covers it. Bench runs are named as in design.json.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A region whose samples are all 0, or below 32 LSB, gives an
       all-zero covariance. With zero loading the first pivot is 0, the
       reciprocal square root is infinite and every weight of the region
       becomes NaN two CPIs later.
     - serious
     - Loading is a factor times the mean diagonal plus an absolute floor
       (LOAD_FLOOR, reset value 1.0). A pivot or gain that is not
       positive and finite gives the region the DFT weights and sets
       solve_fail. ftox saturates and maps NaN to 0.
     - bench zero_noise (all-zero CPI, 4 LSB noise, LOAD_FACTOR 0 with
       one training cell)
   * - R2
     - A sof arriving as beat 4 of a training cell deadlocks the stream,
       because the sof wait covers an update whose samples sit behind
       the held sof. Cells past 2N wrap covariance addresses onto live
       entries.
     - serious
     - A sof always restarts the counters and drops a partial cell
       (sof_drop). The sof waits only for complete training cells.
       Beats after a core reset are discarded until the first sof.
       Cells past 2N are discarded (overrun).
     - bench sof_mid_cell (sof at beats 1 to 7, more than 2N cells),
       reset_core (core reset in mid-cell)
   * - R3
     - After a core reset alone the core's configuration returns to its
       reset value while the ring still reads the written one, so beam 1
       cells are tagged beam 0. A ring reset alone does the reverse.
     - serious
     - After a core reset the core requests the whole set and holds
       stream_ready low until it arrives. After a ring reset the ring
       defaults are committed and the core applies them at its next CPI
       start.
     - bench reset_core and reset_ring (non-default set, readback,
       output tags)
   * - R4
     - Boundaries rewritten in two frames with a CPI start between them
       leave the region lookup out of order for one CPI, so cells train
       the wrong regions.
     - minor
     - Ring-side shadow registers and a COMMIT register. The core copies
       the whole set at the first CPI start after the transfer and
       reports it in STATUS.applied.
     - bench commit_sof (commit while a sof is held)
   * - R5
     - With N = 8,189, beam 0 range 8,188 and beam 1 range 0 are
       adjacent training cells. The first update needs its samples for
       about 38 cycles and the next cell overwrites them from cycle 4.
     - serious
     - The estimator holds two training cells and queues the second
       update.
     - bench big_n (N = 8,189) and short_cpi (N = 1, 2 and 5)
   * - R6
     - The SRAM views give addr0, addr1 and wmask0 a 0.04 ns transition
       limit that no sky130hd cell meets at the slow corner (196 pins).
     - serious
     - A strong driver placed beside each pin by the flow, a limit of
       our own on those pins in the SDC, the pins listed as macro pins
       with that reason, and a run-time copy of the view without the
       0.04 ns limit so that repair can run.
     - placed run's electrical report and the early sign-off run
   * - R7
     - A region that stops being trained keeps alternating between two
       stale estimates, because the set select is global.
     - minor
     - A region with no training cell in the closed CPI gets the DFT
       weights from the solver. A select bit per region was not taken,
       because solver writes and lane reads would then meet on one port
       0 at four lanes.
     - bench trained_once (adaptive two CPIs later, DFT after that)
   * - R8
     - Zero-Doppler clutter with 50 dB CNR needs weight magnitudes of
       1.2 to 4.7, which a Q1.15 weight clips.
     - minor
     - Q4.12 weights, saturating with weight_sat.
     - bench clutter_tones (strong clutter, each filter's gain)
   * - R9
     - Without conjugation a target at bin 1 lands in filter 7.
     - minor (functionally serious)
     - Lanes form conj(w) x. The reset load, the solver and the model
       follow the same convention.
     - bench clutter_tones (a tone at each bin with the reset weights)
   * - R10
     - With the derates, each nanosecond of unshared clock path costs
       0.18 ns of skew. A plain tree from a south trunk gives 0.67 to
       0.73 ns against 0.6.
     - serious
     - A spine along the band centre from paralleled clkbuf_16 cells,
       ribs about every 300 um, clock gates at the rib taps. Skew is
       measured over every register and macro clock pin with derates.
     - skew script on the clock-tree database (cts-2: 1.488 ns, listed as
       open); the routed run is still to come
   * - R11
     - The outline was sized from synthesized cells alone. Taps, scan
       and tree buffers bring utilization to 48.3%.
     - serious
     - The core is sized from the predicted placed area with taps,
       scan, tree and repair buffers, and fixed at RTL freeze from the
       routed area.
     - floorplan check in CI, utilization on the placed database
   * - R12
     - The cells ceiling is twice the estimate, and no goal bounds skew
       or insertion delay.
     - not changed
     - The ceiling bounds the size check only, because synthesis
       settings move the count by about half. The sign-off command's
       clock figures leave out macro clock pins, so skew and insertion
       are measured by our own script over every sink.
     - skew script on the clock-tree database (cts-2)
   * - minor
     - The unit table summed to 33,000 cells, not the stated 32,000.
     - minor
     - The plan gives 33,500 synthesized and about 38,000 placed cells
       at two lanes.
     - synthesis record in runs/

A second reading of the plan, again with concrete cases and no runs,
gave four more. Each was put to a directed test or a timing check on the
design as it stood.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R13
     - The weight sets swap while the closing CPI's last cell is still in
       the lanes (or held by filt_ready), and the solver's first writes
       then meet the lanes' reads on port 0.
     - held already
     - The CPI start already waits for the lanes to finish their weight
       reads (lanes_idle). No change.
     - bench commit_sof (last_cell case: the next sof right behind the
       last cell, region 0 untrained, and a 5,000-cycle filt_ready stall);
       seen to fail on a copy without the lanes_idle condition
   * - R14
     - The SRAMs' typical view, scaled by 1.10 x 1.08 at the slow corner,
       signs off reads at nearly typical speed, while the kit's cells
       slow by 1.6 times between the corners.
     - serious
     - The set-up script measures the kit's slow-to-typical ratio (1.637)
       and applies it to SRAM delays and checks; the delays carry 10% OCV
       and the aging on top (1.637 x 1.10 x 1.08 = 1.945 late).
     - sign-off slack at the slow corner
   * - R15
     - A ring reset close to the core's capture of a configuration gives
       it a mixture of new and default bits; status under a core reset
       likewise.
     - held already
     - The held registers of both crossings have no reset and load only
       while the handshake is idle. The plan now states that a cut
       transfer reaches the core whole or not at all and the defaults
       always follow.
     - bench reset_ring (ring_sweep case: ring resets at 17 points around
       the capture edge) and reset_both (status reads under each reset)
   * - R16
     - A core reset makes the ring station send its shadow registers,
       so uncommitted writes (N = 4,096 without boundaries) take effect.
     - serious
     - The held set is loaded only by a commit, and a core's request
       alone resends it, so the core gets the last committed set.
     - bench reset_core (an uncommitted CELLS write before the reset);
       failed with 688 mismatched outputs before the fix

The fourth clock tree design (the plan, section Clock tree budget) was
read once by one reviewer, from its code, the clock tree stage figures
of its trials and the kit's Liberty tables, before any routed run. The
reviewer opened trial C's clock tree database to list driver positions
and five sinks' clock paths, and timed nothing again. The findings below
stopped the design at the clock tree stage, so none was put to a routed
run; the last column names what would show each one. Fast and typical
corner figures are Liberty table values.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - T1
     - The worst pair of trial C, launch
       u_solver.u_regs.g_word[19].value[18] (x 2,177 um, east trunk,
       3.762 ns) and capture u_solver.operand_a[19] (x 1,276 um, west
       trunk, 2.835 ns), has clk_root as its last common cell. The common
       path is the port and the root (0.773 ns late), so 2.989 ns of
       launch path is unshared. With cell derates of 1.134 and 0.95,
       equal unshared paths alone give 2.989 x (1 - 0.95/1.134) = 0.485
       ns of skew. Of the 0.6 ns limit that leaves about 0.12 ns of
       nominal imbalance for five levels, while the gate level alone
       spans 0.35 to 0.50 ns (5th to 95th percentile). The west and east
       cut at x = 1,640 um runs through the solver, so such pairs are
       common, not rare.
     - serious
     - None within this structure. Skew under 0.6 ns needs the last
       common cell of every communicating pair below the trunk, where the
       unshared path is about 2.1 ns and the derate floor 0.34 ns. The
       cut between the trunks would then follow unit boundaries (the
       solver and the scratch macro on one trunk) instead of the die
       centre.
     - skew script on trial C's database with pairs counted by last
       common cell (root, trunk, section), and a trial with the solver on one
       trunk
   * - T2
     - Insertion delay is above 3.5 ns by construction. Below the port
       there are six cells (root, trunk, section, rib, tap, gate). The
       mean stage delays of trial C sum to 0.352 + 0.421 + 0.60 + 0.64 +
       0.54 + 0.51 + 0.43 = 3.49 ns for a gated register, and the 95th
       percentiles to 3.83 ns. A perfectly balanced tree would sit at the
       mean, 10 ps under the limit on placement parasitics, while the
       release tree grew from 3.448 ns at the clock tree stage to 3.869
       ns at sign-off of route-12. The trim can only add delay to early
       branches, so it never shortens the late tail (3.934 ns untrimmed,
       3.877 ns trimmed, the difference coming from unloaded parents).
       The root costs 0.421 ns at 0.021 pF because its input slew comes
       from the 816 um port net. Port and root together return 0.102 ns of
       reconvergence credit on the worst pair, the root's part about
       0.07 ns.
     - serious
     - One stage less is needed. The root can go if each trunk driver
       takes the port net directly beside the root's site, which gives up
       about 0.07 ns of reconvergence credit for 0.42 ns of insertion. A section and its
       rib drivers can also be one level where a section carries under
       0.2 pF.
     - clock latency on a routed run of trial C and at its sign-off
   * - T3
     - The spine height is the scratch macro's centre (y 1,030 um, macro
       y 831 to 1,229 um), so every driver near the centre is moved to
       the macro edge nearer to its own nominal site, which for rib
       drivers at the spine ±5 um means by index parity. Clk_rib_5_1 at y
       1,240 um drives taps at y 753 to 813 um, clk_rib_5_4 at y 816 um
       drives taps at 1,311 to 1,335 um, and clk_rib_5_8 at (1,550, 816)
       drives clk_tap_162 at (1,569, 1,980) across the scratch macro and
       cov1. Clk_spine_west_5 sits at y 1,243 um with all 12 loads at y
       1,014 to 1,039 um west of the macro, and both trunks at y 818 um
       drive sections up to y 1,248 um. The latest sink of trial C,
       solve_cycles_max[12] at 3.877 ns, is behind clk_rib_5_8.
     - serious
     - Place a driver that would land on a macro at the edge nearer to
       its loads' centre, not to its own site. The centre rib then needs
       one driver south and one north of the scratch macro, and sinks in
       the north strip need a driver north of the north macro row.
     - driver-to-load distance of every clk net on trial C's database, and
       routed capacitance of the clk_rib_5 nets against their estimate
   * - T4
     - Both trunk nets already exceed the 0.5 ns clock slew limit at the
       slow corner on placement parasitics (0.521 ns trimmed, 0.532 ns
       untrimmed, 0.29 to 0.34 pF). The centre rib (x = 1,640 um, the
       core's centre) falls to the east, so the east trunk drives 6
       sections and the west 5. Routed, with double-width wire and the
       detours of T3, the slew will be higher. The first ECO round then
       puts a clkbuf_16 halfway along a clock net over 0.5 ns, which adds
       one cell delay to one half of the die only, less the wire delay it
       saves, and every cross-trunk pair of T1 takes the difference as
       skew.
     - serious
     - Keep each trunk net under about 0.2 pF by two trunk drivers per
       half, each driving at most three sections, and give the centre rib
       a section of its own on the root. A clock slew over the limit at
       the clock tree stage must fail the stage.
     - max_slew report of clock nets on trial C and on the routed
       database, and the clock repeater count of the first ECO round
   * - T5
     - A downsize can make an early leaf earlier. Below about 25 fF a
       clkbuf_2 is faster than a clkbuf_4 at the slow corner (0.281
       against 0.324 ns at 5 fF, 0.312 against 0.346 ns at 10 fF, 0.372
       against 0.385 ns at 20 fF), and register buffers carry 3 to 30 fF.
       The trim reverts a resize only when it is late or over the slew
       limit, so it keeps these. In trial C the fastest register buffer
       delay went from 0.232 to 0.196 ns, and core_ready, the earliest
       register (2.742 ns), is behind clk_free_47, a clkbuf_2 with two
       loads. The spreads reported by the trim grew at taps (0.477 to
       0.501 ns) and leaves (0.358 to 0.399 ns).
     - serious
     - Keep a resize only if the mean moves toward the target by at least
       the tolerance, and take clkbuf_2 out of the leaf sizes. A leaf
       that is early by more than a size step can only be delayed by a
       delay cell, which this design leaves out.
     - trim log with each resize's mean before and after, and register buffer
       delays in the stage statistics, trial C against untrimmed
   * - T6
     - The trim cannot converge. A downsize adds only load-dependent
       delay, from 6 ps (clkbuf_16 to clkbuf_8 at 10 fF) to 153 ps
       (clkbuf_8 to clkbuf_4 at 0.1 pF, where the 0.47 ns slew reverts
       it anyway), against a tolerance of ±30 ps. The earliest sink,
       cov2.u_macro/clk1 at 2.614 ns, is 1.05 ns under the leaf level's
       target (3.661 ns) behind a single-load tap already at clkbuf_4, and its SRAM driver
       is never trimmed. All early siblings are resized in one pass, and
       each downsize takes 3.5 to 5.3 fF off its parent net, so 8 rib
       drivers make every rib on their section 35 to 53 ps earlier
       (derated), the late ones included. The targets are not read
       again, the kept resizes are not judged again after the reverts,
       and the lower levels unload nets of levels already trimmed. The
       launch of T1 went through three downsized drivers
       (clk_spine_east_3 and clk_rib_7_3 at clkbuf_8, clk_tap_266 at
       clkbuf_4), so here the trim moved the launch of the worst pair
       later while its capture stayed early.
     - serious
     - None for size alone, which can delay a branch by tens of
       picoseconds and cannot make a late branch earlier. If trims stay,
       the target must be read again before every pass, a pass must
       resize one driver per parent net, and the level must end with the
       spread it reports no worse than at its start.
     - trim trial with the targets read every pass and the final spread
       of each level logged
   * - T7
     - The leaf slew limit of 0.24 ns is read at the driver's output pin
       at the slow corner. At 0.24 ns slow a clkbuf_2 (27 fF) gives
       0.154 ns at tt_025C_1v80, a clkbuf_4 (47 fF) 0.150 ns, a
       sdlclkp_2 0.148 ns and a sdlclkp_4 0.145 ns, before the wire to
       the register pin. A clkbuf_2 with four registers within 100 um
       passes the trim and misses sign-off's 150 ps at the typical
       corner. The trim raised the leaf slew maximum from 0.163 to 0.234
       ns (gates) and from 0.160 to 0.211 ns (register buffers), where
       route-12 had 127.9 ps at the typical corner at most.
     - serious
     - Limit leaf slew to 0.22 ns at the load pins and drop clkbuf_2.
       The flow does not time the typical corner, so the margin has to
       come from the slow corner's limit.
     - clock slew at the typical corner in sign-off of a routed run of
       trial C
   * - T8
     - The ECO stage still pads clk. The second ECO round runs with
       ECO_BALANCE=1 and calls balance_clock for clk at the 95th
       percentile, which adds clkbuf_4 pads in front of every group
       earlier than the target and can take none out. The routed tree
       therefore gets pads after all, its insertion grows toward the
       95th percentile, and the pad nets come back under the trunk rule
       (19.74% on route-12's pad nets).
     - serious
     - Decide one way. Either leave clk out of the ECO balance and accept
       the routed spread, or keep the ECO pads as the routed correction
       and count their delay in the insertion budget of T2.
     - the balance line for clk in the second ECO round's log, and the trunk rule
       report on the ECO database
   * - T9
     - The trims are set on placement parasitics at the slow corner only
       and are not made again. Downsized drivers are more sensitive to
       routed load (1.09, 1.85 and 3.19 ns/pF for clkbuf_16, clkbuf_8 and
       clkbuf_4 at the slow corner), and route-12's rib nets routed to
       1.5 to 2 times their estimate. At the fast corner a size step
       shrinks about 2.9 times (clkbuf_4 at 50 fF, 0.485 against 0.170
       ns) while the wire delay of a long branch such as clk_rib_5_8
       shrinks much less, so branches balanced by a downsize come out
       early against wire-late branches. Hold repair then has to cover
       that, and the ECO clock repeater of T4 (route-8 had one at 0.334
       ns at the fast corner and two taps at -0.058 ns of hold).
     - moderate
     - Judge each resize at both corners and keep only those that reduce
       the spread at both. Hold repair stays the last step of every ECO
       round.
     - skew script at the fast corner and hold slack on the routed
       database of trial C
   * - T10
     - The port net runs 816 um from the clock pin at (1,622, 0) to the
       root at (1,633, 816), through the 90 um channel between cov3 and
       weight2 at double width and spacing, where the gaps also carry
       port-1 weight data round the macros' ends (the specification,
       section Floorplan). The trunk and section nets of T3
       detour round the scratch macro. The 356 tap nets reach 12 leaf
       pins each, and tap nets held 75.61% of their length under the rule
       on route-12, the largest off-rule length of the tree. Nothing in
       this design changes the tap nets, so nothing raises the share from
       route-12's 78.89% toward 100%. It has fewer pad nets (620 trunk
       nets in trial C at the clock tree stage, 3,522 on route-12's ECO
       database) until the ECO pads of T8.
     - serious
     - None for the 100% target while tap nets reach met1 leaf pins,
       because every pin stub over 5 um counts against it. The detours
       of T3 go with its fix, and the port net needs its channel
       reserved for clk.
     - trunk rule script on the ECO database of a routed run of trial C

The reviewer found three targets of the statement of work (section 5)
out of this structure's reach: insertion, because six cells below the
port put a balanced tree at 3.49 ns before routing (T2); skew for pairs
whose last common cell is the root, where the derates take 0.485 ns of
the 0.6 ns (T1); and the trunk rule at 100%, because of the tap nets'
pin stubs (T10). The clock slew limits can be held with the fixes of T4
and T7.
