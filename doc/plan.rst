datong-dfb specification
========================

datong-dfb is the adaptive Doppler filter bank of a two-beam airport
surveillance radar. It takes slow-time vectors from the corner-turn
controller, applies eight adaptive 8-tap filters to every range cell and
sends the results to the CFAR block. While one CPI is filtered, the block
estimates each clutter region's covariance from every fourth range cell,
and a floating-point solver turns the previous CPI's estimates into new
weights. It is one flat block in sky130hd, closed at 75 MHz at the
end-of-life grade of the statement of work (section 3).

This document is the specification. What is visible at the ports and
registers is given in the interface specification (doc/interface.rst),
which a testbench can be written from. The review findings and the tests
that cover them are in the design review table.

Data flow
---------

Data moves west to east. Samples enter on the west edge, the lanes sit in
the middle of the block and filter outputs leave on the east edge. The
solver sits between the covariance memories and the weight memories.

.. list-table::
   :header-rows: 1

   * - unit
     - function
     - clock
   * - ingest
     - stream input registers, two-beat buffer, beat, cell and beam
       counters, region lookup, start-of-CPI handling
     - clk
   * - lane sequencer
     - weight addresses, filter order, active set latched per cell
     - clk
   * - lanes (L copies)
     - complex 16 x 16 multiply of the conjugate weight by the sample,
       36-bit accumulators
     - clk
   * - output queue
     - rounding, saturation, serialization onto the filter output port
     - clk
   * - covariance estimator
     - two training-cell buffers, 36 complex products, read-modify-write
       into the accumulating bank
     - clk
   * - solver
     - FP32 fused multiply-add, reciprocal square root seed, register
       file, microsequencer, integer-to-float and float-to-fixed
       converters
     - clk
   * - CPI control
     - weight-set and bank swap, solver start, reset-time weight load,
       configuration apply
     - clk
   * - ring station
     - register ring station, configuration shadow and status registers
     - ring_clk
   * - crossings
     - request/acknowledge handshakes for configuration and status
     - both

Lane count
----------

A range cell is eight beats, one complex sample each. Filter f of a cell
gives

.. math::

   y_f = \sum_{t=0}^{7} \overline{w_f[t]}\, x[t]

so a target at Doppler bin f with the unit-gain DFT weights gives the
target's amplitude. The lanes work tap-major: when sample t arrives, each
lane spends 8/L cycles applying tap t of each of its 8/L filters, so a
cell takes 64/L cycles and the block accepts one beat every 8/L cycles.

We build L = 2 (32 cycles a cell). One lane is too slow: 2 x 8,192 cells
at 64 cycles is 1,048,576 cycles against the 600,000 of the shortest CPI.
Two lanes need 524,288, which leaves 75,712 cycles (12.6%) for the
start-of-CPI wait. The RTL parameter LANES also builds 4 lanes; the cell
counts of both are recorded in the runs table, and L = 2 came nearer the
statement of work's 37,000 placed cells.

At L = 2, in the four cycles c = 0..3 of a sample, lane l reads port l of
the filters 0-3 macro in cycles 0 and 1 and of the filters 4-7 macro in
cycles 2 and 3. Lane l therefore serves filters 2l, 2l+1, 4+2l and 5+2l,
in that order, with one accumulator pair (I and Q) for each.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - sample
     - I in stream_data[31:16], Q in [15:0], 16-bit two's complement
   * - weight
     - complex, I in bits 31:16 and Q in 15:0 of a weight word, each
       Q4.12 (range -8 to 8 - 2^-12)
   * - lane accumulator
     - 36-bit two's complement, I and Q
   * - filter output
     - 24-bit two's complement, 1 LSB = 1/4 of a sample LSB
   * - covariance entry
     - 32-bit two's complement, real and imaginary, saturating
   * - solver values
     - IEEE 754 binary32 (FP32), with the rules below

Filter output
~~~~~~~~~~~~~

With ``(wi, wq)`` a weight and ``(xi, xq)`` a sample, the lane adds per
tap

