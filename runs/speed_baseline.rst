Release 1.3 at 689.7 ps
=======================

We timed release 1.3's routed layout (pw13-1, commit fbd70da, final DEF hash e1f19cf5f2948338) at the 1.45 GHz grade's 689.7 ps before planning release 1.4. Sign-off's timing group ran with signoff/bp_search_fast.toml on a copy of the release build (``signoff run signoff/bp_search_fast.toml --only timing``), and scripts/path_list.tcl then listed the worst path to every endpoint within 30 ps of failing, on sign-off's own extracted parasitics. scripts/path_classes.py sorts them into classes by their registers' names.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ps)
     - hold (ps)
   * - func, SS
     - -46.0 (1,221 of 34,136 endpoints, -31.49 ns in all)
     - +22.3
   * - func, TT
     - +71.5
     -
   * - func, FF
     - +127.2
     - +7.9
   * - shift, SS and FF
     - +575.2, +654.6
     - +22.3, +7.9

Hold, shift and the 1.35 GHz figures do not depend on the period, so they are release 1.3's.

Setup at SS by class
--------------------

.. list-table::
   :header-rows: 1

   * - class
     - worst (ps)
     - endpoints below 0
     - below +20 ps
   * - column sums, from the current-block register
     - -46.0
     - 415
     - 460
   * - lane stage 2 (partition and shared costs)
     - -45.6
     - 177
     - 226
   * - lane stage 1 (partition SADs, ``lambda * bits``)
     - -45.1
     - 85
     - 113
   * - column sums, from the tap registers
     - -44.6
     - 196
     - 227
   * - decision output
     - -40.5
     - 48
     - 70
   * - cost trees
     - -35.3
     - 185
     - 212
   * - position queue (from ``dec_ready``)
     - -35.3
     - 79
     - 216
   * - line-buffer control
     - -33.2
     - 6
     - 13
   * - pixel input (from ``pix_valid`` to the fill-buffer gates)
     - -23.4
     - 25
     - 32
   * - SRAM write and address
     - -10.7
     - 5
     - 22
   * - window read position and tap select
     - +16.9
     - 0
     - 2
   * - window slots, SRAM read
     - +19.1
     - 0
     - 1
   * - running best (the loop)
     - +29.5
     - 0
     - 0

The misses spread over almost every class, and by nearly the same amount, because the flow repairs setup to zero slack and then recovers leakage down to 10 ps. The lane stages 1 and 2 are plain ripple adders in this netlist, which synthesis chose since they met 740.7 ps. So this layout shows which paths the flow worked on, not which ones the RTL limits. The running-best loop keeps +29.5 ps, as release 1.3's +79.0 ps predicted, and the SRAM read and window paths keep more than 19 ps.

Clock
-----

Release 1.3's tree put the SRAM clock pins at about 200 ps at SS and the lanes' registers at up to 256 ps, which made its 55.1 ps of skew (limit 60 ps). Each SRAM gate drives its pin directly, while the registers sit one or two buffers further down their gated nets. Skew and insertion do not depend on the period.

Release 1.3's records put its 5,660 hold buffers on the window slots' inputs, which suggested the early SRAM edge as their cause. Following each hold buffer chain to its last load in the final netlist shows otherwise: of the 9,612 hold buffers, the chains end on 7,141 scan-in pins (5,282 of them on window slots), 1,036 data pins and 4 SRAM inputs. The SRAM's clock-to-output (at least 196 ps at the early derate) is far longer than any skew, so the read data needs no hold repair. The buffers serve the scan path from one flip-flop to the next, mostly between window slots behind different gates.

What this decided
-----------------

The grade needs a layout built at 689.7 ps rather than repairs to this one, and the classes to watch in it are the column sums and the port paths, whose budgets keep their ps. The change plan (doc/change_1_4.rst) starts from this record and from pw14-0, the same RTL implemented at 689.7 ps.
