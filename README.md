# bp_search

bp_search is the block-prediction vector search engine of a VDC-M display encoder. For every 8x2 block of YCoCg-R pixels it searches 128 horizontal positions in the two reconstructed lines of the block row above, keeps the cheapest vector of each 2x2 partition (SAD plus lambda times the vector's bits), and decides for each pair of partitions whether two separate vectors or one shared vector are cheaper. It is a flat ASAP7 hard macro on a 1.35 GHz core clock, with eight candidate lanes (one block every 16 cycles, one pixel a cycle), sixteen 256x34 SRAMs as the line buffer and an AHB-Lite register file on the 400 MHz fabric clock.

![routed bp_search](doc/layout_routed.png)

The routed block of release 1.2 (pw-9), signal wires in colour and the power grid hidden. doc/plan.rst (section Floorplan and clocking) shows the same layout with its cells coloured by unit and says where each unit lies.

Status: **release 1.2 (commit 4f08e37), not signed off.** One goal is open: the power outside the SRAMs is 50.31 mW against the goal of 48.21 mW (10% below release 1.1), which three attempts missed (signoff/pending, runs/power_1_2.rst). On a clean checkout of 4f08e37, `make signoff` gave SIGNOFF OPEN (29 passed, open: goals, record 21 of 21) with every own check passing, and `signoff run signoff/bp_search.toml --release` gave SIGNOFF FAIL on that goal alone, with 30 checks passing and all eight planted faults caught (runs/release_1_2.rst); on a clean checkout of e2ff839, the commit of that record, `make signoff` again gave SIGNOFF OPEN on that goal alone with the same layout. Releases 1.0 (commit e3c7940) and 1.1 (commit 8ce04bb) are signed off and stay buildable from their commits (Building, below).

## Targets and results

Figures are release 1.2's, from the recorded sign-off run of its layout (signoff-1.2 in runs/runs.csv, figures in runs/signoff.csv) and the project's own checks on the same layout, unless another run is named. Figures that rest on the SRAM's typical-only view are estimates.

| target | limit | measured | run |
|---|---|---|---|
| decisions bit-exact against the model | every beat | 12 bench entries (15 runs) pass on the RTL, the synthesized and the routed netlist | sign-off (bench, gatesim) |
| throughput | 128/L = 16 cycles a block | 16.0 cycles at L = 8 | bench `workload` |
| decision latency | 128/L + 16 = 32 cycles | 28 cycles | bench `workload` |
| clk_core setup at SS, 740.7 ps, 22 ps uncertainty, 5% OCV | >= 0 | +11.4 ps (TT +139.1, FF +193.7) | sign-off |
| hold at SS and FF, 8 ps uncertainty | >= 0 | +6.0 ps (FF), +21.9 ps (SS) | sign-off |
| shift mode setup and hold | >= 0 | +584.3 ps, +6.0 ps | sign-off |
| every stage hands on met timing | setup >= 0 after each stage, hold >= 0 behind the tree | place +21.8, tree +10.6, route +16.4, recovery +10.0, ECO +10.0 ps; hold +6.1, +6.5, +6.5, +6.5 ps | flow gate |
| running-best loop in one cycle | positive slack | +79.3 ps at SS | ECO stage report |
| clk_core insertion delay, flip-flops and SRAM clock pins | <= 380 ps | 246.6 ps at SS (estimate) | own clock check |
| clk_core skew, flip-flops and SRAM clock pins | <= 60 ps | 38.3 ps at SS (estimate) | own clock check |
| clock-tree slew, every pin | <= 60 ps | 52.6 ps at SS | own clock check |
| port budgets (pix 300, rec 370, dec 335, AHB 1250 ps) | as stated | met | sign-off |
| SLVT share | <= 25% of cells | 5.48% | own Vt check |
| outline | rectangle 1.6:1 at 63%, 31,170 to 31,180 um2 | 223.344 x 139.59 um (31,176.6 um2), 1.600, 63.00% at the floorplan (68.6% routed) | sign-off goals, floorplan check |
| pin edges | west pix/rec, east dec, south AHB, scan, resets | 258 of 258, at release 1.0's places | own floorplan check, sign-off (rebuilt LEF) |
| routing layers | signals M1 to M7, M8 and M9 power | no signal wire above M7; 0 router violations | sign-off |
| static IR drop, 2 mW for each SRAM | <= 3% | 0.74% (5.18 mV, estimate) | sign-off |
| power on the sustained workload at TT | at most 100 mW | 90.79 mW (estimate) | sign-off |
| power outside the SRAMs | at most 48.21 mW | **50.31 mW, open** | sign-off |
| DRC and LVS | clean | pass (rules that stock blocks break are not judged) | sign-off |
| scan chains flush | all 16 | 16 of 16 | own scan check |
| control outputs known after reset (four-state) | never unknown | 0 unknown cycles, RTL and routed netlist | own reset check |
| coverage, mutants | 90%, 85% / 70% | 100% lines, 99.1% branches; 30 of 30, 19 of 20 | sign-off |
| hand-off views equal to the committed ones | LEF and Liberty at SS, TT and FF | 4 of 4 | sign-off (rebuilt) |

Open and weak points:

- The power outside the SRAMs misses its goal by 2.1 mW. 17.4 mW of it is flip-flop power, most of it the lane pipeline and tap registers that load in every cycle at full throughput, and about 5 mW is the buffers that repair adds to the broadcast spine and the lanes (runs/power_1_2.rst).
- All power figures, the IR drop, the SRAM paths and the views' SRAM arcs rest on the SRAM's typical-only view. The SRAM clock gates' saving assumes the view's clock-pin energy; a compiled SRAM that gates its own clock on its chip enable would show less of it.
- One control mutant survives: the reset term of the running-best load enable, inverted, changes nothing that the ports show (doc/plan.rst, section Verification). Two branches of the new clock-gated registers are never taken in simulation (the write condition inside the position queue's and the configuration image's gated blocks is always true when their clock runs). Rows of 1,024 and above are tested only at 16 blocks a row.
- The DRC deck judges only part of the die, and LVS traces metal to the cells' pins with the SRAMs as black boxes, since ASAP7 has no LVS deck.
- The floorplan keeps the placer's own arrangement: the window storage wraps the lanes and the fill buffers stand over them, because the data-flow floorplans of the change plan measured more wire and more power (runs/floorplan_power.rst).
- Hold at FF is +6.0 ps, about the margin that the post-route ECO keeps for flat timing at the chip (4 to 6 ps).

## Release 1.2

Release 1.2 is release 1.1's function, bit for bit, in a new implementation that draws less power at the same clock, outline, pins and port budgets (doc/change_1_2.rst, the review in doc/design_review.rst, the runs in runs/power_1_2.rst and runs/floorplan_power.rst).

- Every SRAM is clocked through its own gate, enabled exactly in the cycles that read or write it; the SRAM's view charges its clock pin whatever the enable holds, so this took 51.9 mW out of the SRAMs.
- The position queue's 256 entries and the core's configuration image are clocked only when written.
- The clock tree's leaf buffers are LVT, every gated net has a BUFx16f root instead of a BUFx24, and hold is repaired behind the tree to the ECO's 6 ps.
- A stage after routing moves cells from SLVT to LVT where setup at SS and hold at FF allow (SLVT 16.9% to 5.5% of cells).
- The pins are placed from release 1.0's committed abstract, which is unchanged. The Liberty models are new (doc/integration.rst, Releases 1.1 and 1.2).

| figure | release 1.1 (eco1-1) | release 1.2 (pw-9) |
|---|---|---|
| power at TT, total (estimate) | 145.95 mW | 90.79 mW |
| SRAMs (with 2 mW each fixed) | 92.38 mW | 40.48 mW |
| outside the SRAMs: clock, sequential, combinational | 8.77, 18.43, 26.38 mW | 8.46, 17.44, 24.41 mW |
| internal, switching, leakage | 89.07, 22.53, 2.35 mW | 35.42, 21.13, 2.24 mW |
| setup at SS, hold at FF | +20.6, +7.9 ps | +11.4, +6.0 ps |
| clk_core insertion, skew, tree slew at SS | 243.7, 41.7, 47.7 ps | 246.6, 38.3, 52.6 ps |
| SLVT share | 16.62% | 5.48% |
| IR drop (estimate) | 1.02% | 0.74% |
| cells, cell area, signal wire | 99,014, 15,398 um2, 659.4 mm | 95,209, 15,053 um2, 644.9 mm |

## RTL freeze

Release 1.2's RTL is frozen at commit ccc9383, which added the power changes to the RTL. The outline was fixed at the first freeze (commit d0c011b): die 223.344 x 139.59 um (31,176.6 um2), core 222.264 x 138.51 um (30,785.8 um2), aspect 1.600, 63.00% starting utilization of the core counting standard cells and SRAMs. Later RTL changes need a reason from a report, a review finding or a failing test.

## Documents

| document | contents |
|---|---|
| doc/plan.rst | the specification: function, pipeline and latency, memories and window, clocks, floorplan and placement, sizes and margins, verification |
| doc/interface.rst | ports, registers, resets and their lengths, the decision beat, where requests meet |
| doc/integration.rst | what the chip integrator needs: the two instances, pins, supplies, clocks, resets, the write-back rule, the hand-off views and their figures |
| doc/design_review.rst | the review findings, their fixes and the runs that cover them, release 1.1's E1 to E8 and release 1.2's P1 to P4 included |
| doc/change_1_2.rst | release 1.2's change plan: the baseline, the measures with their estimates and outcomes |
| doc/view_figures.rst, doc/view_changes_1_2.rst | generated: the figures of each interface in the views, and what changed in them since release 1.1 |
| views/ | the committed LEF abstract and Liberty timing models, compared with the built ones at every sign-off run; views/release_1_1 holds release 1.1's for comparison |
| runs/ | the run table (runs.csv), the sign-off record (signoff.csv) and the records of the runs that decided something |
| tools/README.rst | the synthesis, place-and-route, simulation and equivalence tools, their versions and the step each one runs |

## Building

The project needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD and OpenSTA, KLayout, Verilator, ImageMagick, Python 3.11 with pytest, the team's synthesis, place-and-route, simulation and equivalence tools (tools/README.rst), and the `signoff` command, which is the project's sign-off.

| command | what it does |
|---|---|
| `make test` | the test command: model unit tests, then every testbench run in the simulator |
| `make flow` | synthesis, floorplan, placement with scan stitching, clock tree, routing, leakage recovery and the post-route ECO stage at full size |
| `make gds`, `make views` | the merged GDS, and the hand-off folder build/bp_search/views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, and the SDC of each mode at each corner, each read back in a plain OpenSTA session) |
| `make views-commit` | copies the built LEF and Liberty into views/ |
| `make images` | the routed picture, the unit picture and runs/unit_placement.rst (with each unit's power once the sign-off run has measured it) |
| `make view-figures`, `make view-changes` | the generated tables of the integration notes |
| `make early` | `signoff run --early` on the placed design |
| `make flow-gate`, `make check-floorplan`, `make equiv` | the stage-by-stage timing gate, the floorplan check and equivalence of the ECO netlist with the RTL |
| `make ci` | what CI runs (`.ci/run` installs the packages and calls it) |
| `make signoff` | every stage from a clean checkout, the views, the full `signoff run` and the project's own checks |

`build/` holds every result and is never committed.

Earlier releases build from their own commits. `git checkout e3c7940 && make signoff` rebuilds release 1.0 and signs it off, and `git checkout 8ce04bb && make signoff` rebuilds release 1.0 and then release 1.1 as its ECO (`make eco1` at that commit builds release 1.1's layout alone). Since release 1.2, rtl/ and tb/ hold release 1.1's function, with the patches that release 1.1 kept in eco/ applied, and the ECO's files have left main. The testbench and its cases equal the locked copies.