.. code-block:: text

   pi = wi*xi + wq*xq          conj(w) * x, real part
   pq = wi*xq - wq*xi          imaginary part

Each product is exact (32 bits) and the 8-tap sums are exact in 36 bits.
The output queue forms ``(acc + 512) >>> 10`` (round half up) and
saturates it to [-2^23, 2^23 - 1]. With the reset weights a full-scale
tone of amplitude A gives 4A.

Covariance products
~~~~~~~~~~~~~~~~~~~

The covariance of a region is R = sum over its training cells of x x^H.
Entry (i, j), for 0 <= i <= j <= 7, takes the product
``x[i] * conj(x[j])``:

.. code-block:: text

   pr = xi[i]*xi[j] + xq[i]*xq[j]
   pj = xq[i]*xi[j] - xi[i]*xq[j]

Both sums are exact in 33 bits. Each is rounded to 22 bits as
``(p + 1024) >>> 11`` and added to the 32-bit accumulator with saturation
to [-2^31, 2^31 - 1]. A saturation sets the sticky status bit
``acc_sat``. The first training cell of a region in a CPI writes its
rounded products without adding, so a bank is never cleared.

Entries are numbered row by row over the upper triangle:
``e(i, j) = 8i - i(i-1)/2 + (j - i)``, from 0 for (0, 0) to 35 for
(7, 7). The covariance address is ``region * 36 + e``, where region is
``beam * 6 + clutter region`` (0 to 11). The real half is in the first
macro of a bank (cov0 or cov2) and the imaginary half in the second (cov1
or cov3). Words 432 to 511 are not used.

FP32 rules
~~~~~~~~~~

Every solver operation is one of the following, and the solver's result
is defined by the exact sequence given under Solver.

* ``fma(a, b, c)`` is a*b + c computed exactly and rounded once to
  nearest, ties to even. Either product operand may be negated by the
  instruction.
* Subnormal operands are taken as zero with their sign. A result whose
  rounded magnitude is below 2^-126 is flushed to zero with its sign.
* A result beyond the largest finite value becomes infinity of its sign.
* Any NaN operand, infinity times zero, or the sum of opposite
  infinities gives the quiet NaN 0x7FC00000.
* An exact zero result is +0, except that a zero product plus a zero
  addend that are both -0 gives -0.
* ``itof(n)`` converts a 32-bit signed integer, rounding to nearest even.
* ``ftox(v)`` is ``round_to_nearest_even(v * 4096)`` saturated to
  [-32768, 32767]. NaN gives 0. A saturation, or NaN, sets the sticky
  status bit ``weight_sat``.

Reciprocal square root
~~~~~~~~~~~~~~~~~~~~~~

``rsqrt(d)`` is defined for a positive normal d = 1.m x 2^e. With
``k = floor(e / 2)`` and ``p = e - 2k``, the seed table index is
``32p + m[22:18]`` and the table holds

.. code-block:: text

   T[32p + u] = min(255, floor(256 / sqrt((1 + (u + 0.5)/32) * 2^p) + 0.5))

for u = 0..31. The seed is ``y0 = T/256 * 2^-k``, an FP32 number with
biased exponent ``126 - k`` and fraction bits 22:16 equal to T[6:0]. Two
Newton steps follow:

.. code-block:: text

   h = fma(d, 0.5, +0)
   repeat twice:
       t = fma(y, y, +0)
       u = fma(-h, t, 1.5)
       y = fma(y, u, +0)

Solver
------

The solver serves one covariance bank after each CPI start, region 0 to
region 11 in order. For each region it reads the 36 entries of both
halves, converts them with ``itof`` and works on the Hermitian matrix A,
whose upper triangle holds the entries as read:
``A[i][j] = (re(i,j), im(i,j))`` and ``A[j][i] = (re(i,j), -im(i,j))``
for i <= j. The factor L has zero above its diagonal. ``r[j]`` is the
reciprocal of its diagonal. s_f is the steering vector of filter f,
``s_f[t] = exp(+j 2 pi f t / 8)``, whose parts are 0, +1, -1 or
+-0x3F3504F3 (0.70710677). A sum over k runs in increasing k, and within
one step the operations run in the order written.

