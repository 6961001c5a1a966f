.. Written by make eco1-view-figures (scripts/view_figures.py) from the views of the eco1-1 layout. Do not edit.

.. start pins

.. list-table:: Signal pins of the abstract, eco1-1 layout (position in um along the edge from the south-west corner)
   :header-rows: 1
   :widths: 8 6 12 44 6 12

   * - edge
     - layer
     - interface
     - ports
     - pins
     - position
   * - west
     - M4
     - pixel input
     - ``pix_ready``, ``pix_valid``, ``pix_data[32:0]``
     - 35
     - 0.8 (1), 30.5 to 42.8 (34)
   * - west
     - M4
     - write-back
     - ``rec_valid``, ``rec_data[32:0]``
     - 34
     - 74.1 (1), 127.4 to 138.7 (33)
   * - east
     - M4
     - decision output
     - ``dec_ready``, ``dec_valid``, ``dec_data[63:0]``
     - 66
     - 0.8 to 5.7 (43), 28.6 to 36.5 (23)
   * - south
     - M5
     - AHB-Lite
     - ``ahb_hready``, ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hsel``, ``ahb_hwrite``, ``ahb_haddr[11:0]``, ``ahb_hrdata[31:0]``, ``ahb_hsize[2:0]``, ``ahb_htrans[1:0]``, ``ahb_hwdata[31:0]``
     - 86
     - 0.8 (1), 209.3 to 222.5 (85)
   * - south
     - M5
     - scan
     - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 33
     - 8.3 to 219.5, spread
   * - south
     - M5
     - clocks
     - ``clk_core``, ``hclk``
     - 2
     - 111.7 (``clk_core``), 213.8 (``hclk``)
   * - south
     - M5
     - resets
     - ``hresetn``, ``rst_core_n``
     - 2
     - 175.8 (``rst_core_n``), 216.6 (``hresetn``)

The outline is 223.344 x 139.59 um. Of the 258 signal pins, 69 on the west, 66 on the east and 123 on the south. Each is a rectangle at the die edge, 0.084 x 0.024 um on M4 and 0.024 x 0.084 um on M5 (width x height).

.. end pins

.. start supplies

.. list-table:: Supply pins of the abstract, eco1-1 layout (um)
   :header-rows: 1

   * - net
     - use
     - layer
     - straps
     - direction
     - width
     - pitch
     - centres
     - extent
   * - ``VDD``
     - power
     - M9
     - 10
     - vertical
     - 1.6
     - 21.6
     - 7.34 to 201.74
     - 0.531 to 139.059
   * - ``VSS``
     - ground
     - M9
     - 11
     - vertical
     - 1.6
     - 21.6
     - 4.54 to 220.54
     - 0.531 to 139.059

The abstract obstructs LVTN, LVTP, SLVTN, SLVTP, M1, M2, M3, M4, M5, M6, M7, M8, M9 over the whole outline.

.. end supplies

.. start timing

Figures are read from the timing models with ideal clock pins, as the hand-off constraints have them, and 4 fF on each output beside the pin's own capacitance. A setup is read at the transition that the budgets' driver (BUFx2_ASAP7_75t_R) gives into the pin's capacitance, and a hold at that transition or an ideal one, whichever asks more. Each figure is the larger of rise and fall and the worst over the ports of its row. A margin counts the budget from the corner's budget reference (in the clock arrival table) and takes off the constraints' clock uncertainty (22 ps setup, 8 ps hold), which the models leave out. A setup margin also takes off the driver's delay into the whole pin capacitance, and a hold margin counts no driver delay, so both are bounds, which flat timing of the hand-off constraints meets or betters. The setup and hold figures already contain the block's derates. The clock-to-output delays and the driver's delay are nominal, since a timing tool derates a cell's delays itself, so the margins apply the constraints' cell derates to them (0.95 early, 1.05 late).

For example, the tightest pixel input setup at SS is that of ``pix_valid``, fall edge. The driver takes 34.6 ps into the pin (36.3 ps derated) with a 28.6 ps transition, at which the model asks for 132.4 ps of setup. Then 132.4 + 36.3 + 191.5 + 22 = 382.2 ps lies 58.5 ps inside 740.7 - 300 = 440.7 ps.

No port's path passes through an SRAM pin (traced in the netlist), so no port figure rests on the SRAM's typical view.

