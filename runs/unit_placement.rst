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
     - 18,685
     - 4,645.9
     - 0.6 to 222.7
     - 4.9 to 139.1
     - 96.2, 75.3
     - 2.2 to 219.7
     - 22.4 to 123.4
     - 163.3
     - 3.21
   * - broadcast spine
     - 6,603
     - 1,060.5
     - 3.1 to 210.0
     - 0.5 to 103.1
     - 91.1, 47.4
     - 19.0 to 167.3
     - 7.8 to 78.0
     - 206.6
     - 7.21
   * - SAD lanes
     - 46,959
     - 6,158.6
     - 12.5 to 196.1
     - 0.5 to 83.4
     - 106.7, 36.1
     - 23.8 to 179.8
     - 3.5 to 74.8
     - 142.5
     - 23.57
   * - cost trees
     - 3,095
     - 376.4
     - 154.5 to 197.1
     - 0.8 to 50.0
     - 179.5, 22.1
     - 160.6 to 193.5
     - 3.0 to 42.7
     - 9.7
     - 1.79
   * - running best
     - 632
     - 94.8
     - 189.2 to 200.0
     - 1.1 to 35.9
     - 194.2, 17.8
     - 189.5 to 198.5
     - 2.7 to 33.5
     - 1.9
     - 0.43
   * - pair merge
     - 640
     - 68.7
     - 192.2 to 203.6
     - 1.4 to 32.9
     - 197.6, 16.9
     - 193.5 to 202.8
     - 2.4 to 31.9
     - 1.1
     - 0.08
   * - decision output
     - 736
     - 149.6
     - 192.8 to 222.7
     - 0.8 to 39.4
     - 206.2, 20.6
     - 197.5 to 222.6
     - 1.9 to 38.3
     - 3.5
     - 0.08
   * - search pipeline control
     - 174
     - 34.8
     - 168.8 to 214.1
     - 7.3 to 41.3
     - 197.9, 26.6
     - 172.1 to 213.6
     - 16.2 to 38.6
     - 1.1
     - 0.12
   * - pixel input buffer
     - 2,097
     - 515.2
     - 0.6 to 198.7
     - 0.5 to 92.6
     - 82.4, 37.3
     - 30.9 to 129.9
     - 1.4 to 75.6
     - 28.3
     - 1.16
   * - sequencer
     - 488
     - 70.4
     - 192.6 to 218.4
     - 8.9 to 43.5
     - 207.5, 30.0
     - 201.5 to 212.9
     - 13.0 to 38.6
     - 1.6
     - 0.16
   * - line-buffer control
     - 4,967
     - 664.9
     - 0.6 to 213.7
     - 29.2 to 139.1
     - 109.4, 97.9
     - 10.2 to 211.0
     - 89.9 to 134.7
     - 38.6
     - 1.32
   * - position queue
     - 1,294
     - 202.4
     - 196.8 to 222.7
     - 5.4 to 84.0
     - 211.2, 47.7
     - 199.6 to 222.2
     - 39.4 to 58.1
     - 7.1
     - 0.06
   * - SRAMs
     - 16
     - 6,001.0
     - 16.3 to 207.1
     - 97.1 to 139.1
     - 111.7, 118.1
     - 16.3 to 207.1
     - 97.1 to 139.1
     - 29.3
     - 8.46
   * - register file and crossings
     - 2,152
     - 346.9
     - 175.7 to 222.7
     - 0.5 to 35.6
     - 213.9, 14.7
     - 204.6 to 222.6
     - 0.8 to 29.7
     - 8.2
     - 0.28
   * - spare cells
     - 1,440
     - 181.1
     - 3.6 to 219.7
     - 8.4 to 132.0
     - 111.7, 52.6
     - 6.0 to 214.1
     - 8.4 to 117.5
     - 1.1
     - 0.00
   * - clock tree
     - 1,475
     - 270.1
     - 2.9 to 220.9
     - 0.5 to 137.2
     - 107.4, 59.9
     - 6.1 to 217.0
     - 3.8 to 115.8
     - 50.9
     - 6.62
   * - scan enable and scan ports
     - 718
     - 149.1
     - 0.6 to 222.7
     - 0.5 to 135.3
     - 114.3, 61.1
     - 6.1 to 217.9
     - 0.5 to 114.5
     - 34.7
     - 0.06
   * - unassigned logic
     - 8
     - 0.3
     - 213.9 to 221.6
     - 2.7 to 22.9
     - 218.0, 8.2
     - 213.9 to 221.6
     - 2.7 to 22.9
     - 0.0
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
     - 80,091
     - 7,136.2
     - 0.6 to 222.7
     - 0.5 to 139.1
     - 114.9, 51.3
     - 4.8 to 219.5
     - 3.0 to 115.3
     - 0.0
     - 0.00