A region whose trained flag is clear in that bank (no training cell in
the closed CPI) is not solved. It gets the unit-gain DFT weights below,
and so does a region whose check fails. A failed check also sets the
sticky status bit ``solve_fail``. Every check of a region is resolved
before its first weight is converted, so a region whose check fails sets
no ``weight_sat``.

.. code-block:: text

   # diagonal loading
   sum = +0
   for i in 0..7:   sum = fma(A[i][i].re, 1.0, sum)
   mean = fma(sum, 0.125, +0)
   load = fma(LOAD_FACTOR, mean, LOAD_FLOOR)
   for i in 0..7:   A[i][i].re = fma(A[i][i].re, 1.0, load)
   # LOAD_FACTOR and LOAD_FLOOR are those of the set applied at the CPI
   # start at which the solve begins.

   # Cholesky factorization
   for j in 0..7:
       d = A[j][j].re
       for k in 0..j-1:
           d = fma(-L[j][k].re, L[j][k].re, d)
           d = fma(-L[j][k].im, L[j][k].im, d)
       check d is positive and finite
       r[j] = rsqrt(d)
       for i in j+1..7:
           cr = A[i][j].re ; ci = A[i][j].im
           for k in 0..j-1:              # c -= L[i][k] * conj(L[j][k])
               a = L[i][k] ; b = L[j][k]
               cr = fma(-a.re, b.re, cr)
               cr = fma(-a.im, b.im, cr)
               ci = fma(-a.im, b.re, ci)
               ci = fma(a.re, b.im, ci)
           L[i][j] = (fma(cr, r[j], +0), fma(ci, r[j], +0))

   # for each filter f = 0..7: forward, back, gain, scale
   for i in 0..7:                        # L y = s_f
       cr = s_f[i].re ; ci = s_f[i].im
       for k in 0..i-1:                  # c -= L[i][k] * y[k]
           a = L[i][k] ; b = y[k]
           cr = fma(-a.re, b.re, cr)
           cr = fma(a.im, b.im, cr)
           ci = fma(-a.re, b.im, ci)
           ci = fma(-a.im, b.re, ci)
       y[i] = (fma(cr, r[i], +0), fma(ci, r[i], +0))
   for i in 7 down to 0:                 # L^H z = y
       cr = y[i].re ; ci = y[i].im
       for k in i+1..7:                  # c -= conj(L[k][i]) * z[k]
           a = L[k][i] ; b = z[k]
           cr = fma(-a.re, b.re, cr)
           cr = fma(-a.im, b.im, cr)
           ci = fma(-a.re, b.im, ci)
           ci = fma(a.im, b.re, ci)
       z[i] = (fma(cr, r[i], +0), fma(ci, r[i], +0))
   g = +0
   for i in 0..7:
       g = fma(s_f[i].re, z[i].re, g)
       g = fma(s_f[i].im, z[i].im, g)
   check g is positive and finite
   q = rsqrt(g)
   inv = fma(q, q, +0)
   for t in 0..7:
       w_f[t] = (ftox(fma(z[t].re, inv, +0)), ftox(fma(z[t].im, inv, +0)))

The result is w_f = R^-1 s_f / (s_f^H R^-1 s_f), so w_f^H s_f = 1. The
operations of different filters, and of independent sums within a step,
may be interleaved in any order, since that changes no rounding. The
microsequencer interleaves the eight filters, so the FMA pipeline (six
stages) is full through the solve phase. The factorization has about 410
operations and the eight solves 2,300. With the dependency waits of the
factorization a trained region takes 3,621 cycles from its first
covariance read to its last weight write, against the statement of work's
6,144 (section 5). An untrained region takes 64 cycles.

The unit-gain DFT weight of filter f, tap t, is
``round(512 cos(2 pi f t/8))`` and ``round(512 sin(2 pi f t/8))``
(512, 362, 0 and their negatives).

Weights are written to the shadow set at ``region * 32 + (f mod 4) * 8 + t``
in the macro of filters f div 4 (weight0 or weight1 for set A, weight2
or weight3 for set B), I in bits 31:16.

