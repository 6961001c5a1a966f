.. Written by 'make images' (scripts/unit_map.py) from build/bp_search_compact/eco/bp_search.def, build/bp_search_compact/eco/bp_search.v and build/signoff/bp_search_compact/power/instances.tsv; do not edit.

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
     - 18,474
     - 4,646.1
     - 0.6 to 200.3
     - 0.5 to 94.8
     - 87.8, 63.8
     - 2.4 to 194.6
     - 3.5 to 91.5
     - 151.1
     - 2.99
   * - broadcast spine
     - 6,999
     - 1,052.0
     - 3.2 to 185.3
     - 0.5 to 88.3
     - 82.9, 48.5
     - 20.1 to 151.1
     - 8.4 to 79.4
     - 165.1
     - 6.75
   * - SAD lanes
     - 46,166
     - 6,075.5
     - 9.4 to 187.2
     - 0.5 to 82.1
     - 93.8, 37.8
     - 22.8 to 159.1
     - 4.0 to 74.8
     - 130.4
     - 23.07
   * - cost trees
     - 3,059
     - 373.9
     - 136.6 to 181.5
     - 1.1 to 46.4
     - 159.5, 21.5
     - 142.8 to 172.4
     - 2.7 to 39.7
     - 9.4
     - 1.76
   * - running best
     - 613
     - 93.2
     - 166.7 to 180.9
     - 0.8 to 30.8
     - 173.3, 15.7
     - 167.9 to 179.2
     - 1.6 to 29.4
     - 1.6
     - 0.37
   * - pair merge
     - 676
     - 70.5
     - 169.0 to 187.2
     - 1.1 to 28.9
     - 175.9, 14.2
     - 170.8 to 181.3
     - 2.7 to 25.6
     - 1.2
     - 0.08
   * - decision output
     - 792
     - 151.2
     - 171.5 to 200.3
     - 1.1 to 37.8
     - 184.9, 18.1
     - 173.7 to 200.3
     - 1.9 to 37.0
     - 3.1
     - 0.08
   * - search pipeline control
     - 161
     - 33.6
     - 145.2 to 198.1
     - 13.0 to 35.1
     - 179.5, 25.6
     - 151.8 to 197.2
     - 14.6 to 34.6
     - 1.0
     - 0.12
   * - pixel input buffer
     - 2,398
     - 529.0
     - 0.6 to 180.6
     - 1.1 to 78.8
     - 79.1, 40.2
     - 35.6 to 117.8
     - 7.3 to 75.9
     - 26.5
     - 1.16
   * - sequencer
     - 480
     - 70.3
     - 177.0 to 199.3
     - 9.4 to 34.8
     - 189.2, 26.7
     - 182.1 to 195.8
     - 10.0 to 34.0
     - 1.6
     - 0.16
   * - line-buffer control
     - 3,441
     - 540.2
     - 0.6 to 193.3
     - 27.0 to 95.0
     - 98.8, 91.7
     - 4.6 to 187.4
     - 87.5 to 95.0
     - 34.1
     - 1.17
   * - position queue
     - 1,289
     - 201.8
     - 179.0 to 200.3
     - 22.1 to 78.3
     - 191.1, 50.1
     - 181.0 to 200.1
     - 40.5 to 59.4
     - 6.7
     - 0.06
   * - SRAMs
     - 16
     - 6,001.0
     - 5.1 to 196.0
     - 97.1 to 139.1
     - 100.5, 118.1
     - 5.1 to 196.0
     - 97.1 to 139.1
     - 25.8
     - 8.45
   * - register file and crossings
     - 2,131
     - 344.4
     - 157.0 to 200.3
     - 0.5 to 38.9
     - 191.7, 13.5
     - 183.1 to 200.1
     - 0.8 to 27.0
     - 7.7
     - 0.28
   * - spare cells
     - 1,152
     - 144.9
     - 5.1 to 195.8
     - 8.4 to 87.5
     - 100.5, 48.0
     - 7.5 to 190.2
     - 8.4 to 87.5
     - 0.9
     - 0.00
   * - clock tree
     - 1,650
     - 320.5
     - 1.2 to 199.3
     - 0.8 to 95.0
     - 98.5, 53.7
     - 5.6 to 193.1
     - 3.8 to 94.0
     - 51.9
     - 6.90
   * - scan enable and scan ports
     - 603
     - 135.4
     - 0.6 to 200.3
     - 0.5 to 95.0
     - 102.3, 50.5
     - 6.5 to 194.8
     - 0.5 to 91.5
     - 30.2
     - 0.06
   * - unassigned logic
     - 8
     - 0.3
     - 192.3 to 195.6
     - 15.4 to 22.1
     - 194.4, 17.4
     - 192.3 to 195.6
     - 15.4 to 22.1
     - 0.0
     - 0.00
   * - tap and end cells
     - 2,108
     - 61.5
     - 0.5 to 200.4
     - 0.5 to 95.0
     - 108.8, 47.8
     - 0.5 to 200.4
     - 4.9 to 90.7
     - 0.0
     - 0.00
   * - fill and decap
     - 54,733
     - 4,047.0
     - 0.6 to 200.3
     - 0.5 to 95.0
     - 106.6, 47.0
     - 5.4 to 196.9
     - 2.7 to 91.3
     - 0.0
     - 0.00

