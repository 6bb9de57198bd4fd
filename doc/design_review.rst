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
       and applies it to SRAM delays and checks before OCV and aging
       (1.856 late).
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

