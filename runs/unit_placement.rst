.. Written by 'make images' (scripts/unit_map.py) from build/bp_search/id/metal_eco/bp_search.def, build/bp_search/id/metal_eco/bp_search.v and build/signoff/bp_search/power/instances.tsv; do not edit.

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
     - 18,148
     - 4,667.1
     - 0.6 to 222.7
     - 7.8 to 138.8
     - 95.9, 74.2
     - 2.7 to 219.3
     - 25.9 to 115.6
     - 151.3
     - 3.19
   * - broadcast spine
     - 7,757
     - 1,224.6
     - 4.2 to 209.2
     - 0.8 to 107.2
     - 90.8, 47.8
     - 23.2 to 160.7
     - 5.7 to 77.5
     - 203.2
     - 7.81
   * - SAD lanes
     - 46,881
     - 6,196.1
     - 10.5 to 190.1
     - 0.5 to 79.6
     - 107.5, 35.0
     - 23.7 to 176.6
     - 3.0 to 73.2
     - 141.2
     - 23.86
   * - cost trees
     - 3,057
     - 375.8
     - 157.4 to 192.2
     - 1.1 to 57.5
     - 179.5, 22.7
     - 162.2 to 190.5
     - 3.0 to 45.1
     - 9.8
     - 1.78
   * - running best
     - 642
     - 96.3
     - 189.0 to 201.0
     - 3.2 to 37.0
     - 194.3, 20.5
     - 189.5 to 200.0
     - 4.3 to 36.2
     - 1.9
     - 0.43
   * - pair merge
     - 661
     - 69.1
     - 191.4 to 204.4
     - 4.3 to 35.9
     - 197.1, 19.0
     - 192.4 to 202.9
     - 5.7 to 32.7
     - 1.2
     - 0.08
   * - decision output
     - 705
     - 148.3
     - 193.1 to 222.7
     - 1.4 to 39.4
     - 205.3, 21.6
     - 195.3 to 222.5
     - 2.4 to 38.1
     - 3.5
     - 0.08
   * - search pipeline control
     - 204
     - 38.0
     - 176.3 to 213.8
     - 16.5 to 42.1
     - 198.3, 28.8
     - 180.6 to 213.5
     - 18.1 to 38.6
     - 1.1
     - 0.13
   * - pixel input buffer
     - 2,520
     - 554.7
     - 0.6 to 207.3
     - 0.5 to 75.9
     - 83.1, 38.3
     - 23.2 to 150.4
     - 1.6 to 72.4
     - 29.4
     - 1.22
   * - sequencer
     - 484
     - 70.0
     - 198.8 to 222.4
     - 10.5 to 40.2
     - 207.4, 30.0
     - 201.7 to 215.7
     - 11.6 to 39.4
     - 1.6
     - 0.16
   * - line-buffer control
     - 4,782
     - 656.2
     - 0.6 to 214.3
     - 27.3 to 139.1
     - 109.2, 98.1
     - 5.8 to 211.0
     - 89.6 to 136.6
     - 39.3
     - 1.36
   * - position queue
     - 1,291
     - 204.8
     - 189.8 to 221.6
     - 6.8 to 59.4
     - 209.0, 49.0
     - 196.9 to 219.7
     - 40.0 to 58.9
     - 6.8
     - 0.06
   * - SRAMs
     - 16
     - 6,001.0
     - 16.3 to 207.1
     - 97.1 to 139.1
     - 111.7, 118.1
     - 16.3 to 207.1
     - 97.1 to 139.1
     - 33.6
     - 8.48
   * - register file and crossings
     - 2,100
     - 347.6
     - 175.7 to 222.7
     - 0.5 to 42.1
     - 214.0, 15.1
     - 204.7 to 222.5
     - 0.8 to 30.2
     - 8.2
     - 0.29
   * - spare cells
     - 1,440
     - 181.1
     - 3.6 to 219.7
     - 8.4 to 132.0
     - 111.7, 52.6
     - 6.0 to 214.1
     - 8.4 to 117.5
     - 2.0
     - 0.00
   * - clock tree
     - 1,435
     - 248.6
     - 3.3 to 220.6
     - 0.8 to 136.6
     - 108.5, 57.1
     - 6.2 to 216.5
     - 4.9 to 108.5
     - 48.3
     - 7.17
   * - scan enable and scan ports
     - 871
     - 152.3
     - 0.6 to 222.4
     - 0.5 to 128.0
     - 115.7, 61.0
     - 7.9 to 216.5
     - 0.5 to 107.5
     - 28.5
     - 0.07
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
     - 75,983
     - 6,895.3
     - 0.6 to 222.7
     - 0.5 to 139.1
     - 115.2, 53.0
     - 4.2 to 220.0
     - 3.0 to 117.7
     - 0.0
     - 0.00