CPI sequencing
--------------

stream_sof marks the first beat of a CPI. Cells of beam 0 come first,
then those of beam 1. N (1 to 8,192) cells per beam and the five region
boundaries of each beam come from the applied configuration. A cell with
range index x in beam b is in clutter region ``#{k : x >= B[b][k]}`` (0
to 5, also when the boundaries are not in order). Cells with x mod 4 = 0
train their region.

* A sof beat restarts the beat, cell and beam counters. A partial cell in
  flight at a sof is dropped with no filter outputs and no training, and
  the sticky status bit ``sof_drop`` is set.
* After a core reset, beats are accepted and discarded until the first
  sof, and they set no ``sof_drop``.
* Cells beyond 2N in one CPI are accepted and discarded, and the sticky
  bit ``overrun`` is set. ``overrun`` is set by the first beat past 2N,
  and a sof that cuts a cell past 2N sets no ``sof_drop``.
* A sof beat waits at the head of the input buffer until the solver has
  finished its bank, the estimator has written every complete training
  cell of the closing CPI and the lanes have finished their weight reads.
  The buffer fills behind it and stream_ready falls. In one cycle the
  block then applies a
  committed configuration if one has arrived, swaps the weight sets and
  the covariance banks, clears the trained flags of the bank that now
  accumulates, starts the solver on the bank that closed, and accepts the
  beat. Weights estimated in CPI n are solved during CPI n+1 and used
  from CPI n+2.
* The active weight set is latched with each cell, so a cell never mixes
  sets.

The wait at a sof is the solver's remaining time. A solve of all twelve
regions keeps the solver busy for 43,476 cycles, well inside the 75,712 spare
cycles of the shortest CPI at full size. With short test CPIs the stream
stalls at the sof.

After a core reset the CPI control runs the solver's DFT load once for
each set (768 weight words a set through one write port, about 1,600
cycles for both) and requests the whole
configuration from the ring station. stream_ready stays low until both
have finished. The first sof after a reset then swaps as usual. Both
banks' trained flags are clear after a reset, so the first solve writes
the DFT weights.

Latency
-------

Latency is counted from the handshake of a cell's last beat to the
handshake of its last filter output, with filt_ready held high. At L = 2
the budget is 8 (buffer wait) + 4 (issue) + 6 (multiply and accumulate)
+ 2 (rounding and queue) + 8 (eight outputs) = 28 cycles against the
statement of work's 48 (section 5).

Register ring and crossings
---------------------------

The ring runs on ring_clk at 20 MHz. Each ring_clk cycle carries one
frame in and one frame out, with one register stage through the station.
The frame format and the registers are in the interface specification.

Configuration is written into ring-side shadow registers and takes effect
as one set. A write of COMMIT sends the whole set to the core by a
four-phase request/acknowledge handshake with two-flop synchronizers.
The set is copied into held registers, which have no reset, before the
request rises, so a reset of either side never changes data that the
other side may be sampling. The core takes the set into a pending copy on
the synchronized request and applies it at its next CPI start. Status
crosses back the same way, continuously.

After a core reset the core raises a level request for the whole set, and
the ring station answers it with a transfer of the set as of the last
commit (the defaults if none since a ring reset). The held registers are
loaded only by a commit, so ring writes made since then stay in the
shadow registers until the next commit. After a ring reset the shadow
registers return to their reset values and a commit is raised, so the
core applies the defaults at its next CPI start. The other domain keeps
running in both cases. The ring station starts a transfer only when the
synchronized acknowledge is low, so a handshake cut by a reset of either
side completes or restarts cleanly. A transfer cut by a ring reset
reaches the core whole or not at all, and the transfer of the defaults
always follows it, so every CPI that starts after COMMIT bit 0 reads 0
again runs on the defaults. A CPI that starts earlier runs on its
previous set or on the cut set, never on a mixture.

Resets
------