.. list-table:: Pixel input, eco1-1 layout (ps, margin in parentheses)
   :header-rows: 1

   * - ports
     - clock
     - budget max / min
     - figure
     - SS
     - TT
     - FF
   * - ``pix_valid``, ``pix_data[32:0]``
     - ``clk_core``
     - 300 / 0
     - setup
     - 133.9 (+58.5)
     - 89.4 (+155.9)
     - 65.5 (+208.0)
   * -
     -
     -
     - hold
     - 154.2 (+29.3)
     - 121.0 (+20.7)
     - 107.2 (+13.0)
   * - ``pix_ready``
     - ``clk_core``
     - 300 / 0
     - clock-to-output, max
     - 489.5 (+96.3)
     - 363.8 (+186.4)
     - 296.7 (+235.4)
   * -
     -
     -
     - clock-to-output, min
     - 433.7 (+212.5)
     - 323.9 (+150.0)
     - 261.9 (+112.6)
   * -
     -
     -
     - from ``rst_core_n``, max
     - 211.1
     - 155.4
     - 122.6

.. list-table:: Write-back, eco1-1 layout (ps, margin in parentheses)
   :header-rows: 1

   * - ports
     - clock
     - budget max / min
     - figure
     - SS
     - TT
     - FF
   * - ``rec_valid``, ``rec_data[32:0]``
     - ``clk_core``
     - 370 / 0
     - setup
     - 6.5 (+129.2)
     - -5.4 (+190.1)
     - -15.3 (+225.1)
   * -
     -
     -
     - hold
     - 117.1 (+66.4)
     - 94.6 (+47.1)
     - 85.8 (+34.4)

.. list-table:: Decision output, eco1-1 layout (ps, margin in parentheses)
   :header-rows: 1

   * - ports
     - clock
     - budget max / min
     - figure
     - SS
     - TT
     - FF
   * - ``dec_ready``
     - ``clk_core``
     - 335 / 0
     - setup
     - 93.2 (+74.1)
     - 52.8 (+165.0)
     - 31.9 (+212.2)
   * -
     -
     -
     - hold
     - 124.3 (+59.2)
     - 98.3 (+43.4)
     - 89.6 (+30.6)
   * - ``dec_valid``, ``dec_data[63:0]``
     - ``clk_core``
     - 335 / 0
     - clock-to-output, max
     - 369.4 (+187.3)
     - 272.8 (+247.0)
     - 221.6 (+279.2)
   * -
     -
     -
     - clock-to-output, min
     - 286.3 (+72.5)
     - 216.6 (+48.1)
     - 179.0 (+33.8)
   * -
     -
     -
     - from ``rst_core_n`` to ``dec_valid``, max
     - 115.5
     - 81.2
     - 61.0

.. list-table:: AHB-Lite, eco1-1 layout (ps, margin in parentheses)
   :header-rows: 1

   * - ports
     - clock
     - budget max / min
     - figure
     - SS
     - TT
     - FF
   * - ``ahb_hready``, ``ahb_hsel``, ``ahb_hwrite``, ``ahb_haddr[11:0]``, ``ahb_hsize[2:0]``, ``ahb_htrans[1]``, ``ahb_hwdata[31:0]``
     - ``hclk``
     - 1250 / 0
     - setup
     - 270.5 (+871.6)
     - 177.5 (+984.8)
     - 126.4 (+1046.5)
   * -
     -
     -
     - hold
     - 19.6 (+36.2)
     - 21.6 (+20.9)
     - 20.3 (+15.5)
   * - ``ahb_htrans[0]``
     -
     -
     - not read by the block, no timing in the model
     -
     -
     -
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - ``hclk``
     - 1250 / 0
     - clock-to-output, max
     - 445.6 (+823.9)
     - 313.8 (+949.0)
     - 244.0 (+1015.6)
   * -
     -
     -
     - clock-to-output, min
     - 177.2 (+96.5)
     - 130.0 (+65.0)
     - 103.7 (+46.7)

.. list-table:: Resets, eco1-1 layout (ps, margin in parentheses)
   :header-rows: 1

   * - ports
     - clock
     - budget max / min
     - figure
     - SS
     - TT
     - FF
   * - ``hresetn``
     - ``hclk``
     - 1250 / 0
     - setup
     - 310.7 (+825.0)
     - 222.5 (+936.4)
     - 175.7 (+995.3)
   * -
     -
     -
     - hold
     - 10.8 (+45.0)
     - 12.1 (+30.4)
     - 15.6 (+20.2)
   * - ``rst_core_n``
     - ``clk_core``
     - maximum delay 740.7 from the pin
     - setup
     - -93.9
     - -85.0
     - -80.8

