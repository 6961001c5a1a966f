.. Written by make view-figures (scripts/view_figures.py) from the views of the release 1.6 layout. Do not edit.

.. start pins

.. list-table:: Signal pins of the abstract, release 1.6 layout (position in um along the edge from the south-west corner)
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

.. list-table:: Supply pins of the abstract, release 1.6 layout (um)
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

.. list-table:: Pixel input, release 1.6 layout (ps, margin in parentheses)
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
     - 521.8 (+94.5)
     - 387.8 (+186.1)
     - 313.0 (+238.3)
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

.. list-table:: Write-back, release 1.6 layout (ps, margin in parentheses)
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

.. list-table:: Decision output, release 1.6 layout (ps, margin in parentheses)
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
     - 66.6 (+61.5)
     - 34.6 (+153.8)
     - 12.4 (+208.2)
   * -
     -
     -
     - hold
     - 152.4 (+63.3)
     - 126.3 (+40.3)
     - 113.6 (+26.7)
   * - ``dec_valid``, ``dec_data[63:0]``
     - ``clk_core``
     - 335 / 0
     - clock-to-output, max
     - 403.4 (+183.9)
     - 299.0 (+244.3)
     - 242.3 (+277.5)
   * -
     -
     -
     - clock-to-output, min
     - 317.8 (+70.2)
     - 240.5 (+45.9)
     - 196.9 (+30.7)
   * -
     -
     -
     - from ``rst_core_n`` to ``dec_valid``, max
     - 119.5
     - 84.0
     - 62.9

.. list-table:: AHB-Lite, release 1.6 layout (ps, margin in parentheses)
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
     - 221.9 (+921.4)
     - 148.3 (+1015.9)
     - 108.5 (+1067.0)
   * -
     -
     -
     - hold
     - 22.1 (+32.9)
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
     - 601.7 (+659.2)
     - 418.7 (+837.2)
     - 318.5 (+935.0)
   * -
     -
     -
     - clock-to-output, min
     - 164.3 (+85.1)
     - 119.8 (+56.9)
     - 94.3 (+40.2)

.. list-table:: Resets, release 1.6 layout (ps, margin in parentheses)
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
     - 234.4 (+902.4)
     - 162.1 (+998.6)
     - 123.6 (+1049.8)
   * -
     -
     -
     - hold
     - -12.5 (+67.5)
     - -5.7 (+46.6)
     - -1.2 (+34.6)
   * - ``rst_core_n``
     - ``clk_core``
     - maximum delay 740.7 from the pin
     - setup
     - -123.8
     - -106.8
     - -97.5

.. list-table:: Scan, release 1.6 layout (ps, margin in parentheses)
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
     - 44.7 (+1095.4)
     - 27.0 (+1136.0)
     - 17.2 (+1158.3)
   * -
     -
     -
     - hold
     - 4.5 (+50.5)
     - 9.6 (+31.3)
     - 11.3 (+22.1)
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
     - 201.9 (+1079.0)
     - 145.7 (+1123.9)
     - 113.9 (+1149.8)
   * -
     -
     -
     - clock-to-output, min
     - 192.0 (+111.4)
     - 139.0 (+75.1)
     - 108.8 (+54.0)
   * - ``scan_out[15:1]``
     - ``clk_core``
     - 300 / 0
     - clock-to-output, max
     - 502.4 (+114.8)
     - 373.7 (+200.9)
     - 301.3 (+250.6)
   * -
     -
     -
     - clock-to-output, min
     - 346.6 (+97.5)
     - 261.5 (+65.8)
     - 213.9 (+46.9)

.. end timing

.. start insertion

.. list-table:: Clock arrival at the block's clock pins, release 1.6 layout (ps from the clock port)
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
     - 206.4 (estimate)
     - 223.8 (estimate)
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
     - 63.0
     - 57.6
     - 66.7
     - 68.4
     - 70.2
   * - ``hclk``
     - TT
     - 398
     - 48.9
     - 45.0
     - 51.5
     - 52.9
     - 54.4
   * - ``hclk``
     - FF
     - 398
     - 41.4
     - 38.3
     - 43.2
     - 44.6
     - 46.0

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

.. list-table:: Hand-off constraints read with the routed netlist and SPEF, release 1.6 layout (worst slack, ps)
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
     - +168.5
     - +18.0
   * - func
     - FF
     - +218.4
     - +10.8
   * - fast_func
     - SS
     - +0.1
     - +32.6
   * - fast_func
     - TT
     - +117.5
     - +18.0
   * - fast_func
     - FF
     - +167.4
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

The netlist has 1460 cell outputs that drive nothing (1228 left unconnected and 232 on nets without a load). They have no parasitics, so a timing session counts them as unannotated drivers.

.. end checks

.. start power

The timing models carry no leakage or internal power.

.. end power
