datong-dfb interface
====================

This is what the block shows at its ports and registers. Numbers formats,
the solver's arithmetic and the CPI sequencing are defined in the
specification (doc/plan.rst), and a testbench is written from the two.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - clk
     - in
     - 1
     - 
     - south
     - core clock, 75 MHz
   * - rst_n
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - stream_valid
     - in
     - 1
     - clk
     - west
     - a beat is offered
   * - stream_ready
     - out
     - 1
     - clk
     - west
     - the block takes the beat at this edge
   * - stream_sof
     - in
     - 1
     - clk
     - west
     - the beat is the first of a CPI
   * - stream_data
     - in
     - 32
     - clk
     - west
     - sample: I in 31:16, Q in 15:0
   * - filt_valid
     - out
     - 1
     - clk
     - east
     - a filter output is offered
   * - filt_ready
     - in
     - 1
     - clk
     - east
     - the CFAR block takes it at this edge
   * - filt_i, filt_q
     - out
     - 24 each
     - clk
     - east
     - filter output, 1 LSB = 1/4 sample LSB
   * - filt_beam
     - out
     - 1
     - clk
     - east
     - beam of the cell
   * - filt_range
     - out
     - 13
     - clk
     - east
     - range index of the cell within its beam
   * - filt_filter
     - out
     - 3
     - clk
     - east
     - filter (Doppler bin) 0 to 7
   * - ring_clk
     - in
     - 1
     - 
     - north
     - ring clock, 20 MHz
   * - ring_rst_n
     - in
     - 1
     - async
     - north
     - ring station reset, active low
   * - ring_in_valid, ring_in_done, ring_in_write
     - in
     - 1 each
     - ring_clk
     - north
     - incoming frame
   * - ring_in_station
     - in
     - 4
     - ring_clk
     - north
     - station addressed
   * - ring_in_addr
     - in
     - 5
     - ring_clk
     - north
     - register address
   * - ring_in_data
     - in
     - 32
     - ring_clk
     - north
     - write data, or read data of a served frame
   * - ring_out_*
     - out
     - as ring_in_*
     - ring_clk
     - north
     - outgoing frame, same fields
   * - scan_en, test_mode
     - in
     - 1 each
     - 
     - south
     - scan shift enable, test mode; 0 in functional use
   * - scan_in, scan_out
     - in, out
     - 8 each
     - clk
     - south
     - scan chains

All inputs are registered next to their pins and all outputs come from
registers, except filt_ready, which drives the load enable of the output
registers directly so that one output can leave every cycle. A transfer on stream and on filt happens at a rising clk edge
where valid and ready are both high. filt_valid and the filt fields hold
while filt_ready is low. stream_ready may fall and rise at any time; the
sender keeps a beat offered until it is taken.

Stream and filter outputs
-------------------------

Beats of one cell are consecutive taps 0 to 7. Cells of beam 0, range 0
to N-1, come first, then beam 1. For each accepted cell the block sends
eight outputs, filters 0 to 7 in order, tagged with the cell's beam and
range. Outputs keep cell order. A cell dropped at a sof, or a cell past
2N, sends nothing.

With filt_ready held high the block accepts one beat every four cycles in
steady state (32 cycles a cell) and the last output of a cell is taken no
more than 48 cycles after the cell's last beat. With filt_ready low the
block stops taking beats once its queue and pipeline are full.

Register ring
-------------

Each ring_clk cycle carries one frame. The block's station number is 5.

.. list-table::
   :header-rows: 1

   * - field
     - meaning
   * - valid
     - the frame is present
   * - done
     - the frame has been served by its station
   * - write
     - 1 write, 0 read
   * - station
     - station addressed
   * - addr
     - register address
   * - data
     - write data; the register's value once served

