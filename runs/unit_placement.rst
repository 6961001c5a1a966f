.. Written by 'make images' (scripts/unit_map.py) from build/bp_search/eco/bp_search.def and build/bp_search/eco/bp_search.v; do not edit.

Unit placement
==============

Coordinates are in um from the south-west corner of the die. The centre is the centre of the unit's cell area. The central box holds the cells whose centres lie in the box trimmed evenly from all four sides until it holds 90% of them. Wire is the routed length of the nets that the unit's cells drive.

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
   * - window band
     - 24,716
     - 4,857.0
     - 0.6 to 222.4
     - 0.5 to 137.7
     - 100.0, 65.5
     - 3.5 to 217.9
     - 4.0 to 107.2
     - 132.0
   * - broadcast spine
     - 6,441
     - 1,058.7
     - 3.3 to 210.2
     - 1.4 to 94.2
     - 91.3, 47.8
     - 17.2 to 183.3
     - 7.6 to 81.0
     - 156.0
   * - SAD lanes
     - 47,431
     - 6,476.6
     - 22.1 to 187.6
     - 0.5 to 78.0
     - 103.5, 40.8
     - 31.2 to 170.7
     - 7.0 to 74.2
     - 174.5
   * - cost trees
     - 3,085
     - 373.3
     - 72.2 to 184.4
     - 1.4 to 57.2
     - 167.4, 24.2
     - 153.3 to 179.1
     - 3.2 to 52.1
     - 12.7
   * - running best
     - 641
     - 97.0
     - 170.9 to 189.1
     - 0.5 to 22.4
     - 181.3, 10.6
     - 174.6 to 187.5
     - 1.6 to 21.6
     - 2.1
   * - pair merge
     - 739
     - 75.4
     - 176.8 to 196.7
     - 0.8 to 19.7
     - 186.7, 10.3
     - 179.7 to 194.1
     - 1.6 to 18.6
     - 1.3
   * - decision output
     - 896
     - 161.7
     - 184.1 to 222.6
     - 0.5 to 40.2
     - 199.5, 15.2
     - 186.0 to 221.6
     - 1.1 to 38.6
     - 3.4
   * - search pipeline control
     - 182
     - 32.7
     - 148.8 to 216.2
     - 9.4 to 40.0
     - 195.4, 25.7
     - 174.8 to 214.9
     - 10.3 to 39.4
     - 1.1
   * - pixel input buffer
     - 3,539
     - 639.5
     - 0.6 to 203.1
     - 0.5 to 81.3
     - 87.6, 38.7
     - 29.8 to 154.0
     - 1.9 to 79.4
     - 26.4
   * - sequencer
     - 479
     - 69.8
     - 180.6 to 217.6
     - 6.2 to 41.0
     - 207.3, 29.4
     - 200.0 to 215.0
     - 8.6 to 39.4
     - 1.9
   * - line-buffer control
     - 5,386
     - 688.3
     - 0.6 to 211.7
     - 30.0 to 139.1
     - 106.6, 96.0
     - 5.7 to 209.4
     - 89.1 to 126.9
     - 39.2
   * - position queue
     - 1,388
     - 204.2
     - 190.9 to 222.7
     - 36.2 to 69.7
     - 208.9, 55.4
     - 193.6 to 222.0
     - 43.2 to 61.0
     - 6.4
   * - SRAMs
     - 16
     - 6,001.0
     - 16.3 to 207.1
     - 97.1 to 139.1
     - 111.7, 118.1
     - 16.3 to 207.1
     - 97.1 to 139.1
     - 34.2
   * - register file and crossings
     - 2,006
     - 340.7
     - 175.7 to 222.7
     - 0.5 to 41.9
     - 213.9, 15.3
     - 204.3 to 222.4
     - 0.8 to 32.1
     - 7.6
   * - clock tree
     - 1,239
     - 220.6
     - 1.4 to 221.2
     - 0.5 to 129.1
     - 114.7, 52.4
     - 6.5 to 216.7
     - 4.0 to 100.2
     - 33.2
   * - scan enable and scan ports
     - 640
     - 90.6
     - 2.0 to 220.4
     - 0.5 to 124.2
     - 118.6, 52.1
     - 7.0 to 215.4
     - 0.5 to 95.0
     - 23.7
   * - tap and end cells
     - 2,760
     - 80.5
     - 0.5 to 222.8
     - 0.5 to 139.1
     - 112.3, 64.2
     - 0.5 to 222.8
     - 6.5 to 129.6
     - 0.0
   * - fill and decap
     - 77,454
     - 6,740.0
     - 0.6 to 222.7
     - 0.5 to 139.1
     - 117.2, 54.4
     - 4.2 to 219.8
     - 3.2 to 116.6
     - 0.0

