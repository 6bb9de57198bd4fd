Integration notes
=================

datong-dfb is one flat hard block. The chip connects its stream input on
the west edge, its filter outputs on the east edge, the register ring on
the north edge and the core clock, reset and test controls on the south
edge. The interface specification defines every port and register.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - functional
     - scan shift
     - note
   * - clk
     - 13.333 ns
     - 40 ns
     - enters at the centre of the south edge
   * - ring_clk
     - 50 ns
     - 40 ns
     - asynchronous to clk in functional mode
   * - rst_n
     - asynchronous assert
     - bypassed by test_mode
     - low for at least 400 ns
   * - ring_rst_n
     - asynchronous assert
     - bypassed by test_mode
     - low for at least 400 ns

Either reset may be applied alone. The other domain keeps running, and
the configuration copies are made consistent again by the block itself.

Port budgets
------------

Budgets count from the mean clock arrival at the block's registers. Every
port has a register next to it, except filt_ready, which drives the load
enable of the output registers.

.. list-table::
   :header-rows: 1

   * - group
     - clock
     - input delay
     - output delay
   * - stream_*
     - clk
     - 6.0 ns
     - 6.0 ns
   * - filt_*
     - clk
     - 5.3 ns
     - 5.3 ns
   * - ring_in_*, ring_out_*
     - ring_clk
     - 22 ns
     - 22 ns
   * - scan_*, test_mode
     - clk
     - 40% of the period
     - 40% of the period

Inputs are timed with a sky130_fd_sc_hd__buf_2 driver (clkbuf_8 on the
clocks) and outputs with a 20 fF load.

Test
----

Scan uses eight chains, scan_in[k] to scan_out[k], with scan_en selecting
shift and test_mode bypassing the reset synchronizers and holding the
SRAM chip selects off. In functional use scan_en and test_mode must be
tied low. The chains are stitched after placement.

Power
-----

The block has the supply nets VPWR and VGND. Its grid has straps on met4
(vertical) and met5 (horizontal), and the chip grid joins it at the met5
strap ends on the west and east edges. Signals use met1 to met4 only, so
the chip may route over the block on met5 between the block's straps.
The static drop limit of the block is 3% of the supply with 8 mW for each
SRAM; a chip grid that adds its own drop must leave the block that share.

Views
-----

``make`` builds every view into build/: the GDS, DEF and netlists of
the ECO stage (build/eco), and in build/views a Liberty timing model and
a SPEF for each corner, the LEF abstract and the written functional SDC.
Each Liberty model is written in a session with its corner alone, so the
fast model carries the fast clock-to-output, and without the ports'
driving cells, which the parent's own drivers replace. Each model reads
its corner's cell Liberty, and each SPEF is extracted with the kit's
rules for that corner (maximum wires at the slow corner, nominal at
typical, minimum at fast) and the kit's via resistances, as sign-off
extracts; sign-off's own per-corner SPEF (build/signoff-full/parasitics)
comes from the same rules. The README says which views have been built
and signed off.
