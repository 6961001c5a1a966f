# bp_search

bp_search is the block-prediction vector search engine of a VDC-M display encoder. For every 8x2 block of YCoCg-R pixels it searches 128 horizontal positions in the two reconstructed lines of the block row above, keeps the cheapest vector of each 2x2 partition (SAD plus lambda times the vector's bits), and decides for each pair of partitions whether two separate vectors or one shared vector are cheaper. It is a flat ASAP7 hard macro on a 1.35 GHz core clock, with eight candidate lanes (one block every 16 cycles, one pixel a cycle), sixteen 256x34 SRAMs as the line buffer and an AHB-Lite register file on the 400 MHz fabric clock.

![placed bp_search](doc/layout_placed.png)

Status: **signed off**. `make signoff` on a clean checkout of commit ca31ebc rebuilt every stage to the GDS and gave SIGNOFF PASS, with every own check passing (runs/signoff_route4.rst). The RTL is frozen (see below).

## Targets and results

Figures are from the full sign-off run of route-4 (runs/signoff_route4.rst, recorded at commit dcd68d7, layout built from the frozen RTL d0c011b and the flow of commit 453202a) and the project's own checks on the same layout, unless another run is named. Figures that rest on the SRAM's typical-only view are estimates.

| target | limit | measured | run |
|---|---|---|---|
| decisions bit-exact against the model | every beat | 12 of 12 testbench runs pass on the RTL, the synthesized and the routed netlist | route-4 sign-off (bench, gatesim) |
| throughput | 128/L = 16 cycles a block | 16.0 cycles at L = 8 (32.0 at L = 4) | bench `workload` |
| decision latency | 128/L + 16 = 32 cycles | 28 cycles (43 of 48 at L = 4) | bench `workload` |
| clk_core setup at SS, 740.7 ps, 22 ps uncertainty, 5% OCV | >= 0 | +17.2 ps (TT +132.5, FF +172.0) | route-4 sign-off |
| hold at SS and FF, 8 ps uncertainty | >= 0 | +6.6 ps (FF), +16.1 ps (SS) | route-4 sign-off |
| shift mode setup and hold | >= 0 | +584.7 ps, +6.6 ps | route-4 sign-off |
| running-best loop in one cycle | positive slack | +62.7 ps routed at SS | route-4 flow report |
| clk_core insertion delay, flip-flops and SRAM clock pins | <= 380 ps | 250.3 ps at SS (estimate) | own clock check |
| clk_core skew, flip-flops and SRAM clock pins | <= 60 ps | 34.8 ps SS, 27.2 TT, 24.2 FF (estimate) | own clock check |
| clock-tree slew, every pin | <= 60 ps | 50.7 ps at SS | own clock check |
| port budgets (pix 300, rec 370, dec 335, AHB 1250 ps) | as stated | met; port register skew 12.7 ps | route-4 sign-off |
| SLVT share | <= 25% of cells | 14.13% | own Vt check |
| outline | rectangle 1.6:1 at 63% | 223.344 x 139.59 um, 1.600, 63.00% at the floorplan (69.5% routed) | floorplan check |
| pin edges | west pix/rec, east dec, south AHB, scan, resets | 258 of 258 | own floorplan check |
| routing layers | signals M1 to M7, M8 and M9 power | no signal wire above M7; 0 router violations | route-4 sign-off |
| static IR drop, 2 mW for each SRAM | <= 3% | 1.02% (7.2 mV, estimate) | route-4 sign-off |
| DRC and LVS | clean | pass (65 of 322 windows; rules that stock blocks break are not judged) | route-4 sign-off |
| scan chains flush | all 16 | 16 of 16 | own scan check |
| control outputs known after reset (four-state) | never unknown | 0 unknown cycles, RTL and routed netlist | own reset check |
| coverage, mutants | 90%, 85% / 70% | 100% lines and branches; 30 of 30, 19 of 20 | route-4 sign-off |

Open and weak points: one control mutant survives: the reset term of the running-best load enable, inverted, changes nothing that the ports show (doc/plan.rst, section Verification). Bit 10 of the row field is reached by no test, since that needs a frame of more than 1,024 rows. The DRC deck judges only part of the die, and LVS traces metal to the cells' pins with the SRAMs as black boxes. Power and IR drop rest on the SRAM's typical-only view.

## RTL freeze

The RTL is frozen at commit d0c011b. The outline is fixed with it: die 223.344 x 139.59 um (31,176.6 um2), core 222.264 x 138.51 um (30,785.8 um2), aspect 1.600, 63.00% starting utilization of the core counting standard cells and SRAMs. Later RTL changes need a reason from a report, a review finding or a failing test.

## Documents

| document | contents |
|---|---|
| doc/plan.rst | the specification: function, pipeline and latency, memories and window, clocks, floorplan, sizes and margins, verification |
| doc/interface.rst | ports, registers, resets and their lengths, the decision beat, where requests meet |
| doc/integration.rst | what the chip provides around the macro: clocks, resets, the write-back rule, power, hand-off views |
| doc/design_review.rst | the review findings, their fixes and the runs that cover them |
| runs/ | the run table and the records of the runs that decided something |
| tools/README.rst | the synthesis, place-and-route, simulation and equivalence tools, their versions and the step each one runs |

## Building

The project needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, KLayout, Verilator, Python 3.11 with pytest, the team's synthesis, place-and-route, simulation and equivalence tools (tools/README.rst), and the `signoff` command, which is the project's sign-off.

| command | what it does |
|---|---|
| `make test` | the test command: model unit tests, then every testbench run in the simulator |
| `make flow` | synthesis, floorplan, placement with scan stitching, clock tree and routing at full size |
| `make gds`, `make views` | the merged GDS, and the hand-off views (LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC) |
| `make early` | `signoff run --early` on the placed design |
| `make ci` | what CI runs (`.ci/run` installs the packages and calls it) |
| `make signoff` | every stage from a clean checkout, the full `signoff run`, and the project's own checks |

`build/` holds every result and is never committed.
