Power baseline of release 1.1
=============================

Release 1.2's measures start from this run. Release 1.1's layout eco1-1 was rebuilt by ``make eco1`` at commit 98f2603 (final DEF hash 99de3984f2fa1025, the recorded one), and sign-off's power check alone was run on it with ``signoff run signoff/bp_search_eco1.toml --only power --out build/signoff/baseline_power``. The check simulates the sustained workload on the routed netlist at the signed-off period, at TT with extracted parasitics. Every SRAM figure rests on the SRAM's typical-only view and on the 2 mW that the limits add to each SRAM for IR, so all figures here are estimates.

::

    PASS  power        4 of 4 items passed, 388 s
    figures: power_mw=145.95

.. list-table::
   :header-rows: 1

   * - class
     - mW
   * - total
     - 145.95
   * - SRAMs (16 x 3.77 from the view, plus 16 x 2.0 fixed)
     - 92.38
   * - combinational, sequential, clock
     - 26.38, 18.43, 8.77
   * - outside the SRAMs
     - 53.57
   * - internal, switching, leakage
     - 89.07, 22.53, 2.35

Each SRAM draws 3.634 mW of internal power. That is its clock pin: the view charges 1.345 pJ for each clock transition whatever ``ce_in`` holds, and at 1.35 GHz that is 3.63 mW. Every SRAM is clocked in every cycle, while the workload reads or writes each one in about 11.5% of cycles. The SRAM's leakage is 0.129 mW each (2.06 mW in all), so the cells leak only 0.29 mW, 0.18 mW of it in SLVT cells.

Power and wire by unit, from the instance table of this run and the routed DEF (``scripts/unit_map.py --power``):

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - wire (mm)
     - power (mW)
   * - SAD lanes
     - 47,431
     - 174.5
     - 26.18
   * - clock tree (buffers)
     - 1,239
     - 33.2
     - 8.27
   * - broadcast spine (tap and current-block registers, their buffers)
     - 6,441
     - 156.0
     - 7.86
   * - window band
     - 24,716
     - 132.0
     - 4.84
   * - cost trees, running best, pair merge
     - 4,465
     - 16.1
     - 2.40
   * - line-buffer control, position queue
     - 6,774
     - 45.6
     - 1.85
   * - pixel input buffer
     - 3,539
     - 26.4
     - 1.27
   * - register file and crossings, sequencer, decision output, control
     - 3,769
     - 17.9
     - 0.89
   * - SRAMs (from the view, without the fixed 2 mW)
     - 16
     - 34.2
     - 60.38

By cell kind, the 17,401 scan flip-flops draw 18.43 mW (lane pipeline 8.18, tap registers 3.68, window storage 2.85 for 9,124 flip-flops that shift once a block), the clock buffers 8.27 mW, and the buffers and inverters that repair added to the spine and lanes (``rebuffer`` cells) 5.43 mW. The clock buffers are SLVT, and every gated clock net has its own BUFx24 root, for example under each lane stage gate and the tap gate (0.91 mW for the tap gate's 57 buffers).

Registers clocked in every cycle but written rarely: the position queue's 256 restart bits (0.43 mW, one write every 16 cycles) and the core's configuration image (154 bits, 0.26 mW, written once a configuration).

What followed: the SRAM clock gates, the gates on those two register groups and the clock tree's threshold voltage and roots (doc/change_1_2.rst). The window band, the pixel input buffer beside its pins and the spine were tried as placement regions (runs/floorplan_power.rst).
