.. Written by 'make images' (scripts/unit_map.py) from build/bp_search/eco/bp_search.def, build/bp_search/eco/bp_search.v and build/signoff/bp_search/power/instances.tsv; do not edit.

Unit placement
==============

Coordinates are in um from the south-west corner of the die. The centre is the centre of the unit's cell area. The central box holds the cells whose centres lie in the box trimmed evenly from all four sides until it holds 90% of them. Wire is the routed length of the nets that the unit's cells drive. Power is the sum over the unit's instances in the sign-off power run's instance table, at TT on the sustained workload, without the fixed power that the limits add to each SRAM.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
     - x, all cells
     - y, all cells
     - centre (x, y)
     - x, central 90%
     - y, central 90%
     - wire (mm)
     - power (mW)
   * - window band
     - 24,144
     - 5,115.1
     - 0.6 to 222.7
     - 10.8 to 123.9
     - 94.9, 73.6
     - 2.3 to 218.7
     - 25.9 to 110.2
     - 142.8
     - 3.16
   * - broadcast spine
     - 7,241
     - 1,202.7
     - 3.8 to 215.7
     - 0.5 to 100.7
     - 90.9, 48.0
     - 20.7 to 170.9
     - 5.9 to 82.6
     - 217.2
     - 7.99
   * - SAD lanes
     - 47,970
     - 6,312.0
     - 10.5 to 194.0
     - 0.5 to 78.0
     - 107.4, 34.3
     - 23.6 to 177.3
     - 3.2 to 71.8
     - 145.2
     - 24.31
   * - cost trees
     - 3,118
     - 379.7
     - 154.3 to 195.3
     - 1.1 to 51.3
     - 180.4, 22.4
     - 162.4 to 192.6
     - 3.2 to 42.7
     - 10.1
     - 1.82
   * - running best
     - 649
     - 96.6
     - 190.6 to 202.2
     - 3.8 to 38.9
     - 195.6, 20.3
     - 191.3 to 200.9
     - 4.6 to 37.5
     - 2.0
     - 0.43
   * - pair merge
     - 654
     - 68.7
     - 192.7 to 205.0
     - 4.6 to 37.5
     - 198.4, 19.0
     - 194.0 to 203.8
     - 5.7 to 32.9
     - 1.2
     - 0.08
   * - decision output
     - 729
     - 149.9
     - 194.5 to 222.7
     - 1.4 to 50.8
     - 206.1, 22.2
     - 197.0 to 222.5
     - 2.7 to 39.4
     - 3.3
     - 0.08
   * - search pipeline control
     - 193
     - 36.7
     - 172.9 to 214.0
     - 16.7 to 41.3
     - 198.2, 29.4
     - 178.9 to 213.7
     - 18.1 to 41.0
     - 1.0
     - 0.13
   * - pixel input buffer
     - 3,684
     - 649.0
     - 0.6 to 206.9
     - 0.5 to 91.5
     - 84.8, 37.2
     - 31.0 to 130.5
     - 1.4 to 73.4
     - 25.2
     - 1.21
   * - sequencer
     - 488
     - 70.4
     - 194.8 to 222.6
     - 10.5 to 42.1
     - 207.6, 31.5
     - 201.2 to 215.6
     - 12.7 to 40.8
     - 1.5
     - 0.16
   * - line-buffer control
     - 4,562
     - 642.1
     - 0.6 to 212.1
     - 30.5 to 139.1
     - 109.3, 97.5
     - 3.7 to 210.9
     - 57.2 to 134.7
     - 37.9
     - 1.37
   * - position queue
     - 1,401
     - 213.6
     - 190.0 to 222.7
     - 5.1 to 61.6
     - 209.1, 55.7
     - 194.9 to 221.9
     - 51.0 to 61.3
     - 6.9
     - 0.06
   * - SRAMs
     - 16
     - 6,001.0
     - 16.3 to 207.1
     - 97.1 to 139.1
     - 111.7, 118.1
     - 16.3 to 207.1
     - 97.1 to 139.1
     - 28.0
     - 8.46
   * - register file and crossings
     - 2,057
     - 343.9
     - 175.7 to 222.7
     - 0.5 to 34.3
     - 214.4, 15.6
     - 205.6 to 222.6
     - 0.8 to 31.3
     - 7.6
     - 0.29
   * - clock tree
     - 1,351
     - 245.5
     - 2.9 to 220.7
     - 0.8 to 137.7
     - 109.8, 57.5
     - 5.7 to 215.8
     - 4.3 to 106.9
     - 48.5
     - 6.97
   * - scan enable and scan ports
     - 503
     - 108.3
     - 0.6 to 222.7
     - 0.5 to 139.1
     - 115.4, 60.1
     - 7.3 to 216.5
     - 0.5 to 115.0
     - 26.7
     - 0.01
   * - tap and end cells
     - 2,760
     - 80.5
     - 0.5 to 222.8
     - 0.5 to 139.1
     - 112.3, 64.2
     - 0.5 to 222.8
     - 6.5 to 129.6
     - 0.0
     - 0.00
   * - fill and decap
     - 77,239
     - 6,491.8
     - 0.6 to 222.7
     - 0.5 to 139.1
     - 117.3, 53.3
     - 4.3 to 219.8
     - 3.0 to 116.1
     - 0.0
     - 0.00

