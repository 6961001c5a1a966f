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
     - 23,995
     - 5,083.2
     - 0.6 to 222.5
     - 10.5 to 133.4
     - 96.9, 72.9
     - 3.1 to 218.7
     - 30.5 to 108.8
     - 148.9
     - 3.18
   * - broadcast spine
     - 7,834
     - 1,179.9
     - 3.7 to 214.1
     - 0.5 to 94.5
     - 90.9, 47.0
     - 18.6 to 166.0
     - 6.5 to 77.0
     - 207.6
     - 7.67
   * - SAD lanes
     - 45,739
     - 6,056.5
     - 12.9 to 187.1
     - 0.5 to 82.9
     - 108.3, 35.1
     - 25.6 to 174.7
     - 3.8 to 73.2
     - 146.0
     - 23.06
   * - cost trees
     - 3,114
     - 379.8
     - 151.5 to 191.1
     - 0.5 to 52.7
     - 176.4, 22.7
     - 159.4 to 188.4
     - 1.9 to 46.4
     - 9.7
     - 1.82
   * - running best
     - 639
     - 96.5
     - 182.9 to 198.1
     - 4.0 to 38.1
     - 191.4, 20.6
     - 186.6 to 196.7
     - 4.6 to 36.2
     - 2.0
     - 0.43
   * - pair merge
     - 672
     - 70.3
     - 188.5 to 202.2
     - 4.6 to 35.4
     - 194.7, 20.0
     - 189.8 to 200.9
     - 7.0 to 32.7
     - 1.2
     - 0.08
   * - decision output
     - 802
     - 153.6
     - 191.0 to 222.7
     - 1.4 to 39.4
     - 204.1, 21.9
     - 193.5 to 222.5
     - 2.7 to 37.5
     - 3.3
     - 0.08
   * - search pipeline control
     - 194
     - 36.5
     - 172.0 to 214.5
     - 19.2 to 44.3
     - 196.0, 29.2
     - 178.6 to 213.9
     - 20.8 to 38.6
     - 0.9
     - 0.12
   * - pixel input buffer
     - 2,941
     - 584.2
     - 0.6 to 195.5
     - 0.5 to 77.0
     - 84.4, 35.9
     - 29.8 to 152.3
     - 1.1 to 74.2
     - 24.6
     - 1.20
   * - sequencer
     - 486
     - 70.7
     - 192.0 to 217.6
     - 9.7 to 39.7
     - 207.1, 29.2
     - 201.3 to 213.3
     - 11.9 to 37.8
     - 1.5
     - 0.16
   * - line-buffer control
     - 3,973
     - 572.7
     - 0.6 to 212.8
     - 24.6 to 139.1
     - 107.2, 97.8
     - 2.9 to 210.6
     - 41.9 to 136.1
     - 35.4
     - 1.27
   * - position queue
     - 1,223
     - 202.0
     - 195.8 to 220.6
     - 19.7 to 59.1
     - 208.0, 49.1
     - 197.6 to 218.4
     - 39.7 to 58.6
     - 7.2
     - 0.07
   * - SRAMs
     - 16
     - 6,001.0
     - 16.3 to 207.1
     - 97.1 to 139.1
     - 111.7, 118.1
     - 16.3 to 207.1
     - 97.1 to 139.1
     - 29.4
     - 8.47
   * - register file and crossings
     - 2,075
     - 345.8
     - 160.4 to 222.7
     - 0.5 to 35.4
     - 213.3, 14.4
     - 203.4 to 222.3
     - 0.8 to 28.6
     - 7.7
     - 0.29
   * - clock tree
     - 1,490
     - 297.8
     - 3.4 to 220.3
     - 0.8 to 136.4
     - 102.8, 58.1
     - 6.5 to 214.8
     - 3.5 to 104.0
     - 51.7
     - 6.64
   * - scan enable and scan ports
     - 584
     - 86.0
     - 2.2 to 221.3
     - 0.5 to 132.0
     - 115.4, 54.8
     - 8.3 to 216.1
     - 0.5 to 95.0
     - 23.8
     - 0.00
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
     - 77,136
     - 6,910.4
     - 0.6 to 222.7
     - 0.5 to 139.1
     - 115.2, 53.3
     - 4.2 to 219.9
     - 3.0 to 116.9
     - 0.0
     - 0.00

