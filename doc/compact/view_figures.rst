.. Written by make view-figures (scripts/view_figures.py) from the views of the compact derivative. Do not edit.

.. start pins

.. list-table:: Signal pins of the abstract, compact derivative (position in um along the edge from the south-west corner)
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
     - 0.7 (1), 186.9 to 200.2 (85)
   * - south
     - M5
     - scan
     - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 33
     - 7.4 to 197.1, spread
   * - south
     - M5
     - clocks
     - ``clk_core``, ``hclk``
     - 2
     - 99.7 (``clk_core``), 191.4 (``hclk``)
   * - south
     - M5
     - resets
     - ``hresetn``, ``rst_core_n``
     - 2
     - 157.0 (``rst_core_n``), 194.2 (``hresetn``)

The outline is 200.988 x 139.59 um. Of the 258 signal pins, 69 on the west, 66 on the east and 123 on the south. Each is a rectangle at the die edge, 0.084 x 0.024 um on M4 and 0.024 x 0.084 um on M5 (width x height).

.. end pins

.. start supplies

.. list-table:: Supply pins of the abstract, compact derivative (um)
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
     - 9
     - vertical
     - 1.6
     - 21.6
     - 7.34 to 180.14
     - 0.531 to 139.059
   * - ``VSS``
     - ground
     - M9
     - 10
     - vertical
     - 1.6
     - 21.6
     - 4.54 to 198.94
     - 0.531 to 139.059

The abstract obstructs LVTN, LVTP, SLVTN, SLVTP, M1, M2, M3, M4, M5, M6, M7, M8, M9 over the whole outline.

.. end supplies

.. start timing

Figures are read from the timing models with ideal clock pins, as the hand-off constraints have them, and 4 fF on each output beside the pin's own capacitance. A setup is read at the transition that the budgets' driver (BUFx2_ASAP7_75t_R) gives into the pin's capacitance, and a hold at that transition or an ideal one, whichever asks more. Each figure is the larger of rise and fall and the worst over the ports of its row. A margin counts the budget from the corner's budget reference (in the clock arrival table) and takes off the constraints' clock uncertainty (22 ps setup, 8 ps hold), which the models leave out. A setup margin also takes off the driver's delay into the whole pin capacitance, and a hold margin counts no driver delay, so both are bounds, which flat timing of the hand-off constraints meets or betters. The setup and hold figures already contain the block's derates. The clock-to-output delays and the driver's delay are nominal, since a timing tool derates a cell's delays itself, so the margins apply the constraints' cell derates to them (0.95 early, 1.05 late).

For example, the tightest pixel input setup at SS is that of ``pix_valid``, fall edge. The driver takes 26.5 ps into the pin (27.8 ps derated) with a 15.7 ps transition, at which the model asks for 137.2 ps of setup. Then 137.2 + 27.8 + 199.6 + 22 = 386.6 ps lies 54.1 ps inside 740.7 - 300 = 440.7 ps.

No port's path passes through an SRAM pin (traced in the netlist), so no port figure rests on the SRAM's typical view.

.. list-table:: Pixel input, compact derivative (ps, margin in parentheses)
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
     - 139.1 (+54.1)
     - 83.7 (+165.0)
     - 59.7 (+216.9)
   * -
     -
     -
     - hold
     - 167.1 (+24.5)
     - 130.1 (+16.9)
     - 112.0 (+11.2)
   * - ``pix_ready``
     - ``clk_core``
     - 300 / 0
     - clock-to-output, max
     - 509.7 (+83.1)
     - 377.3 (+177.5)
     - 305.4 (+229.2)
   * -
     -
     -
     - clock-to-output, min
     - 458.9 (+228.4)
     - 334.0 (+154.3)
     - 264.0 (+111.6)
   * -
     -
     -
     - from ``rst_core_n``, max
     - 133.9
     - 96.5
     - 74.6

.. list-table:: Write-back, compact derivative (ps, margin in parentheses)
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
     - -0.5 (+119.7)
     - -14.5 (+188.7)
     - -21.2 (+225.2)
   * -
     -
     -
     - hold
     - 138.7 (+52.9)
     - 114.5 (+32.5)
     - 104.9 (+18.3)

.. list-table:: Decision output, compact derivative (ps, margin in parentheses)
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
     - 109.1 (+50.2)
     - 62.6 (+150.0)
     - 40.2 (+201.0)
   * -
     -
     -
     - hold
     - 123.1 (+68.5)
     - 98.8 (+48.2)
     - 88.0 (+35.2)
   * - ``dec_valid``, ``dec_data[63:0]``
     - ``clk_core``
     - 335 / 0
     - clock-to-output, max
     - 412.3 (+150.4)
     - 303.7 (+219.8)
     - 241.7 (+261.1)
   * -
     -
     -
     - clock-to-output, min
     - 290.7 (+68.6)
     - 219.3 (+45.4)
     - 179.7 (+31.5)
   * -
     -
     -
     - from ``rst_core_n`` to ``dec_valid``, max
     - 125.0
     - 85.9
     - 63.8

