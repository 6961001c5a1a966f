Release 1.6: the ID register in metal
=====================================

Release 1.6 is release 1.5's final layout (eb15-12b, DEF hash 57d96f6c59df3123) with the ID register built from spare cells by flow/metal_eco.tcl and eco/id_register.tcl (doc/change_1_6.rst). make rebuilt the base from rtl/ and the flow with the same hash before every run below (``make base-layout``). The ID change's DEF hashes to b52d0c6c78df2054 at 8 threads.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - rerouted nets
     - router violations
     - slew, capacitance, fanout misses
     - outcome
   * - id-try
     - first change file, one NOR2x1 driving the ID select into all 15 bit gates
     - 85
     - 0
     - 15 (``id_read`` at 348 to 350 ps against 320 ps at SS)
     - not kept; the review's U2
   * - id-1
     - the select through two spare buffers of group 27 for the far groups
     - 87
     - 0
     - 0
     - release 1.6 layout
   * - trial-1.6
     - eco/metal_trial.tcl on id-1: bit 0 strapped to TIELO, bit 1 to TIEHI
     - 4 (two groups' tie nets)
     - 0
     - 0
     - trial only; reads 0x4250_1502

The first trial showed the slew miss in the stage's own limits report, which the flow gate did not read then. The stage now counts those misses in its summary and the flow gate fails on any. In id-try and id-1 the stage's comparison of every cell's master, place and orientation found no change, and sign-off's frozen check passed on id-1.

Each stage ran in about 11 seconds at 8 threads, most of it reading the database, since global and detailed routing only touch the rerouted nets.

Spares used
-----------

From scripts/metal_change_report.py on id-1, with distances (Manhattan) from the centre of the four phase index flip-flops at x 216.2 um, y 6.0 um:

.. list-table::
   :header-rows: 1

   * - group
     - place (um)
     - distance (um)
     - cells used
     - job
   * - 13
     - 212.1, 8.4
     - 6.5
     - 2 NOR2, 2 NAND2, INV
     - index 10 decode, LAMBDA2's read select
   * - 27
     - 212.4, 24.3
     - 22.2
     - 2 NOR2, 2 NAND2, 2 INV, 2 BUF, TIEHI
     - ID select and its buffers, ID[0], ID[8]
   * - 12
     - 196.2, 8.6
     - 22.7
     - NOR2, 2 NAND2, 2 INV, TIELO
     - ID[1], ID[10]
   * - 41
     - 212.1, 40.0
     - 38.1
     - NOR2, 2 NAND2, 2 INV, TIELO
     - ID[3], ID[20]
   * - 11
     - 180.3, 8.4
     - 38.3
     - NOR2, 2 NAND2, 2 INV, TIELO
     - ID[4], ID[22]
   * - 26
     - 196.2, 24.3
     - 38.3
     - NOR2, 2 NAND2, 2 INV, TIELO
     - ID[2], ID[12]
   * - 40
     - 196.2, 40.0
     - 54.0
     - NOR2, 2 NAND2, 2 INV, TIELO
     - ID[5], ID[25]
   * - 25
     - 180.3, 24.3
     - 54.2
     - NOR2, 2 NAND2, 2 INV, TIELO
     - ID[6], ID[30]
   * - 39
     - 180.1, 40.0
     - 70.1
     - 2 NAND2, INV, TIELO
     - ID[7]

54 spare cells are used (46 gates and the 8 tie cells that strap ID[7:0]) and 1,386 stay free, each tied in its group with its outputs open (``make spare-cells``). The change reroutes 87 nets, 46 of them new: their wire went from 433 to 1,715 um, and sign-off's total from 709.47 to 710.75 mm (+1.28 mm).

Layers
------

scripts/gds_layers.py compares the top cell's shapes and via instances of the two GDS files layer by layer (``make gds-layers``). No cell instance differs. Thirteen layers differ: M1 to M7 and V1 to V6, which are the masks that a metal revision of release 1.5 remakes. V7, M8, M9 and every base layer are unchanged.

.. code-block:: text

      layer  name                  base   changed  removed    added
      19/0   M1 drawing          306783    306825      215      257
      20/0   M2 drawing         1094924   1095032      700      808
      40/0   M4 drawing          383147    383438      178      469
      60/0   M6 drawing           78500     78672       16      188
      70/0   M7 drawing           29061     29103        3       45
      75/0   V7 drawing             546       546        0        0
    cell instances other than vias: 171737 in the base, 0 differ

We did not hold the router to fewer layers. The base wires of the touched nets already run up to M7 (an output buffer's input net on M7, several on M5 and M6), and they must go when their pins change, so M5 to M7 would change whatever layers the new wires took. The new wires themselves reach M7 on five nets.

New paths
---------

``make eco-paths`` reports the worst path through each of the 87 nets on parasitics extracted from id-1's DEF (ps):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - worst setup
     - worst hold
     - hold into the AHB outputs
   * - functional, SS
     - +683.9 (``ahb_hrdata[7]`` from ``phase_index[2]``)
     - +42.4
     - +156.2
   * - functional, FF
     - +949.7
     - +16.9 (the scan step from ``phase_index[3]``)
     - +78.6
   * - scan shift, SS
     - +5,433.9
     - +42.4
     - +156.2
   * - scan shift, FF
     - +5,699.7
     - +16.9
     - +78.6

The hclk paths do not depend on clk_core's period, so these hold at both grades. The worst hold is on a scan step whose net the change rerouted (``phase_index[3]`` to ``phase_lanes[1]``), at +15.6 ps in the base and +16.9 ps after. The address check's moved pin now sees the AND3 first, and its hold from ``haddr[3]`` into ``read_phase`` is +56.6 ps at FF against +55.2 ps before. The AHB outputs lost up to 184 ps of setup (from +829 to +904 ps before, to at least +684 ps).

Before and after
----------------

Sign-off of release 1.5 (signoff-1.5, clean checkout of 33facef) and of release 1.6 (signoff-1.6, the recorded runs), power at TT on the sustained workload, estimates because the SRAM view is typical only:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5, 1.35 GHz
     - release 1.6, 1.35 GHz
     - release 1.5, 1.45 GHz
     - release 1.6, 1.45 GHz
   * - setup at SS, functional (ps)
     - +54.3
     - +54.3
     - +3.3
     - +3.3
   * - setup at FF, functional (ps)
     - +205.9
     - +206.2
     - +154.9
     - +155.2
   * - setup at SS, FF, scan shift (ps)
     - +585.2, +658.6
     - +585.1, +658.6
     - same
     - same
   * - hold at FF, SS, both modes (ps)
     - +8.5, +26.6
     - +8.5, +26.7
     - same
     - same
   * - power, total (mW)
     - 88.17
     - 88.18
     - 92.07
     - 92.07
   * - outside the SRAMs: clock, sequential, combinational (mW)
     - 7.96, 14.15, 25.59
     - 7.96, 14.15, 25.59
     - 8.53, 15.16, 27.43
     - 8.53, 15.16, 27.43
   * - outside the SRAMs (mW)
     - 47.70
     - 47.70
     - 51.12
     - 51.13
   * - cells, cell area (um2)
     - 92,978, 15,230.7
     - 92,978, 15,230.7
     - same
     - same
   * - free spare cells
     - 1,440
     - 1,386
     - same
     - same
   * - signal wire (mm)
     - 709.47
     - 710.75
     - same
     - same
   * - clk_core insertion, skew at SS (ps, sign-off)
     - 243.2, 40.3
     - 243.2, 39.8
     - same
     - same

The sustained workload reads no register, so the ID gates switch only with the read mux's inputs; power moved by 2 uW.

Metal revision trial
--------------------

eco/metal_trial.tcl on id-1 moves two straps, so ID[7:0] reads 0x02. The stage rerouted the four tie nets of groups 27 and 12 and found no cell changed. Sign-off's frozen check against id-1 passed 5 of 5 (``make metal-eco-check``), and failed on a copy with one spare cell moved by one site (``make metal-eco-moved``). The gate-level read of the trial's netlist returned 0x4250_1502 in every size and lane (``make metal-eco-read``), and the same check expecting 0x4250_1501 failed on it.

What was not run
----------------

The trial's timing views and sign-off beyond the frozen check were not run. The new paths' slacks come from the project's extraction, not sign-off's, which reports only the worst path of each check.
