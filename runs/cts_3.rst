Clock tree stage, taps under the ribs
=====================================

Seventeen variants of flow/cts.tcl on the scan-stitched database of this
session's placement (commit 153385c flow, density 0.45), each judged by
``scripts/clock_skew.tcl`` at the slow corner with the grade derates on
placement parasitics, and by the stage's own timing report after repair.
``THREADS=4``. The committed script of cts-2 is the base.

Cause
-----

Under each rib the tree builder made two to four uneven levels, with up
to 0.44 pF on one clkbuf_16. Built unbalanced, that alone gave 4.463 ns of
insertion and 1.993 ns of skew. With the balance pads of cts-2 on top,
every group was delayed to the latest gated group, at 4.7 ns.

Changes
-------

* One spine section per rib (11), each driver a fifth of the way out to
  its rib, so the trunk slew stays under 0.5 ns (drivers further out gave
  0.54 and 0.65 ns).
* 82 rib drivers on the spine, each feeding four taps. The 310 taps are
  clkbuf_16 cells driving up to 12 gates or buffers within 300 um. The
  builder no longer makes the core clock's leaves; it still builds the
  ring clock below its port.
* Gates are cloned to at most 8 registers within 100 um (2,763 clones).
  Free registers sit behind clkbuf_2 cells in clusters of the same kind,
  and every SRAM clock pin has a clkbuf_4 beside it, so every register is
  one cell below a tap.
* A clkbuf_16 beside the ring_clk port, whose net had a 0.56 ns slew.
* Groups are padded to the 95th percentile of the gated groups, with a
  pad added only for 70% of a step or more. Free registers, SRAM pins and
  the 265 registers that drive gate enables are aimed half a gate delay
  earlier.

Results
-------

.. list-table::
   :header-rows: 1

   * - variant
     - clk insertion (ns)
     - clk skew (ns)
     - ring_clk insertion / skew (ns)
     - func setup WNS (ns)
     - hold slow / fast (ns)
   * - cts-2 script (base)
     - 4.711
     - 1.410
     - 2.985 / 0.987
     - +0.147
     - +0.248 / +0.081
   * - builder under ribs, no pads
     - 4.463
     - 1.993
     - 2.729 / 0.947
     - +0.151
     - 
   * - rib drivers and taps, no leaf level
     - 3.780
     - 1.139
     - 2.825 / 0.734
     - -0.009
     - +0.327 / +0.083
   * - clones within 100 um
     - 3.626
     - 1.015
     - 2.768 / 0.599
     - +0.069
     - +0.357 / +0.087
   * - taps of 12, reach 0.2, 99th percentile
     - 3.417
     - 0.875
     - 2.664 / 0.663
     - +0.234
     - +0.180 / +0.086
   * - final: 95th percentile, ring to its latest group
     - 3.417
     - 0.848
     - 2.936 / 0.592
     - +0.111
     - +0.387 / +0.088

Variants that did worse: clkinv_16 ribs and taps (3.898 ns insertion),
aiming enable sources a whole gate delay early (1.012 ns skew), clone
spans of 150 um (0.977 ns) and 70 um (no gain for 23,000 um2 more).

The clock network grows from about 34,900 to 88,300 um2, most of it in
2,961 sdlclkp_4 gates (866 before), with 428 clkbuf_16, 1,360 clkbuf_4
(1,188 of them pads) and 117 clkbuf_2.

What limits the skew
--------------------

The worst pair of the final variant is an enable check::

   clk  launch u_filter_bank.u_ingest.entry0[32]$_DFF_P_/CLK at 3.167 ns (rib 0)
        capture u_cpi_ctrl.u_config_gate.u_cell_clone26/CLK at 2.186 ns (rib 7)

The two clock paths share only the port and the trunk (0.935 ns). The
0.848 ns is the gate delay (0.44 ns), the derate on about 1.65 ns of
unshared tree (0.27 ns) and imbalance (about 0.14 ns). Every enable check
counts the gate's whole delay as skew, and the derates add about 0.16 ns
for each nanosecond below the trunk, so an enable pair whose clocks split
at the trunk lands near 0.7 ns even when balanced. Below 0.6 ns needs
enables registered on a free clock beside their gates (an RTL change), or
each gate's registers placed with the logic that drives its enable.

Not checked at this stage: routing of the 1,968 ruled nets and the
extracted figures, which the route of this tree gives (runs/README.rst).