Of the netlist's 95,777 instances, 16,861 take their unit from their name (registers, clock gates and SRAMs), 62,430 from their loads and 8,008 from their drivers, while 6,316 are buffers of the spine, 672 are pair merge logic, 1,490 are clock buffers and 0 stay unassigned. The signal nets hold 700.8 mm of routed wire.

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
     - 54.1
     - 117.2
     - 29.46
   * - pixel input (pix_data, pix_valid)
     - 34
     - 309.1
     - 408.4
     - 10.51
   * - write-back (rec_data, rec_valid)
     - 34
     - 14.3
     - 139.5
     - 0.48
   * - decision data (dec_data, dec_valid)
     - 65
     - 22.3
     - 47.7
     - 1.45
   * - AHB (ahb_*)
     - 86
     - 13.1
     - 33.0
     - 1.13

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
     - 8.3, 80.6
     - 0.9 to 18.4
     - 54.3 to 113.7
   * - window slice 1
     - 40.1 to 64.0
     - 1,139
     - 14.8, 40.7
     - 1.8 to 27.4
     - 20.0 to 67.8
   * - window slice 2
     - 64.0 to 87.8
     - 1,139
     - 36.6, 82.1
     - 17.2 to 57.6
     - 71.0 to 92.9
   * - window slice 3
     - 87.8 to 111.7
     - 1,139
     - 39.9, 50.8
     - 27.6 to 53.4
     - 31.3 to 69.1
   * - window slice 4
     - 111.7 to 135.6
     - 1,139
     - 104.8, 84.3
     - 73.7 to 133.4
     - 76.4 to 91.5
   * - window slice 5
     - 135.6 to 159.4
     - 1,139
     - 161.0, 81.4
     - 136.8 to 183.5
     - 71.8 to 90.7
   * - window slice 6
     - 159.4 to 183.3
     - 1,139
     - 194.1, 73.4
     - 179.2 to 207.5
     - 57.2 to 91.3
   * - window slice 7
     - 183.3 to 207.1
     - 1,139
     - 214.3, 86.4
     - 207.2 to 221.8
     - 61.0 to 115.0
   * - tap registers, line 0
     - 
     - 495
     - 86.4, 60.2
     - 8.5 to 188.9
     - 26.7 to 84.5
   * - tap registers, line 1
     - 
     - 495
     - 90.5, 58.4
     - 9.5 to 191.6
     - 28.9 to 84.5
   * - current-block registers, line 0
     - 
     - 264
     - 88.5, 36.8
     - 33.5 to 131.0
     - 3.2 to 74.2
   * - current-block registers, line 1
     - 
     - 264
     - 83.6, 37.0
     - 34.1 to 130.8
     - 2.7 to 72.1
   * - lane 0
     - 
     - 283
     - 121.0, 28.4
     - 19.7 to 166.0
     - 6.5 to 61.3
   * - lane 1
     - 
     - 283
     - 124.7, 28.9
     - 25.2 to 168.3
     - 5.4 to 62.9
   * - lane 2
     - 
     - 283
     - 121.8, 27.2
     - 45.7 to 160.9
     - 1.1 to 62.4
   * - lane 3
     - 
     - 283
     - 128.6, 31.0
     - 60.9 to 163.3
     - 1.1 to 79.6
   * - lane 4
     - 
     - 283
     - 136.7, 34.3
     - 75.1 to 175.6
     - 4.3 to 77.2
   * - lane 5
     - 
     - 283
     - 136.7, 28.0
     - 55.6 to 176.6
     - 1.1 to 66.1
   * - lane 6
     - 
     - 283
     - 143.6, 33.0
     - 74.7 to 183.1
     - 9.4 to 66.4
   * - lane 7
     - 
     - 283
     - 147.4, 32.3
     - 73.5 to 183.5
     - 8.1 to 59.9