Of the netlist's 98,760 instances, 16,861 take their unit from their name (registers, clock gates and SRAMs), 65,973 from their loads and 8,198 from their drivers, while 5,723 are buffers of the spine, 654 are pair merge logic, 1,351 are clock buffers and 0 stay unassigned. The signal nets hold 705.1 mm of routed wire.

Wire of the pins at the unit boundaries, counting the buffers and inverters that hang on each pin:

.. list-table::
   :header-rows: 1

   * - pins
     - count
     - mean (um)
     - longest (um)
     - total (mm)
   * - SRAM read data (rd_out)
     - 544
     - 51.5
     - 100.7
     - 28.00
   * - pixel input (pix_data, pix_valid)
     - 34
     - 333.4
     - 443.2
     - 11.34
   * - write-back (rec_data, rec_valid)
     - 34
     - 16.0
     - 188.2
     - 0.54
   * - decision data (dec_data, dec_valid)
     - 65
     - 21.2
     - 76.9
     - 1.38
   * - AHB (ahb_*)
     - 86
     - 13.4
     - 37.3
     - 1.15

Registers of each window slice beside the SRAM pair that fills it, of the spine by line, and of each SAD lane:

.. list-table::
   :header-rows: 1

   * - registers
     - SRAM pair, x
     - count
     - centre (x, y)
     - x, central 90%
     - y, central 90%
   * - window slice 0
     - 16.3 to 40.1
     - 1,139
     - 8.6, 39.8
     - 0.6 to 22.0
     - 14.6 to 69.7
   * - window slice 1
     - 40.1 to 64.0
     - 1,139
     - 27.5, 48.7
     - 12.3 to 42.8
     - 31.1 to 65.3
   * - window slice 2
     - 64.0 to 87.8
     - 1,139
     - 14.8, 85.1
     - 0.8 to 41.3
     - 63.5 to 113.1
   * - window slice 3
     - 87.8 to 111.7
     - 1,139
     - 44.3, 83.1
     - 19.5 to 69.4
     - 74.5 to 91.8
   * - window slice 4
     - 111.7 to 135.6
     - 1,139
     - 106.7, 83.7
     - 77.8 to 134.7
     - 75.9 to 91.3
   * - window slice 5
     - 135.6 to 159.4
     - 1,139
     - 159.9, 81.5
     - 136.2 to 182.0
     - 71.0 to 91.0
   * - window slice 6
     - 159.4 to 183.3
     - 1,139
     - 194.6, 74.7
     - 181.4 to 209.4
     - 58.0 to 91.3
   * - window slice 7
     - 183.3 to 207.1
     - 1,139
     - 215.4, 93.7
     - 208.3 to 222.3
     - 67.2 to 122.0
   * - tap registers, line 0
     - 
     - 495
     - 86.5, 61.7
     - 7.7 to 196.0
     - 22.1 to 86.9
   * - tap registers, line 1
     - 
     - 495
     - 89.7, 60.3
     - 8.6 to 198.1
     - 26.2 to 86.9
   * - current-block registers, line 0
     - 
     - 264
     - 88.4, 37.7
     - 34.4 to 130.5
     - 3.0 to 72.4
   * - current-block registers, line 1
     - 
     - 264
     - 85.7, 37.7
     - 36.9 to 132.4
     - 2.7 to 67.8
   * - lane 0
     - 
     - 283
     - 124.1, 25.9
     - 16.8 to 171.3
     - 3.5 to 52.7
   * - lane 1
     - 
     - 283
     - 127.4, 26.0
     - 27.7 to 169.0
     - 1.9 to 56.4
   * - lane 2
     - 
     - 283
     - 119.4, 25.2
     - 42.0 to 162.8
     - 1.1 to 57.2
   * - lane 3
     - 
     - 283
     - 126.5, 27.2
     - 51.5 to 164.7
     - 1.9 to 66.4
   * - lane 4
     - 
     - 283
     - 141.1, 32.2
     - 74.1 to 181.6
     - 3.8 to 76.1
   * - lane 5
     - 
     - 283
     - 147.6, 29.6
     - 77.9 to 181.4
     - 0.8 to 71.8
   * - lane 6
     - 
     - 283
     - 147.0, 34.1
     - 70.4 to 186.8
     - 12.7 to 70.2
   * - lane 7
     - 
     - 283
     - 145.4, 33.9
     - 53.7 to 188.1
     - 4.6 to 64.5
