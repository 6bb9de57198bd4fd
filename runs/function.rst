Function checks on the RTL
==========================

``signoff run signoff/dfb.toml --only lock,design,bench`` and
``--only coverage,mutants`` at commits 42480c7 to 1630b25.

The first bench run failed 8 of 16 items. The RTL's covariance banks,
dumped at each swap by a probe bound into a scratch copy of the bench,
equalled the model word for word through the fourth CPI, and the fifth
swap closed an empty bank. The bench's beat driver raised stream_valid
late in a cycle after a ring access; the block took the beat at the next
edge and the driver, waiting for the falling edge, offered it again. A
sof was therefore taken twice, which started an extra CPI and moved the
weights by one CPI. The driver now starts a beat on the drive phase. The
CPI count monitor also expected the swap at the sof handshake, which the
registered ready cannot give, so it now only checks that the count never
leads the sof handshakes.

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - bench items
     - 8 of 16
     - 16 of 16
   * - coverage
     - 
     - 3 of 3 items (lines and branches over 90%)
   * - mutants
     - 
     - 2 of 2 items

Figures of the workload run: lanes 2, cell interval 32 cycles, latency
26 cycles, solve 3,621 cycles. The twelve runs took 32.9 s in all on an
idle machine, and 43 s on a loaded one (the bench check notes that over
40 s makes gate simulation and mutants slow).

Mutants: 30 over all modules and 20 in control logic were drawn. Six
survived the first run. One, the negative limit of the output queue's
saturation, showed that only positive saturation was reached, so the
clutter case now also drives negated full-scale cells, and that mutant is
caught. Five more survived until commit 0909b5a, which added these tests:

.. list-table::
   :header-rows: 1

   * - mutant
     - what it changed
     - caught by
   * - rtl/dfb_fma.sv:174, s2_sticky stuck at 0
     - the sticky bit below the rounding point
     - the ties case (second case of the zero_noise run), whose loading
       products land exactly on an FP32 tie or 2^-14 ulp above one
   * - rtl/dfb_fma.sv:113, s1_partial0[9] stuck at 0
     - the same sticky bit, through a partial product
     - the ties case
   * - rtl/dfb_reset_sync.sv:12, stage1 stuck at 1
     - the core reset releases one cycle early
     - the release check: stream_ready rises at clk edge 1,593 after
       rst_n rises (reset_core: "rose at clk edge 1592")
   * - rtl/dfb_cov_est.sv:111, update_buf never reset
     - the training buffer written first after a reset
     - one training cell on each side of a core reset; the second CPI
       stalled ("beat not taken in 50000 cycles")
   * - rtl/dfb_status_xfer.sv:41, core_run stuck at 1
     - status copies sent while the core is in reset
     - a STATUS read under rst_n must still show the ready bit
       (reset_both: "STATUS reads 00000000 under rst_n")

With these, ``--only bench,coverage,mutants`` on the files of 0909b5a
passed every item: 30 of 30 and 20 of 20 mutants caught, and coverage
over its bars. The release check and the status check rest on two
sentences added to the interface specification (the release edge and the
status snapshot under reset). The drawn reset-synchronizer mutant is in
the core's instance, so the ring's release check (two dropped edges, the
third frame served) was seen to fail only on scratch copies of the RTL
with one and with three synchronizer flops. The twelve runs took 35.3 s
and 39.8 s on a shared machine, near the 40 s aim.

The four-state check (make xcheck, Icarus with every register starting
unknown) passed on the RTL. With the reset of filt_valid removed in a
scratch copy it failed with two unknown cycles.

Not run yet: gate-level simulation, equivalence and the other sign-off
groups, which need the routed design.

Review cases R13 to R16
-----------------------

``signoff run --only lock,design,bench,coverage,mutants`` at commit
5cdaad2 passed every item: 16 of 16 bench items in 33.7 s, lines 98.6%
and branches 96.9%, and 50 of 50 drawn mutants caught. The directed
tests for the second review (doc/design_review.rst) behaved as follows
on the RTL before the fix:

.. list-table::
   :header-rows: 1

   * - case
     - run and check
     - before the fix
   * - R13, swap under the last cell
     - commit_sof, last_cell case
     - passed (1,280 outputs); failed on a copy without lanes_idle in
       the swap condition
   * - R15, ring reset at the capture
     - reset_ring, ring_sweep case; reset_both, status reads under reset
     - passed (1,536 outputs, 234 reads); failed on a copy whose ring
       reset does not commit
   * - R16, core reset with uncommitted writes
     - reset_core, an uncommitted CELLS write before the reset
     - failed: "expected beam 1 range 0 filter 0 I -29 Q 61, got beam 0
       range 20 filter 0 I -29 Q 61", 688 outputs; passes after the fix

The N = 8,192 form of R13 was not run, because one CPI of that size
costs about 7 s of the 40 s bench budget; the hazard depends on the sof's
timing and an untrained region 0, not on N.