A frame with valid high, done low and station 5 is served: a write
stores data into the register (unwritable bits are ignored), and the
frame leaves one ring_clk cycle later with done high and data set to the
register's value after the write. A read leaves with done high and the
register's value. Every other frame, valid or not, leaves one cycle later
unchanged. While ring_rst_n is low, and for the two ring_clk cycles after
it rises (the reset synchronizer), frames are dropped and ring_out_valid
is low. Frames present at the first two rising ring_clk edges after
ring_rst_n rises are dropped, the frame at the third edge may be dropped
too, and every frame from the fourth edge on is served or forwarded.

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - access
     - reset
     - contents
   * - 0x00
     - ID
     - R
     - 0xDFB0_0002
     - block identity; bits 7:0 give the lane count
   * - 0x01
     - COMMIT
     - W, R
     - 0
     - write bit 0 to send the configuration set to the core, bit 1 to
       mark the set as carrying a clear of the core's sticky status bits
       (sent with the next commit); reads give bit 0 high while a
       transfer is waiting or in flight, which includes the transfer of
       the defaults after a ring reset, and bit 1 reads 0
   * - 0x02
     - CELLS
     - R/W
     - 8,191
     - bits 12:0: cells per beam minus one
   * - 0x03 to 0x07
     - BOUND0_1 to BOUND0_5
     - R/W
     - 1,365, 2,731, 4,096, 5,461, 6,827
     - bits 12:0: beam 0 region boundaries
   * - 0x08 to 0x0C
     - BOUND1_1 to BOUND1_5
     - R/W
     - as beam 0
     - bits 12:0: beam 1 region boundaries
   * - 0x0D
     - LOAD_FACTOR
     - R/W
     - 0x3C23D70A (0.01)
     - FP32 diagonal loading factor
   * - 0x0E
     - LOAD_FLOOR
     - R/W
     - 0x3F800000 (1.0)
     - FP32 absolute diagonal loading
   * - 0x0F
     - STATUS
     - R
     - 0
     - core status, below
   * - 0x10
     - SOLVE_CYCLES
     - R
     - 0
     - bits 15:0: largest solver time of one region, in clk cycles,
       since a core reset or a status clear. While a region's weights
       are written it can read that region's time so far.
   * - 0x11
     - CPI_COUNT
     - R
     - 0
     - bits 15:0: CPI starts since a core reset, wrapping; a status
       clear leaves it

Other addresses read 0 and ignore writes. Unused bits read 0.

.. list-table::
   :header-rows: 1

   * - STATUS bit
     - name
     - set when
   * - 0
     - sof_drop
     - a partial cell was dropped at a sof (sticky)
   * - 1
     - overrun
     - a cell past 2N was discarded (sticky)
   * - 2
     - acc_sat
     - a covariance accumulator saturated (sticky)
   * - 3
     - weight_sat
     - a weight saturated in ftox, or was NaN (sticky)
   * - 4
     - solve_fail
     - a pivot or gain was not positive and finite (sticky)
   * - 5
     - applied
     - a committed set was applied at a CPI start (sticky)
   * - 6
     - ready
     - the core has loaded its reset weights and holds a configuration
   * - 7
     - solving
     - the solver is working on a bank, or on the reset-time weight
       load; it can read 0 for one cycle between the loads of the two
       sets

Sticky bits are cleared by a core reset and by a set that carries the
clear; the clear acts when the set reaches the core, and an event in that
same cycle keeps its bit set. SOLVE_CYCLES reads 64 after a core reset,
from the DFT regions of the reset load. STATUS, SOLVE_CYCLES
and CPI_COUNT are copies sent from the core continuously, at most 20
ring_clk cycles old while the core runs. While rst_n is low the core
sends no copies, so the three registers keep the values from before
rst_n fell, and software that resets a stuck core can still read the
failure's sticky bits and CPI count as one snapshot.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it does
   * - rst_n
     - 8 ring_clk cycles (400 ns)
     - clears the core: counters, pipelines, queue, solver, trained
       flags and status. The core then writes the DFT weights into both
       sets and requests the configuration. The first set that reaches
       the core after the reset, this answer or a commit, is applied on
       arrival (STATUS.applied stays clear). The configuration sent is
       the set as of the last commit; ring writes made since then stay
       pending until the next commit. stream_ready rises when both are
       done, at the 1,593rd or 1,594th rising clk edge after rst_n
       rises, provided the configuration has arrived by then (it has
       unless ring_rst_n is held low for most of that time), and beats
       are discarded until the first sof. The count lets a tester or the
       corner-turn controller schedule the first CPI after a reset. The
       ring station and its registers keep running.
   * - ring_rst_n
     - 8 ring_clk cycles (400 ns)
     - returns the ring registers to their reset values and commits
       them; the core applies them at its next CPI start. The core
       keeps filtering with its current set.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ring write to a configuration register while a transfer is in
       flight
     - the transfer carries the set as it was at its start; the write
       goes with the next commit
   * - COMMIT while a transfer is in flight
     - remembered; one more transfer follows with the set as it is then
   * - two sets reach the core before a CPI start
     - the later one is applied
   * - a set reaches the core while a sof beat waits
     - applied at that sof if it has arrived when the sof beat leaves
       the input buffer, else at the next
   * - sof beat while the solver runs or training updates are queued
     - the sof beat, and at most two beats behind it, are taken into the
       input buffer; stream_ready then stays low until both finish, and
       the swap happens when the sof beat leaves the buffer
   * - solver weight write against a lane read
     - never meet: the solver writes only the shadow set and the swap
       waits for it
   * - solver covariance read against an estimator write
     - never meet: they use different banks
   * - two training cells of one region close together
     - the second update is queued behind the first, whose writes end
       before the second's reads of the same words
   * - ring read of STATUS while a status transfer is in flight
     - the last complete copy
