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
     - 24,547
     - 4,845.6
     - 0.6 to 222.7
     - 0.8 to 138.2
     - 107.3, 63.3
     - 3.3 to 218.4
     - 6.8 to 115.8
     - 133.0
     - 4.76
   * - broadcast spine
     - 6,054
     - 1,001.5
     - 4.1 to 215.5
     - 7.8 to 110.7
     - 98.0, 52.5
     - 14.7 to 184.8
     - 17.8 to 84.0
     - 164.7
     - 7.23
   * - SAD lanes
     - 46,188
     - 6,315.2
     - 20.0 to 179.5
     - 0.5 to 82.1
     - 100.8, 44.3
     - 29.5 to 169.2
     - 7.3 to 78.8
     - 150.4
     - 24.60
   * - cost trees
     - 3,159
     - 381.3
     - 53.9 to 169.1
     - 0.5 to 22.4
     - 114.0, 7.5
     - 59.5 to 164.9
     - 1.4 to 17.3
     - 11.6
     - 1.87
   * - running best
     - 690
     - 100.7
     - 79.2 to 181.5
     - 0.5 to 13.0
     - 145.4, 5.2
     - 103.7 to 180.7
     - 0.8 to 12.2
     - 3.3
     - 0.44
   * - pair merge
     - 759
     - 78.2
     - 105.4 to 188.8
     - 0.8 to 11.9
     - 162.5, 5.5
     - 108.3 to 186.8
     - 1.1 to 10.3
     - 2.2
     - 0.09
   * - decision output
     - 787
     - 152.4
     - 157.9 to 222.7
     - 0.5 to 37.0
     - 191.8, 12.7
     - 168.7 to 222.5
     - 1.4 to 35.4
     - 4.1
     - 0.08
   * - search pipeline control
     - 199
     - 34.2
     - 125.4 to 217.1
     - 0.8 to 33.8
     - 184.8, 16.7
     - 139.2 to 216.6
     - 1.4 to 33.2
     - 1.0
     - 0.10
   * - pixel input buffer
     - 2,936
     - 585.5
     - 0.6 to 203.0
     - 3.0 to 85.0
     - 95.5, 45.9
     - 28.7 to 165.7
     - 15.7 to 83.2
     - 26.4
     - 1.31
   * - sequencer
     - 479
     - 69.4
     - 150.6 to 215.8
     - 3.2 to 33.5
     - 206.3, 24.2
     - 163.8 to 214.7
     - 5.1 to 32.7
     - 2.2
     - 0.16
   * - line-buffer control
     - 4,060
     - 587.0
     - 0.6 to 212.1
     - 21.9 to 139.1
     - 108.6, 96.4
     - 8.1 to 210.0
     - 32.7 to 132.8
     - 36.7
     - 1.29
   * - position queue
     - 1,240
     - 202.9
     - 197.0 to 222.7
     - 22.9 to 61.0
     - 212.2, 50.3
     - 202.4 to 222.7
     - 40.5 to 59.4
     - 7.0
     - 0.06
   * - SRAMs
     - 16
     - 6,001.0
     - 16.3 to 207.1
     - 97.1 to 139.1
     - 111.7, 118.1
     - 16.3 to 207.1
     - 97.1 to 139.1
     - 36.0
     - 8.48
   * - register file and crossings
     - 2,047
     - 342.6
     - 170.0 to 222.7
     - 0.5 to 28.9
     - 212.2, 12.3
     - 200.4 to 222.2
     - 0.8 to 25.4
     - 7.3
     - 0.29
   * - clock tree
     - 1,342
     - 247.5
     - 1.5 to 220.6
     - 1.1 to 134.7
     - 112.9, 51.6
     - 6.8 to 217.5
     - 3.5 to 107.5
     - 34.1
     - 8.00
   * - scan enable and scan ports
     - 722
     - 108.8
     - 3.8 to 221.5
     - 0.5 to 132.6
     - 116.2, 56.4
     - 6.3 to 213.7
     - 0.5 to 109.6
     - 25.0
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
     - 80,967
     - 7,073.1
     - 0.6 to 222.7
     - 0.5 to 139.1
     - 115.9, 53.1
     - 4.2 to 219.8
     - 3.2 to 116.6
     - 0.0
     - 0.00

