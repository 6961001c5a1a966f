.. Written by make view-figures (scripts/view_figures.py) from the views of the release 1.3 layout. Do not edit.

.. start pins

.. list-table:: Signal pins of the abstract, release 1.3 layout (position in um along the edge from the south-west corner)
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

.. list-table:: Supply pins of the abstract, release 1.3 layout (um)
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

For example, the tightest pixel input setup at SS is that of ``pix_valid``, rise edge. The driver takes 23.4 ps into the pin (24.5 ps derated) with a 18.4 ps transition, at which the model asks for 154.3 ps of setup. Then 154.3 + 24.5 + 209.9 + 22 = 410.7 ps lies 30.0 ps inside 740.7 - 300 = 440.7 ps.

No port's path passes through an SRAM pin (traced in the netlist), so no port figure rests on the SRAM's typical view.

.. list-table:: Pixel input, release 1.3 layout (ps, margin in parentheses)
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
     - 154.3 (+30.0)
     - 101.4 (+137.3)
     - 76.2 (+193.2)
   * -
     -
     -
     - hold
     - 153.2 (+48.7)
     - 121.2 (+32.9)
     - 108.8 (+19.8)
   * - ``pix_ready``
     - ``clk_core``
     - 300 / 0
     - clock-to-output, max
     - 556.5 (+44.3)
     - 417.3 (+142.6)
     - 342.8 (+195.3)
   * -
     -
     -
     - clock-to-output, min
     - 482.5 (+240.5)
     - 358.7 (+170.7)
     - 289.2 (+130.1)
   * -
     -
     -
     - from ``rst_core_n``, max
     - 283.5
     - 195.7
     - 143.6

.. list-table:: Write-back, release 1.3 layout (ps, margin in parentheses)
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
     - -2.6 (+121.1)
     - -19.8 (+192.4)
     - -26.3 (+227.8)
   * -
     -
     -
     - hold
     - 122.0 (+79.9)
     - 105.8 (+48.3)
     - 98.0 (+30.6)

.. list-table:: Decision output, release 1.3 layout (ps, margin in parentheses)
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
     - 136.7 (+16.4)
     - 83.9 (+123.4)
     - 55.9 (+180.5)
   * -
     -
     -
     - hold
     - 117.9 (+84.0)
     - 99.9 (+54.2)
     - 92.4 (+36.2)
   * - ``dec_valid``, ``dec_data[63:0]``
     - ``clk_core``
     - 335 / 0
     - clock-to-output, max
     - 473.9 (+96.0)
     - 346.2 (+182.2)
     - 274.7 (+231.9)
   * -
     -
     -
     - clock-to-output, min
     - 295.3 (+62.6)
     - 222.0 (+40.8)
     - 180.6 (+27.0)
   * -
     -
     -
     - from ``rst_core_n`` to ``dec_valid``, max
     - 128.3
     - 90.0
     - 67.5

.. list-table:: AHB-Lite, release 1.3 layout (ps, margin in parentheses)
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
     - 200.6 (+924.3)
     - 131.8 (+1019.7)
     - 96.1 (+1071.3)
   * -
     -
     -
     - hold
     - 36.6 (+32.4)
     - 33.4 (+18.1)
     - 30.5 (+11.2)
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
     - 449.3 (+833.3)
     - 320.0 (+951.5)
     - 246.1 (+1019.3)
   * -
     -
     -
     - clock-to-output, min
     - 178.8 (+84.8)
     - 131.2 (+57.1)
     - 103.5 (+40.6)

.. list-table:: Resets, release 1.3 layout (ps, margin in parentheses)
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
     - 257.6 (+865.6)
     - 178.7 (+971.7)
     - 136.6 (+1028.8)
   * -
     -
     -
     - hold
     - 8.6 (+60.4)
     - 12.7 (+38.8)
     - 13.7 (+28.0)
   * - ``rst_core_n``
     - ``clk_core``
     - maximum delay 740.7 from the pin
     - setup
     - -97.2
     - -87.0
     - -81.5

.. list-table:: Scan, release 1.3 layout (ps, margin in parentheses)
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
     - 19.2 (+1106.6)
     - 8.6 (+1143.6)
     - 3.4 (+1163.9)
   * -
     -
     -
     - hold
     - 29.0 (+40.0)
     - 28.4 (+23.1)
     - 26.2 (+15.5)
   * - ``scan_in[15:1]``
     - ``clk_core``
     - 300 / 0
     - setup
     - -25.1 (+209.4)
     - -34.4 (+275.2)
     - -40.0 (+311.0)
   * -
     -
     -
     - hold
     - 151.3 (+50.6)
     - 118.0 (+36.1)
     - 103.2 (+25.4)
   * - ``scan_out[0]``
     - ``hclk``
     - 1250 / 0
     - clock-to-output, max
     - 217.1 (+1077.0)
     - 155.9 (+1123.8)
     - 121.5 (+1150.2)
   * -
     -
     -
     - clock-to-output, min
     - 204.1 (+108.9)
     - 147.6 (+72.7)
     - 115.1 (+51.7)
   * - ``scan_out[15:1]``
     - ``clk_core``
     - 300 / 0
     - clock-to-output, max
     - 364.3 (+246.1)
     - 269.2 (+298.2)
     - 216.7 (+327.8)
   * -
     -
     -
     - clock-to-output, min
     - 301.0 (+68.1)
     - 225.4 (+44.0)
     - 183.3 (+29.6)

.. end timing

.. start insertion

.. list-table:: Clock arrival at the block's clock pins, release 1.3 layout (ps from the clock port)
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
     - 209.9
     - 192.9 (estimate)
     - 188.6 (estimate)
     - 226.7 (estimate)
     - 244.8 (estimate)
   * - ``clk_core``
     - TT
     - 16221
     - 162.1
     - 149.4 (estimate)
     - 148.0 (estimate)
     - 174.8 (estimate)
     - 186.2 (estimate)
   * - ``clk_core``
     - FF
     - 16221
     - 136.6
     - 126.1 (estimate)
     - 125.3 (estimate)
     - 147.1 (estimate)
     - 158.8 (estimate)
   * - ``hclk``
     - SS
     - 398
     - 77.0
     - 70.8
     - 81.7
     - 83.2
     - 84.6
   * - ``hclk``
     - TT
     - 398
     - 59.5
     - 54.9
     - 62.8
     - 64.1
     - 65.2
   * - ``hclk``
     - FF
     - 398
     - 49.7
     - 46.0
     - 52.3
     - 53.5
     - 54.7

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

.. list-table:: Hand-off constraints read with the routed netlist and SPEF, release 1.3 layout (worst slack, ps)
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - SS
     - +0.8
     - +23.6
   * - func
     - TT
     - +136.0
     - +14.2
   * - func
     - FF
     - +189.9
     - +8.4
   * - shift
     - SS
     - +630.6
     - +28.9
   * - shift
     - TT
     - +665.6
     - +14.7
   * - shift
     - FF
     - +684.4
     - +9.4

The netlist has 436 cell outputs that drive nothing (181 left unconnected and 255 on nets without a load). They have no parasitics, so a timing session counts them as unannotated drivers.

.. end checks

.. start power

The timing models carry no leakage or internal power.

.. end power