Of the netlist's 90,108 instances, 18,239 take their unit from their name (registers, clock gates and SRAMs), 63,594 from their loads and 460 from their drivers, while 5,481 are buffers of the spine, 676 are pair merge logic, 1,650 are clock buffers and 8 stay unassigned. The signal nets hold 648.5 mm of routed wire.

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
     - 47.5
     - 84.3
     - 25.82
   * - pixel input (pix_data, pix_valid)
     - 34
     - 314.3
     - 395.9
     - 10.68
   * - write-back (rec_data, rec_valid)
     - 34
     - 54.0
     - 187.5
     - 1.84
   * - decision data (dec_data, dec_valid)
     - 65
     - 18.6
     - 89.3
     - 1.21
   * - AHB (ahb_*)
     - 86
     - 13.7
     - 34.0
     - 1.18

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
     - 5.1 to 28.9
     - 1,139
     - 6.8, 35.5
     - 0.6 to 14.1
     - 5.1 to 64.5
   * - window slice 1
     - 28.9 to 52.8
     - 1,139
     - 18.7, 50.8
     - 0.9 to 31.1
     - 25.1 to 77.0
   * - window slice 2
     - 52.8 to 76.7
     - 1,139
     - 22.6, 74.3
     - 5.1 to 35.7
     - 52.6 to 89.9
   * - window slice 3
     - 76.7 to 100.5
     - 1,139
     - 56.7, 59.2
     - 36.2 to 77.4
     - 0.8 to 91.3
   * - window slice 4
     - 100.5 to 124.4
     - 1,139
     - 101.0, 74.0
     - 79.1 to 122.8
     - 1.6 to 91.8
   * - window slice 5
     - 124.4 to 148.2
     - 1,139
     - 144.5, 75.9
     - 123.8 to 160.3
     - 47.5 to 91.5
   * - window slice 6
     - 148.2 to 172.1
     - 1,139
     - 172.7, 73.9
     - 160.8 to 184.5
     - 57.2 to 89.9
   * - window slice 7
     - 172.1 to 196.0
     - 1,139
     - 189.3, 64.6
     - 173.3 to 200.0
     - 34.0 to 89.6
   * - tap registers, line 0
     - 
     - 495
     - 80.1, 56.2
     - 5.3 to 173.3
     - 6.8 to 85.9
   * - tap registers, line 1
     - 
     - 495
     - 82.4, 59.2
     - 8.0 to 175.9
     - 9.2 to 85.9
   * - current-block registers, line 0
     - 
     - 264
     - 81.5, 40.4
     - 44.5 to 117.0
     - 9.4 to 75.1
   * - current-block registers, line 1
     - 
     - 264
     - 81.5, 40.0
     - 43.7 to 117.1
     - 5.9 to 74.5
   * - lane 0
     - 
     - 283
     - 104.8, 28.7
     - 17.1 to 146.6
     - 3.0 to 71.0
   * - lane 1
     - 
     - 283
     - 106.8, 28.1
     - 27.5 to 150.2
     - 1.4 to 69.7
   * - lane 2
     - 
     - 283
     - 111.6, 30.8
     - 38.0 to 152.2
     - 2.7 to 62.9
   * - lane 3
     - 
     - 283
     - 114.2, 31.1
     - 45.4 to 152.2
     - 1.1 to 78.0
   * - lane 4
     - 
     - 283
     - 122.9, 33.1
     - 57.9 to 162.1
     - 3.5 to 78.3
   * - lane 5
     - 
     - 283
     - 121.9, 32.3
     - 57.7 to 160.3
     - 3.0 to 74.0
   * - lane 6
     - 
     - 283
     - 130.2, 36.8
     - 47.0 to 169.2
     - 10.0 to 69.9
   * - lane 7
     - 
     - 283
     - 128.4, 34.8
     - 33.3 to 169.7
     - 3.5 to 67.2