rst_n resets the core and ring_rst_n the ring station. Both assert
asynchronously and release through a two-flop synchronizer of their own
clock. Each must be held low for at least 8 ring_clk cycles (400 ns, 30
clk cycles), which covers the two synchronizer stages of the other
domain and the four phases of a handshake. While a reset is low the
ports behind it accept nothing: stream_ready and filt_valid are low under
rst_n, and ring frames are neither served nor forwarded under ring_rst_n
(ring_out_valid is low).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - setup uncertainty
   * - clk
     - 13.333 ns (75 MHz)
     - 40 ns (25 MHz)
     - 0.4 ns
   * - ring_clk
     - 50 ns (20 MHz)
     - 40 ns (25 MHz)
     - 1.0 ns

Hold uncertainty is 50 ps. The clocks are asynchronous in func. In shift
both come from the tester at 25 MHz. Full scan uses eight balanced chains
(scan_in[7:0] to scan_out[7:0], scan_en, test_mode). Clock gates are
sky130_fd_sc_hd__sdlclkp cells behind a wrapper, with the test enable on
scan_en. In test_mode the reset synchronizers are bypassed and the SRAM
chip selects are held off.

Timing grade
------------

At the slow corner (ss_100C_1v60, max RC) cell delays of data and clock
carry 5% OCV and the 8% aging derate, 1.05 x 1.08 = 1.134 late and 0.95
early. The SRAMs have typical views only. At the slow corner their
delays are first scaled by the kit's own slow-to-typical cell delay
ratio, which the set-up script measures from the two Liberty files (the
mean over inv_2, buf_2, nand2_2, nor2_2 and and2_2 of the rise and fall
delays at 0.1 ns and 10 fF, 1.637), and then carry the 10% OCV of an
instance with a typical view only and the 8% aging, 1.637 x 1.10 x 1.08
= 1.945 late and 0.90 early; their setup and hold checks carry the
ratio. A typical read of 3.0 ns is therefore budgeted at 5.8 ns inside
the half-cycle read. At the other corners the SRAMs carry 10% OCV (1.10
late, 0.90 early). Nets carry 5% both ways. The fast
corner is ff_n40C_1v95 with min RC, the typical tt_025C_1v80. Maximum
transition is 1.0 ns on data and 0.5 ns on clock nets. Every clock net
above the last buffer level is routed on met3 and met4 at double width
and spacing. The grade set-up script applies all of this from the
installed kit when the flow and the SDC are run.

The SRAM views give addr0, addr1 and wmask0 a 0.04 ns transition limit
that no cell meets under load at the slow corner. Each switching pin is
driven by a buf_16 placed beside it, and the constant pins by their own
tie cells. The flow's run-time copy of the view replaces the 0.04 ns
limit with 0.15 ns, so that repair runs and holds the pins near what the
buffers give (0.085 ns at worst when placed). OpenSTA takes no
transition limit on a pin from an SDC, so the sign-off holds these pins,
listed as macro pins, to the SDC's design limit of 1.0 ns. SRAM timing
rests on a typical-only view and is an estimate.

The ECO stage times the slow and fast corners in one session. Each corner
is a scene with a mode of its own, so each carries its own grade, and the
extracted parasitics are read before the constraints. Sign-off times each
corner in a session of its own. With sign-off's func and shift
constraints loaded the same way, route-8's ECO database reads the same
worst setup and hold slack as sign-off at each corner, the same slack at
every endpoint of the slow corner, and within 2 ps of it at every core
endpoint of the fast corner. Two differences remain:

- The port budgets refer to the register nearest the mean clock arrival,
  which the budget helper measures over every corner loaded. The slow mode
  is read first and gets sign-off's register, but the fast mode gets one
  that suits both corners. At the fast corner every port endpoint then
  reads hold 3 to 14 ps under sign-off's figure (ten of the 119 by more
  than 10 ps) and setup 2 to 25 ps over it (four by more than 10 ps), with
  more than 6 ns of setup slack there.
- The global route stage reads the constraints before it has parasitics,
  so its reference registers are chosen on cell delays alone. Read that
  way, route-8's ECO database put the slow corner's port slacks up to
  436 ps either way from sign-off's, so only the ECO stage repairs ports
  against sign-off's budgets.