Of the netlist's 92,994 instances, 18,534 take their unit from their name (registers, clock gates and SRAMs), 65,382 from their loads and 743 from their drivers, while 6,239 are buffers of the spine, 661 are pair merge logic, 1,435 are clock buffers and 0 stay unassigned. The signal nets hold 710.7 mm of routed wire.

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
     - 61.8
     - 117.3
     - 33.63
   * - pixel input (pix_data, pix_valid)
     - 34
     - 340.5
     - 517.4
     - 11.58
   * - write-back (rec_data, rec_valid)
     - 34
     - 18.9
     - 175.2
     - 0.64
   * - decision data (dec_data, dec_valid)
     - 65
     - 21.3
     - 75.0
     - 1.39
   * - AHB (ahb_*)
     - 86
     - 19.6
     - 78.1
     - 1.68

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
     - 8.5, 40.5
     - 1.1 to 17.1
     - 10.8 to 67.5
   * - window slice 1
     - 40.1 to 64.0
     - 1,139
     - 29.0, 47.5
     - 16.9 to 42.4
     - 29.2 to 65.9
   * - window slice 2
     - 64.0 to 87.8
     - 1,139
     - 11.1, 90.9
     - 0.9 to 25.9
     - 72.1 to 117.7
   * - window slice 3
     - 87.8 to 111.7
     - 1,139
     - 45.8, 80.8
     - 27.2 to 68.0
     - 67.0 to 91.5
   * - window slice 4
     - 111.7 to 135.6
     - 1,139
     - 107.0, 84.6
     - 75.7 to 137.7
     - 77.5 to 91.8
   * - window slice 5
     - 135.6 to 159.4
     - 1,139
     - 164.2, 82.1
     - 139.2 to 186.2
     - 71.5 to 91.3
   * - window slice 6
     - 159.4 to 183.3
     - 1,139
     - 198.0, 74.3
     - 184.2 to 211.4
     - 57.5 to 92.1
   * - window slice 7
     - 183.3 to 207.1
     - 1,139
     - 216.3, 93.5
     - 210.0 to 222.4
     - 62.1 to 127.2
   * - tap registers, line 0
     - 
     - 495
     - 85.8, 60.6
     - 8.5 to 195.5
     - 23.5 to 85.6
   * - tap registers, line 1
     - 
     - 495
     - 89.9, 59.8
     - 10.6 to 198.6
     - 25.6 to 86.9
   * - current-block registers, line 0
     - 
     - 264
     - 88.2, 38.4
     - 32.3 to 132.5
     - 2.4 to 72.9
   * - current-block registers, line 1
     - 
     - 264
     - 84.5, 37.9
     - 34.8 to 135.1
     - 4.3 to 70.7
   * - lane 0
     - 
     - 283
     - 123.2, 25.5
     - 16.5 to 171.4
     - 3.5 to 53.7
   * - lane 1
     - 
     - 283
     - 126.9, 25.8
     - 28.3 to 169.8
     - 1.4 to 55.9
   * - lane 2
     - 
     - 283
     - 119.6, 24.1
     - 41.8 to 162.5
     - 1.1 to 60.8
   * - lane 3
     - 
     - 283
     - 126.8, 26.2
     - 51.7 to 164.1
     - 1.9 to 60.5
   * - lane 4
     - 
     - 283
     - 140.9, 31.8
     - 73.0 to 182.3
     - 3.8 to 78.0
   * - lane 5
     - 
     - 283
     - 146.8, 29.8
     - 80.7 to 181.3
     - 0.8 to 75.6
   * - lane 6
     - 
     - 283
     - 143.9, 37.9
     - 70.3 to 186.2
     - 11.3 to 70.7
   * - lane 7
     - 
     - 283
     - 144.3, 37.6
     - 55.8 to 187.5
     - 5.7 to 66.7