.. list-table:: AHB-Lite, compact derivative (ps, margin in parentheses)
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
     - 264.5 (+865.1)
     - 177.8 (+976.0)
     - 129.8 (+1037.4)
   * -
     -
     -
     - hold
     - 35.9 (+32.9)
     - 33.3 (+18.0)
     - 30.4 (+11.2)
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
     - 511.8 (+767.4)
     - 363.3 (+905.8)
     - 279.7 (+984.0)
   * -
     -
     -
     - clock-to-output, min
     - 187.7 (+93.5)
     - 136.5 (+62.4)
     - 106.7 (+43.7)

.. list-table:: Resets, compact derivative (ps, margin in parentheses)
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
     - 232.0 (+894.4)
     - 159.7 (+992.9)
     - 119.7 (+1047.4)
   * -
     -
     -
     - hold
     - 20.1 (+48.7)
     - 20.7 (+30.6)
     - 20.8 (+20.8)
   * - ``rst_core_n``
     - ``clk_core``
     - maximum delay 740.7 from the pin
     - setup
     - -99.3
     - -88.7
     - -82.0

.. list-table:: Scan, compact derivative (ps, margin in parentheses)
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
     - 25.4 (+1100.6)
     - 10.8 (+1141.6)
     - 5.9 (+1161.0)
   * -
     -
     -
     - hold
     - 22.9 (+45.9)
     - 25.5 (+25.8)
     - 24.9 (+16.7)
   * - ``scan_in[15:1]``
     - ``clk_core``
     - 300 / 0
     - setup
     - 10.7 (+188.8)
     - -14.3 (+262.8)
     - -22.6 (+299.4)
   * -
     -
     -
     - hold
     - 143.3 (+48.3)
     - 112.8 (+34.2)
     - 100.1 (+23.1)
   * - ``scan_out[0]``
     - ``hclk``
     - 1250 / 0
     - clock-to-output, max
     - 211.6 (+1082.6)
     - 152.6 (+1127.1)
     - 119.2 (+1152.4)
   * -
     -
     -
     - clock-to-output, min
     - 200.2 (+105.4)
     - 145.6 (+71.0)
     - 113.7 (+50.4)
   * - ``scan_out[15:1]``
     - ``clk_core``
     - 300 / 0
     - clock-to-output, max
     - 462.5 (+132.7)
     - 342.6 (+213.9)
     - 277.4 (+258.6)
   * -
     -
     -
     - clock-to-output, min
     - 295.2 (+72.8)
     - 221.8 (+47.7)
     - 181.7 (+33.4)

.. end timing

.. start insertion

.. list-table:: Clock arrival at the block's clock pins, compact derivative (ps from the clock port)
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
     - 199.6
     - 184.3 (estimate)
     - 197.7 (estimate)
     - 215.0 (estimate)
     - 231.8 (estimate)
   * - ``clk_core``
     - TT
     - 16221
     - 155.0
     - 143.5 (estimate)
     - 152.8 (estimate)
     - 166.5 (estimate)
     - 180.9 (estimate)
   * - ``clk_core``
     - FF
     - 16221
     - 131.2
     - 121.7 (estimate)
     - 126.7 (estimate)
     - 140.7 (estimate)
     - 154.1 (estimate)
   * - ``hclk``
     - SS
     - 398
     - 76.8
     - 70.6
     - 82.0
     - 83.0
     - 84.4
   * - ``hclk``
     - TT
     - 398
     - 59.3
     - 54.7
     - 62.8
     - 63.9
     - 65.2
   * - ``hclk``
     - FF
     - 398
     - 49.6
     - 45.8
     - 52.1
     - 53.3
     - 54.6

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

.. list-table:: Hand-off constraints read with the routed netlist and SPEF, compact derivative (worst slack, ps)
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - SS
     - +56.0
     - +27.3
   * - func
     - TT
     - +164.6
     - +15.2
   * - func
     - FF
     - +211.1
     - +7.4
   * - fast_func
     - SS
     - +5.0
     - +27.3
   * - fast_func
     - TT
     - +113.6
     - +15.2
   * - fast_func
     - FF
     - +160.1
     - +7.4
   * - shift
     - SS
     - +627.6
     - +28.7
   * - shift
     - TT
     - +664.1
     - +15.2
   * - shift
     - FF
     - +683.4
     - +9.0

The netlist has 1294 cell outputs that drive nothing (1027 left unconnected and 267 on nets without a load). They have no parasitics, so a timing session counts them as unannotated drivers.

.. end checks

.. start power

The timing models carry no leakage or internal power.

.. end power