The flow does not time the typical corner.

Floorplan
---------

Utilization counts standard cells with taps and macros over the core
area. The core is 1.6:1 and sized for 46% from the placed standard-cell
area.

.. list-table::
   :header-rows: 1

   * - item
     - area
   * - eight 32x512 macros (683.1 x 416.54 um)
     - 2.276 mm2
   * - scratch 32x256 (479.78 x 397.5 um)
     - 0.191 mm2
   * - placed standard cells (predicted, with taps, scan, tree and
       repair buffers)
     - 0.62 mm2
   * - core at 46%
     - 6.72 mm2, 3,280 x 2,050 um

The eight 32x512 macros stand in two rows of four, about 90 um apart. The
north row holds cov0, cov1, weight0 and weight1 from west to east, the
south row cov2, cov3, weight2 and weight3. A row of four is 4 x 683.1 +
3 x 90 = 3,002 um wide. Each row's outer edge is about 150 um inside the
core, which leaves strips for the port-1 pins, the ring station (north)
and the clock entry (south). The band between the rows, about 2,050 - 2
x 150 - 2 x 416.5 = 917 um high, holds the logic: ingest at the west
edge, the estimator between the covariance macros, the solver and the
scratch macro in the middle, the lanes between the weight macros and the
output queue at the east edge.

Weight macros turn port 0 (lane 0 and the solver) towards the band and
covariance macros turn port 1 (the accumulator read) towards it. The
other port's pins face the outer strip. Port-1 weight data goes round the
macro's end through the gaps and must be captured within the half cycle.

The power grid has followpins on met1, straps on met4 (vertical) and met5
(horizontal). Each macro joins the grid by met5 straps over its met4
rings. Static drop is at most 3% per rail with 8 mW for each SRAM, fed at
the met5 strap ends on the west and east edges.

The clock tree starts at two clkbuf_16 trunk drivers beside the
south-edge clock pin, one for each half of the spine. The spine runs
along the band with one section driver for each rib, placed 0.4 of the
way from the centre to its rib, and the ribs stand about every 300 um.
A rib's gates and buffers are cut by height into taps of 12, and each
group of four taps has a rib driver on the spine. A rib net over 0.17 pF
on placement parasitics gets a repeater on the rib, where the wire
above it equals the wire below. Clock gates are cloned to at most 8
registers within 100 um, placed at their registers' centroid, and early
groups of sinks are delayed by pads to the latest gated group, first at
the clock tree stage and again on the routed parasitics in the ECO
stage. Trunk, spine, ribs and taps are on met3 and met4 at double width
and spacing. The skew limit is 0.6 ns read as the timer reports it
(late launch against early capture, less the reconvergence credit at
the last common cell), so each nanosecond of clock path below the last
common buffer costs 0.18 ns of skew.

Skew is taken over pairs of register, latch and macro clock pins joined
by a data path. A pair whose capture is a clock gate's enable is left
out of the figure, because the gate is a cell of the tree and not a
sink: its enable is captured at the gate's own clock pin, one gate delay
ahead of the registers behind it, and sign-off's gating check times it
with that skew included. The skew script reports the worst such pair and
its gating check slack beside the figure (route-8: clk 1.253 ns at 7.665
ns of slack, ring_clk 0.679 ns at 43.961 ns).

Clock tree budget
-----------------

The budget is for clk at the slow corner with the grade, in late delays
unless stated. The 7,419 clk sinks lie in the band, about 3,000 by
900 um, and clkbuf_16 is the largest clock cell of the kit. A net above
0.35 pF leaves more than 0.5 ns of slew at the slow corner, so the trees
we drew need five cell stages below their split: a trunk for each half
of the band, a section for each rib, a rib driver for every four taps, a
tap for every twelve leaves, and the leaf (a clock gate, a register
buffer or an SRAM pin buffer). The table gives each stage on route-12's
routed database and on the fourth design's trial at the clock tree stage
(placement parasitics). Between the two readings of the release tree,
routing took 5 to 12% off the upper stages (trunk 0.613 to 0.538 ns,
section 0.536 to 0.478 ns) and left taps and gates as they were.

