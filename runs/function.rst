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
caught. Five remain:

* rtl/dfb_fma.sv:174, s2_sticky stuck at 0, and rtl/dfb_fma.sv:113,
  s1_partial0[9] stuck at 0. Both reach only the sticky bit below the
  rounding point, which matters only in exact ties. No case of the
  top-level bench makes such a tie; the FMA's own unit test
  (tests/unit/solver) does, and was seen to fail when round-to-even on
  ties was removed.
* rtl/dfb_reset_sync.sv:12, stage1 stuck at 1. The reset then releases
  one cycle earlier, which no port can show.
* rtl/dfb_cov_est.sv:111, update_buf never reset, and
  rtl/dfb_status_xfer.sv:41, core_run stuck at 1. The first changes only
  which training buffer is updated first after a reset with a random
  start; the second lets the first status transfer start one cycle after
  reset. We have not found a test at the ports that shows either.

The four-state check (make xcheck, Icarus with every register starting
unknown) passed on the RTL. With the reset of filt_valid removed in a
scratch copy it failed with two unknown cycles.

Not run yet: gate-level simulation, equivalence and the other sign-off
groups, which need the routed design.
