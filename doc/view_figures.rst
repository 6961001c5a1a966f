.. Written by make view-figures (scripts/view_figures.py) from the views of the release 1.5 layout. Do not edit.

.. start pins

.. list-table:: Signal pins of the abstract, release 1.5 layout (position in um along the edge from the south-west corner)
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

.. list-table:: Supply pins of the abstract, release 1.5 layout (um)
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

For example, the tightest pixel input setup at SS is that of ``pix_valid``, fall edge. The driver takes 23.5 ps into the pin (24.7 ps derated) with a 11.3 ps transition, at which the model asks for 111.8 ps of setup. Then 111.8 + 24.7 + 223.7 + 22 = 382.2 ps lies 58.5 ps inside 740.7 - 300 = 440.7 ps.

No port's path passes through an SRAM pin (traced in the netlist), so no port figure rests on the SRAM's typical view.

.. list-table:: Pixel input, release 1.5 layout (ps, margin in parentheses)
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
     - 111.8 (+58.5)
     - 61.3 (+166.8)
     - 34.1 (+225.0)
   * -
     -
     -
     - hold
     - 189.9 (+25.8)
     - 146.1 (+20.5)
     - 125.2 (+15.1)
   * - ``pix_ready``
     - ``clk_core``
     - 300 / 0
     - clock-to-output, max
     - 521.2 (+95.1)
     - 387.4 (+186.6)
     - 312.7 (+238.6)
   * -
     -
     -
     - clock-to-output, min
     - 448.7 (+194.6)
     - 333.4 (+134.1)
     - 268.5 (+98.8)
   * -
     -
     -
     - from ``rst_core_n``, max
     - 165.4
     - 118.0
     - 89.5

.. list-table:: Write-back, release 1.5 layout (ps, margin in parentheses)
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
     - 4.2 (+99.3)
     - -17.4 (+176.7)
     - -25.8 (+215.1)
   * -
     -
     -
     - hold
     - 135.2 (+80.5)
     - 118.5 (+48.1)
     - 111.0 (+29.3)

.. list-table:: Decision output, release 1.5 layout (ps, margin in parentheses)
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
     - 66.9 (+61.3)
     - 34.7 (+153.6)
     - 12.5 (+208.1)
   * -
     -
     -
     - hold
     - 152.3 (+63.4)
     - 126.3 (+40.3)
     - 113.6 (+26.7)
   * - ``dec_valid``, ``dec_data[63:0]``
     - ``clk_core``
     - 335 / 0
     - clock-to-output, max
     - 402.5 (+184.8)
     - 298.4 (+244.9)
     - 241.9 (+278.0)
   * -
     -
     -
     - clock-to-output, min
     - 317.5 (+70.0)
     - 240.3 (+45.6)
     - 196.7 (+30.6)
   * -
     -
     -
     - from ``rst_core_n`` to ``dec_valid``, max
     - 119.4
     - 84.0
     - 62.9

.. list-table:: AHB-Lite, release 1.5 layout (ps, margin in parentheses)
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
     - 216.7 (+923.3)
     - 145.3 (+1018.5)
     - 106.0 (+1069.5)
   * -
     -
     -
     - hold
     - 22.1 (+32.8)
     - 21.4 (+19.5)
     - 21.6 (+11.8)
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
     - 460.3 (+807.5)
     - 327.2 (+933.3)
     - 252.4 (+1004.3)
   * -
     -
     -
     - clock-to-output, min
     - 163.9 (+84.8)
     - 119.5 (+56.6)
     - 94.1 (+40.0)

.. list-table:: Resets, release 1.5 layout (ps, margin in parentheses)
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
     - 234.3 (+902.8)
     - 162.0 (+998.8)
     - 123.6 (+1050.0)
   * -
     -
     -
     - hold
     - -12.6 (+67.5)
     - -5.8 (+46.7)
     - -1.3 (+34.7)
   * - ``rst_core_n``
     - ``clk_core``
     - maximum delay 740.7 from the pin
     - setup
     - -123.4
     - -106.6
     - -97.3

.. list-table:: Scan, release 1.5 layout (ps, margin in parentheses)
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
     - 45.1 (+1095.1)
     - 27.2 (+1135.7)
     - 17.4 (+1158.1)
   * -
     -
     -
     - hold
     - 4.2 (+50.7)
     - 9.4 (+31.5)
     - 11.1 (+22.3)
   * - ``scan_in[15:1]``
     - ``clk_core``
     - 300 / 0
     - setup
     - -5.6 (+180.1)
     - -25.3 (+255.3)
     - -35.8 (+295.0)
   * -
     -
     -
     - hold
     - 149.7 (+66.0)
     - 123.6 (+43.0)
     - 112.1 (+28.2)
   * - ``scan_out[0]``
     - ``hclk``
     - 1250 / 0
     - clock-to-output, max
     - 204.2 (+1076.5)
     - 147.4 (+1122.1)
     - 115.2 (+1148.5)
   * -
     -
     -
     - clock-to-output, min
     - 194.7 (+114.1)
     - 140.6 (+76.7)
     - 110.1 (+55.2)
   * - ``scan_out[15:1]``
     - ``clk_core``
     - 300 / 0
     - clock-to-output, max
     - 502.0 (+115.3)
     - 373.4 (+201.2)
     - 301.0 (+250.9)
   * -
     -
     -
     - clock-to-output, min
     - 346.3 (+97.3)
     - 261.3 (+65.6)
     - 213.7 (+46.7)

.. end timing

.. start insertion

.. list-table:: Clock arrival at the block's clock pins, release 1.5 layout (ps from the clock port)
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
     - 16221
     - 223.7
     - 206.3 (estimate)
     - 223.3 (estimate)
     - 241.1 (estimate)
     - 256.9 (estimate)
   * - ``clk_core``
     - TT
     - 16221
     - 174.6
     - 161.3 (estimate)
     - 175.2 (estimate)
     - 187.8 (estimate)
     - 198.9 (estimate)
   * - ``clk_core``
     - FF
     - 16221
     - 148.3
     - 137.3 (estimate)
     - 147.3 (estimate)
     - 159.3 (estimate)
     - 169.7 (estimate)
   * - ``hclk``
     - SS
     - 398
     - 62.9
     - 57.5
     - 66.5
     - 68.3
     - 70.1
   * - ``hclk``
     - TT
     - 398
     - 48.9
     - 44.9
     - 51.4
     - 52.8
     - 54.3
   * - ``hclk``
     - FF
     - 398
     - 41.4
     - 38.2
     - 43.2
     - 44.5
     - 45.9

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

.. list-table:: Hand-off constraints read with the routed netlist and SPEF, release 1.5 layout (worst slack, ps)
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - SS
     - +51.1
     - +32.6
   * - func
     - TT
     - +168.3
     - +18.0
   * - func
     - FF
     - +218.3
     - +10.8
   * - fast_func
     - SS
     - +0.1
     - +32.6
   * - fast_func
     - TT
     - +117.3
     - +18.0
   * - fast_func
     - FF
     - +167.3
     - +10.8
   * - shift
     - SS
     - +628.2
     - +32.6
   * - shift
     - TT
     - +664.3
     - +18.0
   * - shift
     - FF
     - +683.5
     - +10.8

The netlist has 1506 cell outputs that drive nothing (1274 left unconnected and 232 on nets without a load). They have no parasitics, so a timing session counts them as unannotated drivers.

.. end checks

.. start power

The timing models carry no leakage or internal power.

.. end power
