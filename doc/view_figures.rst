.. Written by make view-figures (scripts/view_figures.py) from the views of the release 1.7 layout. Do not edit.

.. start pins

.. list-table:: Signal pins of the abstract, release 1.7 layout (position in um along the edge from the south-west corner)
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

.. list-table:: Supply pins of the abstract, release 1.7 layout (um)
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

For example, the tightest pixel input setup at SS is that of ``pix_valid``, fall edge. The driver takes 25.4 ps into the pin (26.6 ps derated) with a 14.0 ps transition, at which the model asks for 108.3 ps of setup. Then 108.3 + 26.6 + 218.3 + 22 = 375.3 ps lies 65.4 ps inside 740.7 - 300 = 440.7 ps.

No port's path passes through an SRAM pin (traced in the netlist), so no port figure rests on the SRAM's typical view.

.. list-table:: Pixel input, release 1.7 layout (ps, margin in parentheses)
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
     - 111.9 (+65.4)
     - 62.0 (+170.7)
     - 35.9 (+226.3)
   * -
     -
     -
     - hold
     - 191.3 (+19.0)
     - 147.1 (+15.1)
     - 126.9 (+9.7)
   * - ``pix_ready``
     - ``clk_core``
     - 300 / 0
     - clock-to-output, max
     - 507.8 (+103.8)
     - 380.7 (+189.2)
     - 308.1 (+239.8)
   * -
     -
     -
     - clock-to-output, min
     - 420.0 (+172.7)
     - 319.0 (+124.9)
     - 259.1 (+93.5)
   * -
     -
     -
     - from ``rst_core_n``, max
     - 153.6
     - 111.9
     - 87.2

.. list-table:: Write-back, release 1.7 layout (ps, margin in parentheses)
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
     - 19.5 (+90.5)
     - -3.7 (+168.1)
     - -16.5 (+209.5)
   * -
     -
     -
     - hold
     - 158.4 (+51.9)
     - 131.3 (+30.9)
     - 118.4 (+18.2)

.. list-table:: Decision output, release 1.7 layout (ps, margin in parentheses)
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
     - 70.2 (+67.9)
     - 33.1 (+162.6)
     - 14.6 (+211.8)
   * -
     -
     -
     - hold
     - 136.3 (+74.0)
     - 114.0 (+48.2)
     - 106.1 (+30.5)
   * - ``dec_valid``, ``dec_data[63:0]``
     - ``clk_core``
     - 335 / 0
     - clock-to-output, max
     - 472.6 (+105.8)
     - 349.3 (+187.1)
     - 283.5 (+230.6)
   * -
     -
     -
     - clock-to-output, min
     - 324.1 (+81.6)
     - 245.9 (+55.4)
     - 201.3 (+38.7)
   * -
     -
     -
     - from ``rst_core_n`` to ``dec_valid``, max
     - 122.5
     - 83.6
     - 62.0

.. list-table:: AHB-Lite, release 1.7 layout (ps, margin in parentheses)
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
     - 254.6 (+883.1)
     - 171.2 (+989.1)
     - 124.8 (+1047.8)
   * -
     -
     -
     - hold
     - 26.8 (+33.9)
     - 25.8 (+19.0)
     - 24.2 (+12.0)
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
     - 525.1 (+745.3)
     - 375.5 (+886.5)
     - 290.3 (+967.4)
   * -
     -
     -
     - clock-to-output, min
     - 172.0 (+86.7)
     - 125.1 (+58.0)
     - 98.1 (+41.0)

.. list-table:: Resets, release 1.7 layout (ps, margin in parentheses)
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
     - 236.9 (+895.4)
     - 163.2 (+994.4)
     - 123.9 (+1047.3)
   * -
     -
     -
     - hold
     - 13.6 (+47.1)
     - 16.1 (+28.7)
     - 16.7 (+19.5)
   * - ``rst_core_n``
     - ``clk_core``
     - maximum delay 740.7 from the pin
     - setup
     - -100.2
     - -91.4
     - -86.7

.. list-table:: Scan, release 1.7 layout (ps, margin in parentheses)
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
     - 32.4 (+1102.4)
     - 18.8 (+1140.6)
     - 11.2 (+1161.5)
   * -
     -
     -
     - hold
     - 13.6 (+47.1)
     - 17.1 (+27.7)
     - 17.3 (+18.9)
   * - ``scan_in[15:1]``
     - ``clk_core``
     - 300 / 0
     - setup
     - -25.0 (+205.0)
     - -34.2 (+268.7)
     - -42.5 (+305.8)
   * -
     -
     -
     - hold
     - 162.0 (+48.3)
     - 128.7 (+33.5)
     - 112.1 (+24.5)
   * - ``scan_out[0]``
     - ``hclk``
     - 1250 / 0
     - clock-to-output, max
     - 209.5 (+1076.7)
     - 150.9 (+1122.4)
     - 117.2 (+1149.2)
   * -
     -
     -
     - clock-to-output, min
     - 200.5 (+113.7)
     - 144.5 (+76.5)
     - 112.4 (+54.6)
   * - ``scan_out[15:1]``
     - ``clk_core``
     - 300 / 0
     - clock-to-output, max
     - 492.5 (+119.9)
     - 362.4 (+208.4)
     - 287.6 (+261.3)
   * -
     -
     -
     - clock-to-output, min
     - 321.0 (+78.7)
     - 241.9 (+51.6)
     - 197.7 (+35.2)

.. end timing

.. start insertion

.. list-table:: Clock arrival at the block's clock pins, release 1.7 layout (ps from the clock port)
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
     - 218.3
     - 201.9 (estimate)
     - 211.4 (estimate)
     - 234.8 (estimate)
     - 251.9 (estimate)
   * - ``clk_core``
     - TT
     - 16221
     - 170.2
     - 157.7 (estimate)
     - 168.2 (estimate)
     - 182.8 (estimate)
     - 197.4 (estimate)
   * - ``clk_core``
     - FF
     - 16221
     - 144.6
     - 134.2 (estimate)
     - 141.8 (estimate)
     - 155.1 (estimate)
     - 170.5 (estimate)
   * - ``hclk``
     - SS
     - 398
     - 68.7
     - 63.2
     - 72.6
     - 74.2
     - 75.5
   * - ``hclk``
     - TT
     - 398
     - 52.8
     - 48.8
     - 55.5
     - 56.8
     - 57.9
   * - ``hclk``
     - FF
     - 398
     - 44.2
     - 41.0
     - 46.1
     - 47.4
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

.. list-table:: Hand-off constraints read with the routed netlist and SPEF, release 1.7 layout (worst slack, ps)
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - SS
     - +54.4
     - +33.2
   * - func
     - TT
     - +175.4
     - +18.8
   * - func
     - FF
     - +216.3
     - +11.0
   * - fast_func
     - SS
     - +3.4
     - +33.2
   * - fast_func
     - TT
     - +126.1
     - +18.8
   * - fast_func
     - FF
     - +168.6
     - +11.0
   * - shift
     - SS
     - +626.3
     - +33.8
   * - shift
     - TT
     - +663.0
     - +18.8
   * - shift
     - FF
     - +682.6
     - +11.7

The netlist has 1560 cell outputs that drive nothing (1311 left unconnected and 249 on nets without a load). They have no parasitics, so a timing session counts them as unannotated drivers.

.. end checks

.. start power

The timing models carry no leakage or internal power.

.. end power
