Trial synthesis: lane count and SLVT share
==========================================

The first synthesis of the landed RTL was run at the mission clock (740.7 ps, SS corner, LVT base with SLVT allowed, flip-flops LVT only) twice: once with the package as written (LANES = 8) and once from a build-folder copy of the package with LANES = 4 (``make synth LANES=4``). Cell counts include buffers and tie cells and leave out the 16 SRAMs. Area is standard cells only, before the scan swap.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - flip-flops
     - cell area (um2)
     - SLVT share
     - clock gates
   * - 8
     - 80,843
     - 17,397
     - 12,126.6
     - 7.6%
     - 105
   * - 4
     - 61,036
     - 15,389
     - 9,485.0
     - 4.3%
     - 86

LANES = 8 comes within 1% of the planned 80,000 cells, and LANES = 4 falls 24% short, so 8 is the nearer. Both met the clock by the synthesis estimate (8 ps and 5 ps to spare). The worst estimated path at both sizes runs from the current-block register or the tap registers into a lane's first adder stage (``pixel_input.cur_pix`` or ``window.tap_pix`` to ``search.lane[*].unit.pixel_sad_q``).

SLVT share
----------

Before the full RTL existed, the search pipeline alone (lanes, candidate trees, running bests, merges and decision buffer, 4,365 flip-flops) was synthesized at the same clock to see how much SLVT the mapper would take. At the default price it chose SLVT for 45% of the cells, far over the 25% cap. With SLVT priced higher (the setting is in tools/README.rst) the same module met the clock with 13% SLVT for 4% more area, and the whole design then came out at 7.6%. That leaves room for the SLVT that timing repair adds in layout (15% after placement, see place_first.rst).

.. list-table::
   :header-rows: 1

   * - search pipeline
     - cells
     - area (um2)
     - SLVT share
     - estimated slack
   * - default price
     - 44,503
     - 6,059.6
     - 45%
     - +11 ps
   * - raised price
     - 47,227
     - 6,319.8
     - 13%
     - +11 ps
   * - LVT only
     - 49,391
     - 6,534.2
     - 0%
     - -27 ps

Not checked here: the layout of the LANES = 4 netlist, which would need a narrower die and another SRAM arrangement.
