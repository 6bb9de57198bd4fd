Synthesis and the lane count
============================

We synthesized the full RTL at both lane counts with ``make synth`` and
``make synth-lanes4`` at commit 1630b25 (Yosys with read_slang, flat,
``synth -noabc`` and ABC mapped for delay at the core period).

.. list-table::
   :header-rows: 1

   * - lanes
     - synthesized cells
     - standard-cell area
     - macro area
   * - 2
     - 56,591
     - 0.407 mm2
     - 2.467 mm2
   * - 4
     - 71,326
     - 0.496 mm2
     - 2.467 mm2

Both counts are well above the statement of work's 37,000 placed cells.
ABC's delay mapping uses many small cells: the same RTL mapped for area
gave 14,394 cells for the solver alone, against about 24,800 with the
delay script. Two lanes come nearer the figure, and also meet the
throughput with 12.6% of the shortest CPI to spare, so the block is built
with LANES = 2. Four lanes would add 14,735 cells and 0.089 mm2 with no
need for the rate.

The placed count at two lanes is given in the placement record. Neither
setting was padded or cut to approach the figure.
