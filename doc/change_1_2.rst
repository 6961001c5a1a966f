Release 1.2 change plan
=======================

Release 1.2 is a new implementation of release 1.1's function that draws less power at the same clock, outline, pins and port timing. The function, the testbench and every limit stay as they are. This page gives the baseline, each measure with its estimated saving and risk, and the run that shows it.

Baseline
--------

The baseline is sign-off's power check on release 1.1's final layout (eco1-1, rebuilt by ``make eco1`` at commit 98f2603 with its recorded DEF hash), at TT on the sustained workload. It is recorded in runs/power_baseline.rst. SRAM figures rest on the SRAM's typical-only view and are estimates.

.. list-table::
   :header-rows: 1

   * - class
     - mW
   * - total
     - 145.95
   * - SRAMs (macro), the fixed 2 mW each of the limits included
     - 92.38
   * - outside the SRAMs: combinational, sequential, clock
     - 26.38, 18.43, 8.77 (53.57 in all)
   * - internal, switching, leakage
     - 89.07, 22.53, 2.35

Each SRAM draws 3.63 mW of internal power, and all of it is the clock pin: the SRAM's view charges 1.345 pJ for each clock transition whatever ``ce_in`` holds, and every SRAM is clocked in every cycle. It is read or written in about two cycles of sixteen. Outside the SRAMs the largest units are the SAD lanes (26.2 mW, 174.5 mm of wire), the clock tree (8.3 mW in 1,239 buffers), the broadcast spine (7.9 mW, 156.0 mm) and the window (4.8 mW, 132.0 mm). Cell leakage is only 0.29 mW; the rest of the 2.35 mW is the SRAMs'.

Targets
-------

.. list-table::
   :header-rows: 1

   * - goal (signoff/bp_search.toml)
     - limit
     - estimate
   * - ``power_mw``
     - at most 100
     - about 92
   * - ``power_mw - macro_power_mw``
     - at most 48.21 (10% below 53.57)
     - 48.1 to 50.1 from the measures below, so more is needed

Every limit of release 1.1 holds as well: setup and hold at SS and FF in both modes, port budgets, insertion at most 380 ps and skew at most 60 ps over every flip-flop and SRAM clock pin, tree slew at most 60 ps, SLVT at most 25% of cells, the outline and the pins of the committed abstract.

Measures
--------

.. list-table::
   :header-rows: 1

   * - measure
     - estimated saving
     - risk
     - shown by
   * - S1. SRAM clock gates
     - 50.8 mW in the SRAMs, 0.25 mW outside
     - SRAM hold and clock-pin slew, the gate's enable path
     - power run, clock check, sign-off timing
   * - S2. Clock gates on registers that hold still
     - 0.6 mW
     - none beyond the gate's enable timing
     - power run
   * - S3. Floorplan from the data flow
     - 1.5 to 3 mW
     - congestion in the window band, the loop and SRAM read paths
     - wire by unit at routing, global-route overflow
   * - S4. Clock power
     - 1 to 1.5 mW
     - insertion and skew
     - clock check, power run
   * - S5. Leakage recovery
     - 0.1 mW
     - setup margin
     - SLVT share and leakage before and after

S1. Each SRAM's clock passes through its own ``clk_gate`` in the line-buffer controller, enabled exactly when the SRAM's ``ce`` is high (a window read, or a pending write in a cycle without a read). Both terms come straight from flip-flops. The test enable is ``scan_en``, so the SRAMs see every clock during scan shift as before. The gate is not opened by reset, since the SRAM has no reset; ``ce`` is low during reset anyway, because reads and pending writes are cleared. In the layout the gate takes the place of today's SRAM clock buffer: it stands beside the SRAM's clock pin, it is sized for the pin's slew, and its clock pin taps the tree net whose arrival plus the gate's delay lands nearest the flip-flops' mean, so the SRAM clock pins keep their insertion, skew and slew. The saving is 3.63 mW times the share of cycles without a read or write, per SRAM: about 14/16, 50.8 mW for the sixteen. A compiled SRAM that gates its own clock on its chip enable would show less of this saving, and so the figure is an estimate twice over.

S2. Registers that are written rarely but clocked in every cycle: the position queue's 256 restart bits (0.43 mW, one entry written every 16 cycles) get one gate for each 32 entries, enabled by a push into that group, and the core side of the configuration crossing (154 bits, 0.26 mW) gets a gate enabled by its capture. The capture follows from the request's synchronizer, so the image stays a qualified crossing.

S3. The window storage moves into a band under the SRAM row rather than round the lanes, window slice s under SRAM pair s as the plan always meant. The pixel input buffer moves beside the ``pix_*`` pins on the west edge, since each ``pix_data`` bit now runs 375 um on average. The broadcast spine (tap and current-block registers) is placed where its loads make it shortest over the lane array. The wire of each unit and of the spine is reported from the routed database (``make images``, runs/unit_placement.rst).

S4. Clock buffers move from SLVT to LVT (about 20% less internal power each, at the cost of insertion delay, which has 136 ps of room). The gated clock nets lose the large root buffer that each now gets (a BUFx24 under each lane and window gate). The gates behind ``pix_valid`` (fill buffers) and ``dec_ready`` (decision buffer) have early clock pins, at 145 to 182 ps against a 244 ps mean: they are moved to their registers and clocked late, which saves their subtrees and gives the port-driven enables more time.

S5. A stage on the routed database moves cells from SLVT to LVT where setup slack at SS and hold at FF in both modes allow, and reports the SLVT share and the leakage before and after. RVT is not used: its implant layers would appear in the abstract, whose committed copy must not change.

Order and freeze
----------------

S1 and S2 are the only RTL changes. They go in first, after the review of this plan (doc/design_review.rst, release 1.2), and release 1.2's RTL freeze is declared at that commit. S3 to S5 are flow changes judged at placement or global route, one run each, with the figures before and after in runs/.

Results
-------

The RTL changes (S1 and S2) went in at commit ccc9383, which is release 1.2's RTL freeze. The flow changes followed, each judged by a full build and sign-off's power check (runs/power_1_2.rst, runs/floorplan_power.rst).

.. list-table::
   :header-rows: 1

   * - measure
     - estimate
     - outcome
   * - S1. SRAM clock gates
     - 50.8 mW in the SRAMs
     - 51.9 mW out of the SRAMs (92.38 to 40.48 mW), and the combinational class 1.4 mW lower, since the SRAM outputs now hold between reads
   * - S2. Gates on the queue and the image
     - 0.6 mW
     - kept; 0.43 and 0.26 mW by the baseline's figures for those registers
   * - S3. Floorplan from the data flow
     - 1.5 to 3 mW
     - not kept: four region floorplans drew 0.2 to 1.5 mW more than the placer's own, and a fifth failed global routing
   * - S4. Clock power
     - 1 to 1.5 mW
     - LVT leaf buffers, BUFx16f roots and hold repaired to 6 ps behind the tree; the clock class fell from 9.37 to 8.46 mW
   * - S5. Leakage recovery
     - 0.1 mW
     - 10,881 cells to LVT, SLVT 16.9% to 5.5% of cells; cell leakage at TT is about 0.2 mW

Release 1.2 draws 90.79 mW (goal: at most 100), 50.31 mW of it outside the SRAMs against a goal of 48.21 mW, which is missed (runs/power_1_2.rst says what limits it).
