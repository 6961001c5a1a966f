.. Written by make view-figures (scripts/view_figures.py) from the views of the release 1.2 layout. Do not edit.

.. start pins

.. list-table:: Signal pins of the abstract, release 1.2 layout (position in um along the edge from the south-west corner)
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

.. list-table:: Supply pins of the abstract, release 1.2 layout (um)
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

For example, the tightest pixel input setup at SS is that of ``pix_valid``, rise edge. The driver takes 29.9 ps into the pin (31.4 ps derated) with a 30.8 ps transition, at which the model asks for 150.4 ps of setup. Then 150.4 + 31.4 + 198.6 + 22 = 402.4 ps lies 38.3 ps inside 740.7 - 300 = 440.7 ps.

No port's path passes through an SRAM pin (traced in the netlist), so no port figure rests on the SRAM's typical view.

.. list-table:: Pixel input, release 1.2 layout (ps, margin in parentheses)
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
     - 151.9 (+38.3)
     - 99.6 (+142.4)
     - 70.9 (+200.6)
   * -
     -
     -
     - hold
     - 161.1 (+29.5)
     - 124.5 (+22.1)
     - 110.0 (+13.3)
   * - ``pix_ready``
     - ``clk_core``
     - 300 / 0
     - clock-to-output, max
     - 502.3 (+89.9)
     - 366.0 (+189.0)
     - 290.5 (+244.9)
   * -
     -
     -
     - clock-to-output, min
     - 438.7 (+210.2)
     - 325.6 (+146.8)
     - 261.2 (+108.8)
   * -
     -
     -
     - from ``rst_core_n``, max
     - 175.5
     - 131.4
     - 105.6

.. list-table:: Write-back, release 1.2 layout (ps, margin in parentheses)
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
     - 17.2 (+96.8)
     - 5.2 (+166.1)
     - -2.6 (+203.2)
   * -
     -
     -
     - hold
     - 120.9 (+69.7)
     - 104.9 (+41.7)
     - 97.3 (+26.0)

.. list-table:: Decision output, release 1.2 layout (ps, margin in parentheses)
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
     - 129.6 (+30.8)
     - 76.0 (+137.1)
     - 47.4 (+193.8)
   * -
     -
     -
     - hold
     - 114.6 (+76.0)
     - 96.1 (+50.5)
     - 89.1 (+34.2)
   * - ``dec_valid``, ``dec_data[63:0]``
     - ``clk_core``
     - 335 / 0
     - clock-to-output, max
     - 391.7 (+171.0)
     - 286.7 (+237.2)
     - 229.9 (+273.6)
   * -
     -
     -
     - clock-to-output, min
     - 286.4 (+65.4)
     - 214.6 (+41.2)
     - 174.5 (+26.5)
   * -
     -
     -
     - from ``rst_core_n`` to ``dec_valid``, max
     - 126.2
     - 87.7
     - 65.5

.. list-table:: AHB-Lite, release 1.2 layout (ps, margin in parentheses)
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
     - 229.9 (+912.7)
     - 152.4 (+1011.0)
     - 111.5 (+1063.1)
   * -
     -
     -
     - hold
     - 29.5 (+26.7)
     - 27.1 (+14.9)
     - 23.9 (+10.6)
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
     - 459.7 (+809.5)
     - 327.9 (+933.7)
     - 253.9 (+1003.9)
   * -
     -
     -
     - clock-to-output, min
     - 170.2 (+89.4)
     - 124.3 (+60.1)
     - 98.4 (+43.0)

.. list-table:: Resets, release 1.2 layout (ps, margin in parentheses)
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
     - 236.9 (+901.9)
     - 162.7 (+999.1)
     - 122.5 (+1051.6)
   * -
     -
     -
     - hold
     - -19.4 (+75.6)
     - -7.1 (+49.1)
     - 1.6 (+32.9)
   * - ``rst_core_n``
     - ``clk_core``
     - maximum delay 740.7 from the pin
     - setup
     - -78.0
     - -73.8
     - -72.6

.. list-table:: Scan, release 1.2 layout (ps, margin in parentheses)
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
     - 26.5 (+1113.9)
     - 13.6 (+1149.0)
     - 6.6 (+1168.2)
   * -
     -
     -
     - hold
     - 22.5 (+33.7)
     - 22.6 (+19.4)
     - 21.8 (+12.7)
   * - ``scan_in[15:1]``
     - ``clk_core``
     - 300 / 0
     - setup
     - -45.1 (+240.7)
     - -46.1 (+294.4)
     - -48.6 (+325.5)
   * -
     -
     -
     - hold
     - 134.8 (+55.8)
     - 113.0 (+33.6)
     - 100.8 (+22.5)
   * - ``scan_out[0]``
     - ``hclk``
     - 1250 / 0
     - clock-to-output, max
     - 187.1 (+1095.8)
     - 135.5 (+1135.7)
     - 106.3 (+1158.9)
   * -
     -
     -
     - clock-to-output, min
     - 176.2 (+95.2)
     - 127.5 (+63.2)
     - 100.3 (+44.8)
   * - ``scan_out[15:1]``
     - ``clk_core``
     - 300 / 0
     - clock-to-output, max
     - 371.8 (+226.9)
     - 275.8 (+283.7)
     - 223.6 (+315.3)
   * -
     -
     -
     - clock-to-output, min
     - 287.2 (+66.2)
     - 216.2 (+42.8)
     - 175.5 (+27.4)

.. end timing

.. start insertion

.. list-table:: Clock arrival at the block's clock pins, release 1.2 layout (ps from the clock port)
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
     - 198.6
     - 183.1 (estimate)
     - 194.1 (estimate)
     - 214.0 (estimate)
     - 235.1 (estimate)
   * - ``clk_core``
     - TT
     - 17035
     - 154.6
     - 142.9 (estimate)
     - 151.7 (estimate)
     - 166.3 (estimate)
     - 183.9 (estimate)
   * - ``clk_core``
     - FF
     - 17035
     - 131.3
     - 121.6 (estimate)
     - 129.3 (estimate)
     - 141.0 (estimate)
     - 157.0 (estimate)
   * - ``hclk``
     - SS
     - 398
     - 64.2
     - 58.7
     - 68.3
     - 69.7
     - 70.9
   * - ``hclk``
     - TT
     - 398
     - 50.0
     - 45.9
     - 52.8
     - 54.1
     - 55.3
   * - ``hclk``
     - FF
     - 398
     - 42.5
     - 39.2
     - 44.2
     - 45.8
     - 47.1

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

.. list-table:: Hand-off constraints read with the routed netlist and SPEF, release 1.2 layout (worst slack, ps)
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - SS
     - +10.1
     - +22.1
   * - func
     - TT
     - +151.6
     - +12.9
   * - func
     - FF
     - +203.9
     - +6.6
   * - shift
     - SS
     - +631.3
     - +30.9
   * - shift
     - TT
     - +666.0
     - +16.2
   * - shift
     - FF
     - +684.6
     - +8.9

The netlist has 564 cell outputs that drive nothing (304 left unconnected and 260 on nets without a load). They have no parasitics, so a timing session counts them as unannotated drivers.

.. end checks

.. start power

The timing models carry no leakage or internal power.

.. end power