.. list-table::
   :header-rows: 1

   * - stage
     - release tree, routed (route-12)
     - fourth design, clock tree stage (trial C)
   * - port net (clkbuf_8 drive)
     - 0.225 ns, 0.10 pF
     - 0.352 ns, 0.15 pF
   * - root at the band centre
     - none
     - 0.421 ns, 0.02 pF
   * - trunk (2)
     - 0.526 to 0.550 ns
     - 0.570 to 0.629 ns, 0.29 to 0.34 pF
   * - section (11)
     - 0.478 ns (0.433 to 0.513)
     - 0.640 ns (0.589 to 0.699)
   * - rib driver
     - 0.375 ns (0.311 to 0.419), 37 with a repeater of 0.424 ns
     - 0.543 ns (0.468 to 0.641)
   * - tap
     - 0.399 ns (0.317 to 0.470)
     - 0.505 ns (0.390 to 0.590)
   * - gate or register buffer
     - 0.375 ns (0.316 to 0.456)
     - 0.425 ns (0.349 to 0.500)
   * - pads
     - 0 to 4, 0.28 ns each
     - none on clk

Figures in brackets are the 5th and 95th percentiles over the stage's
cells. Without pads the release tree reaches its registers in 2.40 ns
at the mean, and the fourth design in 3.49 ns, of which 0.77 ns is the
port net and root above the split.

Skew between two registers on different halves is set by the five
stages below the last common cell. Reconvergence credit cancels
everything above it, and the grade leaves 1.134 - 0.95 = 0.184 ns of skew
per nanosecond of unshared cell delay. The wire's 1.05/0.95 adds 0.1 ns
per nanosecond of unshared wire delay, under 0.01 ns here. For the worst
pairs this gives:

.. list-table::
   :header-rows: 1

   * - pair
     - unshared cell delay (nominal)
     - skew from the derates alone
     - left for imbalance and routing
   * - release tree without pads, mean branches
     - 1.92 ns
     - 0.35 ns
     - 0.25 ns
   * - release tree, route-12's worst pair
     - 2.70 ns (capture)
     - 0.50 ns
     - 0.10 ns
   * - fourth design, mean branches (trial C)
     - 2.40 ns
     - 0.44 ns
     - 0.16 ns

Route-12's worst pair (u_solver.u_regs.g_word[6].value[2] at 3.671 ns,
u_solver.operand_a[2] at 2.772 ns) shares only the clock port. Its launch
passes trunk, section, rib driver, the ECO stage's clock repeater, the
rib repeater, tap and gate (3.446 ns late below the port), its capture
trunk, section, two pads, rib driver, tap, a pad and gate (2.568 ns
early). Of the 0.899 ns the derates make 0.50 ns and the port 0.02 ns,
and 0.38 ns is the launch path's longer rib behind two repeaters. Each
pad that balances a group adds about 0.05 ns of derate skew to every
pair it lies under.

Within a level the fourth design's branches spread by 0.07 to 0.25 ns
between the 5th and 95th percentiles, because loads differ (rib nets from
0.03 to 0.29 pF, taps from 0 to 0.14 pF, gates with one to four
registers). A smaller size slows a lightly loaded driver by little, and
each resize also moves its siblings, so trimming by size kept the spread
near 0.4 to 0.5 ns at taps and leaves (trial C: taps 0.477 ns before,
0.501 ns after). With 0.16 ns left for imbalance, no trim of the
fourth design reaches 0.6 ns, and its insertion of 3.877 ns at the clock
tree stage is over 3.5 ns before routing adds its part.

We therefore see no tree that meets both limits with margin. A tree
that splits at the port leaves 0.25 ns for imbalance at best, and one
that splits at the band centre puts 0.77 ns above the split and leaves
0.16 ns. Both limits are held by the kit's clock buffers at this corner
(0.4 to 0.6 ns a stage) against the reach of the band, and the release
tree stays.
