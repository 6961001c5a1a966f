bp_search plan
==============

bp_search is the block-prediction vector search engine of the display encoder. For every 8x2 block it finds, for each of its four 2x2 partitions, the cheapest of 128 horizontal positions in the two reconstructed lines of the block row above, and then decides for each pair of partitions whether two separate vectors or one shared vector are cheaper. It is one flat ASAP7 hard macro on ``clk_core`` at 1.35 GHz, with its register file on the fabric clock ``hclk``. The ports and registers are specified in doc/interface.rst.

Function
--------

A block is 16 pixels ``{Y, Co, Cg}``, line 0 columns 0 to 7 and then line 1. Partition p covers columns 2p and 2p+1 of both lines. For the block at pixel column X of block row r, vector v (0 to 127) places the 2x2 reference of partition p at columns ``X + 2p + v - 64`` and one to the right, in lines 0 and 1 of block row r - 1. A reference pixel outside columns 0 to ``8 * LINE_BLOCKS - 1``, and every reference pixel while r is 0, is the constant pixel {1024, 1024, 1024}.

The signaled length of vector v comes from the signed offset ``d = v - 64``, mapped to ``k = 2d - 1`` for d > 0 and ``k = -2d`` otherwise: ``bits(v) = 2 * floor(log2(k + 1)) + 1``, from 1 (v = 64) to 15 (v = 0). Lambda is ``LAMBDA[QP]``.

.. list-table::
   :header-rows: 1

   * - cost
     - formula
     - largest value
   * - partition p, vector v
     - ``SAD_p(v) + lambda * bits(v)``, SAD over 12 components
     - 12 * 2047 + 255 * 15 = 28,389
   * - shared vector v of pair (a, b)
     - ``SAD_a(v) + SAD_b(v) + lambda * bits(v)``
     - 53,208 with the merge flag
   * - separate choice of the pair
     - ``cost_a + cost_b``
     - 57,033 with the merge flag

Six running bests (P0 to P3, shared 01, shared 23) each keep the lowest cost over the 128 vectors, ties to the lower v. The merge of each pair then compares ``cost_a + cost_b + lambda`` (separate, bits ``bits(va) + bits(vb) + 1``) against ``cost_shared + lambda`` (shared, bits ``bits(v) + 1``) and picks the lower, ties to shared. All figures fit 16 unsigned bits, and nothing is rounded or saturated.

Internal interfaces
-------------------

This section fixes the boundaries between the units so that they can be built and tested apart. All signals are in ``clk_core`` unless named otherwise. ``core_rst_n`` is the core's synchronous reset, active low, from the two-stage reset pipeline on ``rst_core_n``. Types and widths are in ``bp_search_pkg``.

Candidate bus, from the window and pixel buffer to the search pipeline. Every signal is a register output.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``cand_valid``
     - 1
     - a candidate cycle is at the lanes
   * - ``cand_first``, ``cand_last``
     - 1
     - candidate cycle c is 0, or ``128 / LANES - 1``
   * - ``cand_base``
     - 7
     - vector of lane 0, ``LANES * c``
   * - ``tap_pix``
     - ``2 * TAPS * 33``
     - tap t of line l at element ``l * TAPS + t`` (bits ``[(l*TAPS+t)*33 +: 33]``): the reference pixel at window offset ``LANES * c + t``, that is column ``X - 64 + LANES * c + t``, already replaced by the constant pixel where required
   * - ``cur_pix``
     - ``16 * 33``
     - the block's pixels, line l column x at element ``l * 8 + x``, stable through the block's candidate cycles
   * - ``cand_info``
     - ``blk_info_t``
     - the block's QP, lambda, column, row, frame_odd, row_end, frame_end and parity_err; stable from ``cand_first`` through ``cand_last``, and read by the search pipeline at ``cand_last``

Lane j of candidate cycle c evaluates ``v = LANES * c + j``, and partition p of that lane compares ``cur_pix[l*8 + 2p + dx]`` with ``tap_pix[l*TAPS + 2p + j + dx]`` for l and dx in 0 and 1.

Search pipeline (``search_pipe``: the lanes, candidate trees, running bests, merges and the decision buffer):

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - meaning
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - core clock, ``core_rst_n``, scan enable (clock gate test enable)
   * - candidate bus
     - in
     - as above
   * - ``blk_start``
     - in
     - one-cycle pulse when the sequencer commits a block's search; the pipeline reserves room for its two beats
   * - ``dec_room``
     - out
     - room for one more block can be reserved; a search starts only in a cycle with ``dec_room`` high, and ``dec_room`` falls in the cycle after the ``blk_start`` that takes the last room
   * - ``dec_valid``, ``dec_data``
     - out
     - the decision port before the reset gate
   * - ``dec_ready``
     - in
     - the decision port's ready
   * - ``dec_left``
     - out
     - one-cycle pulse when a block's second beat transfers; ``dec_data`` of that beat is valid in the same cycle

Latency budget. Counting the edge that accepts a block's last pixel as cycle 0, ``cand_valid`` and ``cand_first`` of that block are at the lanes in cycle 4 at the latest (the sequencer, window and pixel buffer), so ``cand_last`` is in cycle ``4 + 128 / LANES - 1``. The search pipeline offers the second beat at most 12 cycles after ``cand_last``. At LANES = 8 that is cycle 31, against 32 allowed.

Register file (``ahb_regs``, with ``cfg_cdc`` and the status synchronizers inside it):

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - meaning
   * - ``hclk``, ``hresetn``, ``ahb_*``
     - in and out
     - the AHB-Lite port
   * - ``clk_core``, ``core_rst_n``
     - in
     - core clock and reset, for the core side of the crossing
   * - ``core_cfg``
     - out, ``cfg_t``
     - the configuration the core holds, in ``clk_core``; raw field values (the sequencer applies the limits of LINE_BLOCKS and FRAME_ROWS)
   * - ``core_cfg_valid``
     - out
     - the core has received an image since its reset
   * - ``core_wb_drop``, ``core_parity_err``
     - in
     - sticky status levels from the line-buffer controller
   * - ``core_blk_done``
     - in
     - one-cycle pulse for each decided block (``dec_left``)

Wrappers: ``clk_gate (clk, enable, test_enable, gated_clk)`` holds the ICG cell, ``sync_2ff (clk, rst_n, d, q)`` the two-stage synchronizer, and ``lb_sram (clk, ce, we, addr, wdata, rdata)`` one fakeram7_256x34.