.. list-table:: Scan, eco1-1 layout (ps, margin in parentheses)
   :header-rows: 1

   * - ports
     - clock
     - budget max / min
     - figure
     - SS
     - TT
     - FF
   * - ``scan_en``
     -
     - held at 0
     - no timing in the model
     -
     -
     -
   * - ``scan_in[0]``
     - ``hclk``
     - 1250 / 0
     - setup
     - 31.4 (+1107.6)
     - 16.8 (+1144.4)
     - 8.4 (+1164.6)
   * -
     -
     -
     - hold
     - 15.1 (+40.7)
     - 18.8 (+23.7)
     - 19.8 (+16.0)
   * - ``scan_in[15:1]``
     - ``clk_core``
     - 300 / 0
     - setup
     - -1.2 (+203.9)
     - -18.6 (+271.8)
     - -29.7 (+309.1)
   * -
     -
     -
     - hold
     - 133.2 (+50.3)
     - 112.4 (+29.3)
     - 100.9 (+19.3)
   * - ``scan_out[0]``
     - ``hclk``
     - 1250 / 0
     - clock-to-output, max
     - 229.7 (+1050.6)
     - 164.2 (+1106.1)
     - 128.1 (+1137.3)
   * -
     -
     -
     - clock-to-output, min
     - 213.9 (+131.4)
     - 155.0 (+88.7)
     - 120.9 (+63.1)
   * - ``scan_out[15:1]``
     - ``clk_core``
     - 300 / 0
     - clock-to-output, max
     - 344.0 (+249.0)
     - 256.7 (+298.9)
     - 208.6 (+327.8)
   * -
     -
     -
     - clock-to-output, min
     - 284.4 (+70.7)
     - 213.2 (+44.8)
     - 172.7 (+27.8)

.. end timing

.. start insertion

.. list-table:: Clock arrival at the block's clock pins, eco1-1 layout (ps from the clock port)
   :header-rows: 1

   * - clock
     - corner
     - pins
     - budget reference
     - early mean
     - late min
     - late mean
     - late max
   * - ``clk_core``
     - SS
     - 17035
     - 191.5
     - 176.6 (estimate)
     - 192.2 (estimate)
     - 206.4 (estimate)
     - 235.8 (estimate)
   * - ``clk_core``
     - TT
     - 17035
     - 149.7
     - 138.5 (estimate)
     - 150.4 (estimate)
     - 161.0 (estimate)
     - 181.1 (estimate)
   * - ``clk_core``
     - FF
     - 17035
     - 128.2
     - 118.8 (estimate)
     - 128.8 (estimate)
     - 137.6 (estimate)
     - 153.6 (estimate)
   * - ``hclk``
     - SS
     - 398
     - 63.8
     - 58.7
     - 67.1
     - 68.9
     - 70.9
   * - ``hclk``
     - TT
     - 398
     - 50.5
     - 46.7
     - 53.2
     - 54.4
     - 55.9
   * - ``hclk``
     - FF
     - 398
     - 43.8
     - 40.6
     - 46.1
     - 47.0
     - 48.4

The ``clk_core`` tree reaches 16 SRAM clock pins (traced in the netlist). Its early and late figures count them and are estimates, because the SRAM has a typical view only. The budget reference counts registers alone.

.. end insertion

.. start corners

.. list-table:: Timing models
   :header-rows: 1

   * - corner
     - file
     - library
     - voltage
     - temperature
   * - SS
     - ``bp_search_ss.lib``
     - ``bp_search_ss``
     - 0.63 V
     - 100 C
   * - TT
     - ``bp_search_tt.lib``
     - ``bp_search_tt``
     - 0.7 V
     - 25 C
   * - FF
     - ``bp_search_ff.lib``
     - ``bp_search_ff``
     - 0.77 V
     - 0 C

.. end corners

.. start checks

.. list-table:: Hand-off constraints read with the routed netlist and SPEF, eco1-1 layout (worst slack, ps)
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - SS
     - +16.5
     - +20.8
   * - func
     - TT
     - +170.6
     - +13.1
   * - func
     - FF
     - +218.5
     - +8.3
   * - shift
     - SS
     - +576.8
     - +30.0
   * - shift
     - TT
     - +628.0
     - +17.1
   * - shift
     - FF
     - +654.7
     - +9.9

The netlist has 606 cell outputs that drive nothing (331 left unconnected and 275 on nets without a load). They have no parasitics, so a timing session counts them as unannotated drivers.

.. end checks

.. start power

The timing models carry no leakage or internal power.

.. end power