Of the netlist's 95,225 instances, 17,547 take their unit from their name (registers, clock gates and SRAMs), 67,770 from their loads and 3,271 from their drivers, while 4,536 are buffers of the spine, 759 are pair merge logic, 1,342 are clock buffers and 0 stay unassigned. The signal nets hold 644.9 mm of routed wire.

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
     - 66.1
     - 151.0
     - 35.98
   * - pixel input (pix_data, pix_valid)
     - 34
     - 424.0
     - 640.9
     - 14.42
   * - write-back (rec_data, rec_valid)
     - 34
     - 21.2
     - 201.2
     - 0.72
   * - decision data (dec_data, dec_valid)
     - 65
     - 29.7
     - 57.7
     - 1.93
   * - AHB (ahb_*)
     - 86
     - 12.9
     - 28.4
     - 1.11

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
     - 10.5, 60.4
     - 1.7 to 22.7
     - 6.2 to 122.8
   * - window slice 1
     - 40.1 to 64.0
     - 1,123
     - 10.6, 59.1
     - 0.8 to 21.4
     - 28.1 to 89.9
   * - window slice 2
     - 64.0 to 87.8
     - 1,123
     - 33.8, 51.2
     - 18.3 to 50.7
     - 1.6 to 92.9
   * - window slice 3
     - 87.8 to 111.7
     - 1,123
     - 58.2, 69.0
     - 17.8 to 110.7
     - 40.0 to 91.5
   * - window slice 4
     - 111.7 to 135.6
     - 1,123
     - 159.7, 74.3
     - 121.1 to 181.1
     - 47.0 to 91.5
   * - window slice 5
     - 135.6 to 159.4
     - 1,123
     - 187.5, 61.6
     - 175.9 to 201.9
     - 26.7 to 90.7
   * - window slice 6
     - 159.4 to 183.3
     - 1,123
     - 196.2, 51.5
     - 173.2 to 214.2
     - 11.6 to 91.8
   * - window slice 7
     - 183.3 to 207.1
     - 1,123
     - 213.7, 84.7
     - 198.8 to 222.2
     - 34.6 to 126.6
   * - tap registers, line 0
     - 
     - 495
     - 95.3, 34.5
     - 8.5 to 196.2
     - 10.0 to 73.2
   * - tap registers, line 1
     - 
     - 495
     - 100.7, 78.3
     - 7.2 to 204.7
     - 62.9 to 91.8
   * - current-block registers, line 0
     - 
     - 264
     - 95.8, 24.5
     - 31.6 to 168.0
     - 17.0 to 34.3
   * - current-block registers, line 1
     - 
     - 264
     - 96.3, 72.1
     - 31.9 to 165.8
     - 53.7 to 82.1
   * - lane 0
     - 
     - 391
     - 86.9, 31.9
     - 23.7 to 150.7
     - 2.2 to 67.5
   * - lane 1
     - 
     - 391
     - 89.9, 31.5
     - 33.6 to 150.8
     - 1.4 to 66.4
   * - lane 2
     - 
     - 391
     - 95.0, 32.3
     - 44.2 to 142.2
     - 7.6 to 67.0
   * - lane 3
     - 
     - 391
     - 94.2, 37.1
     - 50.9 to 132.9
     - 7.8 to 64.8
   * - lane 4
     - 
     - 391
     - 108.7, 35.7
     - 64.6 to 148.6
     - 5.7 to 72.4
   * - lane 5
     - 
     - 391
     - 111.3, 36.0
     - 65.7 to 161.5
     - 4.3 to 71.5
   * - lane 6
     - 
     - 391
     - 124.3, 35.7
     - 77.5 to 172.6
     - 8.6 to 69.4
   * - lane 7
     - 
     - 391
     - 126.7, 39.4
     - 77.0 to 177.6
     - 9.7 to 76.7