Of the netlist's 92,179 instances, 18,528 take their unit from their name (registers, clock gates and SRAMs), 65,859 from their loads and 584 from their drivers, while 5,085 are buffers of the spine, 640 are pair merge logic, 1,475 are clock buffers and 8 stay unassigned. The signal nets hold 729.3 mm of routed wire.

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
     - 53.9
     - 138.6
     - 29.32
   * - pixel input (pix_data, pix_valid)
     - 34
     - 315.1
     - 412.0
     - 10.71
   * - write-back (rec_data, rec_valid)
     - 34
     - 16.3
     - 197.8
     - 0.55
   * - decision data (dec_data, dec_valid)
     - 65
     - 20.7
     - 79.6
     - 1.34
   * - AHB (ahb_*)
     - 86
     - 12.2
     - 33.7
     - 1.05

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
     - 9.7, 68.7
     - 0.6 to 20.3
     - 47.2 to 93.4
   * - window slice 1
     - 40.1 to 64.0
     - 1,139
     - 14.2, 31.6
     - 0.8 to 30.8
     - 6.8 to 51.6
   * - window slice 2
     - 64.0 to 87.8
     - 1,139
     - 18.7, 86.2
     - 0.6 to 41.7
     - 45.1 to 125.0
   * - window slice 3
     - 87.8 to 111.7
     - 1,139
     - 43.4, 80.4
     - 26.1 to 65.8
     - 63.2 to 92.1
   * - window slice 4
     - 111.7 to 135.6
     - 1,139
     - 111.4, 84.9
     - 78.4 to 142.1
     - 77.5 to 91.8
   * - window slice 5
     - 135.6 to 159.4
     - 1,139
     - 169.7, 77.8
     - 148.9 to 186.9
     - 52.9 to 91.8
   * - window slice 6
     - 159.4 to 183.3
     - 1,139
     - 199.8, 74.1
     - 187.1 to 213.5
     - 57.8 to 91.5
   * - window slice 7
     - 183.3 to 207.1
     - 1,139
     - 216.7, 99.5
     - 210.3 to 222.7
     - 67.5 to 129.9
   * - tap registers, line 0
     - 
     - 495
     - 87.6, 58.7
     - 7.5 to 194.0
     - 26.5 to 84.2
   * - tap registers, line 1
     - 
     - 495
     - 89.0, 59.3
     - 8.7 to 200.1
     - 22.4 to 83.4
   * - current-block registers, line 0
     - 
     - 264
     - 90.6, 37.8
     - 47.0 to 129.3
     - 4.0 to 74.8
   * - current-block registers, line 1
     - 
     - 264
     - 87.5, 38.3
     - 46.4 to 127.8
     - 3.8 to 70.5
   * - lane 0
     - 
     - 283
     - 127.2, 28.9
     - 20.4 to 170.9
     - 2.7 to 72.9
   * - lane 1
     - 
     - 283
     - 125.7, 27.2
     - 25.6 to 168.9
     - 1.4 to 65.3
   * - lane 2
     - 
     - 283
     - 118.6, 26.9
     - 41.5 to 165.1
     - 2.4 to 56.7
   * - lane 3
     - 
     - 283
     - 125.2, 28.5
     - 61.5 to 163.9
     - 1.1 to 75.1
   * - lane 4
     - 
     - 283
     - 138.2, 30.2
     - 70.0 to 180.8
     - 1.1 to 80.5
   * - lane 5
     - 
     - 283
     - 140.0, 30.5
     - 74.4 to 179.8
     - 4.0 to 76.1
   * - lane 6
     - 
     - 283
     - 145.1, 34.1
     - 65.3 to 185.0
     - 15.7 to 66.4
   * - lane 7
     - 
     - 283
     - 146.2, 38.0
     - 45.7 to 188.9
     - 19.2 to 64.8
