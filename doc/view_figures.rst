.. Written by make view-figures (scripts/view_figures.py) from the views of the release 1.4 layout. Do not edit.

.. start pins

.. list-table:: Signal pins of the abstract, release 1.4 layout (position in um along the edge from the south-west corner)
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

.. list-table:: Supply pins of the abstract, release 1.4 layout (um)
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

For example, the tightest pixel input setup at SS is that of ``pix_valid``, fall edge. The driver takes 23.6 ps into the pin (24.8 ps derated) with a 11.4 ps transition, at which the model asks for 115.5 ps of setup. Then 115.5 + 24.8 + 211.2 + 22 = 373.5 ps lies 67.2 ps inside 740.7 - 300 = 440.7 ps.

No port's path passes through an SRAM pin (traced in the netlist), so no port figure rests on the SRAM's typical view.

.. list-table:: Pixel input, release 1.4 layout (ps, margin in parentheses)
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
     - 115.5 (+67.2)
     - 69.3 (+170.7)
     - 47.5 (+220.5)
   * -
     -
     -
     - hold
     - 191.8 (+11.3)
     - 147.6 (+8.9)
     - 123.3 (+8.7)
   * - ``pix_ready``
     - ``clk_core``
     - 300 / 0
     - clock-to-output, max
     - 518.9 (+85.0)
     - 385.5 (+178.4)
     - 310.7 (+232.4)
   * -
     -
     -
     - clock-to-output, min
     - 461.6 (+219.3)
     - 342.9 (+153.2)
     - 272.3 (+110.7)
   * -
     -
     -
     - from ``rst_core_n``, max
     - 160.5
     - 113.1
     - 86.7

.. list-table:: Write-back, release 1.4 layout (ps, margin in parentheses)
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
     - -25.7 (+116.5)
     - -39.6 (+192.4)
     - -45.4 (+230.4)
   * -
     -
     -
     - hold
     - 137.3 (+65.9)
     - 112.7 (+43.8)
     - 106.0 (+26.0)

.. list-table:: Decision output, release 1.4 layout (ps, margin in parentheses)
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
     - 71.8 (+74.3)
     - 34.2 (+167.4)
     - 14.3 (+216.8)
   * -
     -
     -
     - hold
     - 136.8 (+66.4)
     - 115.8 (+40.7)
     - 106.9 (+25.1)
   * - ``dec_valid``, ``dec_data[63:0]``
     - ``clk_core``
     - 335 / 0
     - clock-to-output, max
     - 395.7 (+179.4)
     - 297.1 (+236.2)
     - 245.9 (+265.5)
   * -
     -
     -
     - clock-to-output, min
     - 302.1 (+67.8)
     - 228.8 (+44.8)
     - 187.7 (+30.3)
   * -
     -
     -
     - from ``rst_core_n`` to ``dec_valid``, max
     - 113.9
     - 79.7
     - 59.8

.. list-table:: AHB-Lite, release 1.4 layout (ps, margin in parentheses)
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
     - 219.8 (+921.7)
     - 146.7 (+1016.7)
     - 109.5 (+1065.4)
   * -
     -
     -
     - hold
     - 26.9 (+29.1)
     - 24.9 (+16.8)
     - 23.3 (+10.7)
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
     - 452.2 (+817.2)
     - 321.8 (+939.8)
     - 248.0 (+1009.6)
   * -
     -
     -
     - clock-to-output, min
     - 165.6 (+85.3)
     - 120.7 (+57.0)
     - 95.0 (+40.3)

.. list-table:: Resets, release 1.4 layout (ps, margin in parentheses)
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
     - 233.6 (+903.1)
     - 162.6 (+997.8)
     - 124.8 (+1048.4)
   * -
     -
     -
     - hold
     - 9.1 (+46.9)
     - 11.4 (+30.3)
     - 13.1 (+20.9)
   * - ``rst_core_n``
     - ``clk_core``
     - maximum delay 740.7 from the pin
     - setup
     - -111.6
     - -98.7
     - -91.3

.. list-table:: Scan, release 1.4 layout (ps, margin in parentheses)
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
     - 24.9 (+1115.4)
     - 12.9 (+1149.9)
     - 6.5 (+1168.8)
   * -
     -
     -
     - hold
     - 23.8 (+32.2)
     - 23.2 (+18.5)
     - 21.7 (+12.3)
   * - ``scan_in[15:1]``
     - ``clk_core``
     - 300 / 0
     - setup
     - -43.1 (+226.2)
     - -49.0 (+287.3)
     - -53.3 (+320.9)
   * -
     -
     -
     - hold
     - 152.7 (+50.5)
     - 122.3 (+34.2)
     - 106.9 (+25.1)
   * - ``scan_out[0]``
     - ``hclk``
     - 1250 / 0
     - clock-to-output, max
     - 174.7 (+1108.6)
     - 125.8 (+1145.6)
     - 98.4 (+1166.6)
   * -
     -
     -
     - clock-to-output, min
     - 163.3 (+83.2)
     - 118.2 (+54.6)
     - 92.4 (+37.8)
   * - ``scan_out[15:1]``
     - ``clk_core``
     - 300 / 0
     - clock-to-output, max
     - 407.7 (+201.8)
     - 300.3 (+267.9)
     - 240.7 (+306.0)
   * -
     -
     -
     - clock-to-output, min
     - 310.4 (+75.7)
     - 235.4 (+51.1)
     - 193.0 (+35.3)

.. end timing

.. start insertion

.. list-table:: Clock arrival at the block's clock pins, release 1.4 layout (ps from the clock port)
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
     - 211.2
     - 193.7 (estimate)
     - 211.1 (estimate)
     - 228.6 (estimate)
     - 250.3 (estimate)
   * - ``clk_core``
     - TT
     - 16221
     - 164.5
     - 151.3 (estimate)
     - 167.7 (estimate)
     - 177.7 (estimate)
     - 192.0 (estimate)
   * - ``clk_core``
     - FF
     - 16221
     - 140.0
     - 128.9 (estimate)
     - 140.5 (estimate)
     - 151.1 (estimate)
     - 164.3 (estimate)
   * - ``hclk``
     - SS
     - 398
     - 64.0
     - 58.5
     - 68.5
     - 69.5
     - 70.4
   * - ``hclk``
     - TT
     - 398
     - 49.7
     - 45.6
     - 52.9
     - 53.8
     - 55.0
   * - ``hclk``
     - FF
     - 398
     - 42.0
     - 38.8
     - 44.1
     - 45.3
     - 46.7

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

.. list-table:: Hand-off constraints read with the routed netlist and SPEF, release 1.4 layout (worst slack, ps)
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - SS
     - +53.2
     - +21.3
   * - func
     - TT
     - +178.9
     - +14.7
   * - func
     - FF
     - +226.9
     - +8.6
   * - fast_func
     - SS
     - +2.2
     - +21.3
   * - fast_func
     - TT
     - +127.9
     - +14.7
   * - fast_func
     - FF
     - +175.9
     - +8.6
   * - shift
     - SS
     - +625.0
     - +29.8
   * - shift
     - TT
     - +661.6
     - +16.3
   * - shift
     - FF
     - +678.3
     - +9.3

The netlist has 288 cell outputs that drive nothing (101 left unconnected and 187 on nets without a load). They have no parasitics, so a timing session counts them as unannotated drivers.

.. end checks

.. start power

The timing models carry no leakage or internal power.

.. end power