Of the netlist's 98,824 instances, 17,518 take their unit from their name (registers, clock gates and SRAMs), 70,854 from their loads and 3,551 from their drivers, while 4,923 are buffers of the spine, 739 are pair merge logic, 1,239 are clock buffers and 0 stay unassigned. The signal nets hold 655.6 mm of routed wire.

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
     - 62.8
     - 171.3
     - 34.15
   * - pixel input (pix_data, pix_valid)
     - 34
     - 375.4
     - 559.6
     - 12.76
   * - write-back (rec_data, rec_valid)
     - 34
     - 28.0
     - 214.8
     - 0.95
   * - decision data (dec_data, dec_valid)
     - 65
     - 21.8
     - 37.8
     - 1.42
   * - AHB (ahb_*)
     - 86
     - 15.5
     - 34.5
     - 1.33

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
     - 1,123
     - 9.3, 50.0
     - 0.8 to 19.9
     - 5.9 to 102.6
   * - window slice 1
     - 40.1 to 64.0
     - 1,123
     - 12.9, 64.6
     - 1.9 to 23.5
     - 30.0 to 110.7
   * - window slice 2
     - 64.0 to 87.8
     - 1,123
     - 28.2, 52.6
     - 18.5 to 40.2
     - 1.9 to 92.6
   * - window slice 3
     - 87.8 to 111.7
     - 1,123
     - 56.9, 54.1
     - 39.3 to 77.9
     - 1.1 to 91.0
   * - window slice 4
     - 111.7 to 135.6
     - 1,123
     - 121.1, 85.8
     - 82.9 to 158.1
     - 78.8 to 92.1
   * - window slice 5
     - 135.6 to 159.4
     - 1,123
     - 175.1, 75.4
     - 159.2 to 189.2
     - 57.2 to 91.0
   * - window slice 6
     - 159.4 to 183.3
     - 1,123
     - 196.3, 57.1
     - 185.7 to 207.5
     - 19.2 to 90.7
   * - window slice 7
     - 183.3 to 207.1
     - 1,123
     - 214.0, 88.4
     - 204.2 to 221.7
     - 62.4 to 119.6
   * - tap registers, line 0
     - 
     - 495
     - 89.1, 75.0
     - 7.3 to 198.2
     - 57.5 to 86.7
   * - tap registers, line 1
     - 
     - 495
     - 91.6, 34.6
     - 9.3 to 198.5
     - 5.9 to 81.8
   * - current-block registers, line 0
     - 
     - 264
     - 88.2, 67.2
     - 34.5 to 156.3
     - 48.9 to 78.8
   * - current-block registers, line 1
     - 
     - 264
     - 87.5, 12.9
     - 30.9 to 146.1
     - 2.7 to 32.1
   * - lane 0
     - 
     - 391
     - 109.0, 33.6
     - 26.6 to 177.0
     - 14.8 to 61.0
   * - lane 1
     - 
     - 391
     - 110.9, 36.3
     - 33.6 to 176.7
     - 11.3 to 62.4
   * - lane 2
     - 
     - 391
     - 115.6, 24.4
     - 43.2 to 169.2
     - 2.7 to 56.2
   * - lane 3
     - 
     - 391
     - 115.8, 26.1
     - 51.9 to 168.3
     - 2.7 to 66.1
   * - lane 4
     - 
     - 391
     - 118.7, 44.4
     - 62.2 to 164.7
     - 25.1 to 63.7
   * - lane 5
     - 
     - 391
     - 119.2, 44.7
     - 70.0 to 175.8
     - 19.7 to 66.4
   * - lane 6
     - 
     - 391
     - 128.0, 46.3
     - 61.0 to 177.9
     - 23.8 to 69.7
   * - lane 7
     - 
     - 391
     - 132.0, 46.7
     - 58.5 to 183.4
     - 14.3 to 71.0
