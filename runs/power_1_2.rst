Power measures of release 1.2
=============================

These runs took release 1.1's function from the baseline (runs/power_baseline.rst) to release 1.2's layout. Each was a full flow from synthesis at 8 threads and then sign-off's power check alone (``signoff run signoff/bp_search.toml --only power``), at TT on the sustained workload. Power figures rest on the SRAM's typical-only view and on the fixed 2 mW that the limits add to each SRAM, so they are estimates. Runs pw-0 to pw-8 and pw-10 were built in scratch copies of the flow with the settings named, and pw-9 is the layout of commit 0891b8c. The floorplans of measure S3 are in runs/floorplan_power.rst.

.. list-table::
   :header-rows: 1

   * - run
     - what changed
     - total (mW)
     - outside the SRAMs (mW)
     - clock, sequential, combinational (mW)
     - note
   * - base
     - release 1.1 (eco1-1)
     - 145.95
     - 53.57
     - 8.77, 18.43, 26.38
     -
   * - pw-0
     - SRAM clock gates and the position queue's gates (S1, S2); SLVT tree, BUFx24 roots
     - 92.59
     - 52.11
     - 9.37, 17.80, 24.94
     - SRAMs 40.48 mW, was 92.38
   * - pw-1
     - pw-0 with LVT clock buffers
     - 92.72
     - 52.24
     - 8.55, 17.86, 25.83
     -
   * - pw-2
     - pw-1 with BUFx12f roots
     - 91.51
     - 51.03
     - 8.19, 17.76, 25.08
     - SRAM clock pins 23 to 54 ps after the flip-flops' mean
   * - pw-3
     - the builder balances the SRAM gates; the configuration image's gate (S2); leakage recovery stage (S5)
     - 91.34
     - 50.86
     - 8.73, 17.35, 24.78
     - tree slew 56.9 ps
   * - pw-4
     - pw-3 with clusters of 32 sinks and 40 um
     - 91.70
     - 51.21
     - 8.92, 17.48, 24.81
     -
   * - pw-5
     - pw-3 with hold repaired behind the tree to 6 ps, not 10 ps
     - 90.47
     - 49.99
     - 8.73, 17.45, 23.81
     - tree slew 59.0 ps; 3,048 fewer cells
   * - pw-6
     - pw-5 with placement density 0.80
     - 91.57
     - 51.09
     - 8.63, 17.63, 24.83
     -
   * - pw-7
     - pw-5 with the tree stage's repair at a price of 5 rather than 30
     - 90.41
     - 49.93
     - 8.76, 17.43, 23.74
     - within the runs' noise of pw-5
   * - pw-8
     - pw-5 with LVT BUFx16f roots and a 5 ps recovery margin
     - 90.64
     - 50.16
     - 8.78, 17.41, 23.96
     - tree slew 63.3 ps
   * - pw-9
     - SLVT upper levels over LVT leaf buffers, SLVT BUFx16f roots, hold 6 ps, recovery margin 10 ps
     - 90.79
     - 50.31
     - 8.46, 17.44, 24.41
     - release 1.2; tree slew 52.6 ps
   * - pw-10
     - pw-9 with the placement stage's repair at a price of 0.3 rather than 1.2
     - 91.81
     - 51.33
     - 8.78, 17.23, 25.32
     - 3,135 more cells after routing

What moved the figures:

- The SRAM clock gates (S1) took 51.9 mW out of the SRAMs, as the change plan expected (50.8 mW). The SRAMs' own read data now holds between reads instead of going unknown, and the parity trees and window inputs behind it switch less: the combinational class fell by 1.4 mW in pw-0.
- The gates on the position queue and the configuration image (S2) are worth the 0.43 and 0.26 mW that those registers drew in the baseline; the sequential class fell from 18.43 to 17.35 mW over pw-0 to pw-3.
- LVT clock buffers and smaller roots (S4) saved 0.8 to 1.2 mW in the clock class, but an all-LVT tree left the slowest leaf-buffer inputs at 57 to 63 ps of slew against the 60 ps limit, and a gate behind it put the SRAM clock pins late. pw-9 keeps SLVT above the leaves, and its clock class (8.46 mW) is still the lowest of all runs, with 7 ps of slew in hand.
- Leakage recovery (S5) moved 10,881 cells from SLVT to LVT on pw-9 (SLVT 16.91% to 5.48% of cells) and cut the library leakage from 3.97 to 3.50 mW at SS and 2.21 to 2.16 mW at FF, SRAMs included. At TT the cells leak only about 0.2 mW, so the stage saves little power there.
- The hold margin behind the tree was the largest single step after S1: 10 ps added about 3,000 hold buffers that the post-route ECO's 6 ps did not need.
- The clock gates behind ``pix_valid`` (the 32 fill-buffer gates) and ``dec_ready`` (the decision buffer's four) are clocked early, at 153 to 215 ps against the flip-flops' 223 to 260 ps at SS, because the builder balances the registers behind them. Their enables keep 24.7 ps (``pix_valid``) and 32.7 ps (``dec_ready``) of setup at SS, by a timing session on the final database with placement parasitics (not sign-off's extraction). They are enabled in one cycle of 32 and two of 16, so their subtrees and the gates together draw 0.11 mW in pw-9, and we left them to the builder. The lane stage gates, enabled in every cycle at full throughput, carry the largest gated subtrees (260 buffers, 2.99 mW), and the tap gate 0.97 mW.
- Denser placement, larger clusters and other repair prices did not help, and runs that differ only in such settings scatter by about 0.5 mW, which is the size of most of these steps.

The goal of at most 48.21 mW outside the SRAMs (10% below the baseline) was missed by every run: the best was 49.93 mW (pw-7), and the release layout draws 50.31 mW, 6.1% below the baseline. What limits it: 17.4 mW is flip-flop power, most of it the lane pipeline and the tap registers, which load in every cycle at full throughput; 24.4 mW is combinational, of which the buffers and inverters that repair adds to the broadcast spine and the lanes for the one-cycle tap-to-SAD path are about 5 mW; the clock tree draws 8.5 mW to reach 17,400 flip-flops. None of the plan's measures reaches these, and the floorplans that shortened the spine crowded the lanes (runs/floorplan_power.rst).
