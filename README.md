# bp_search

bp_search is the block-prediction vector search engine of a VDC-M display encoder. For every 8x2 block of YCoCg-R pixels it searches 128 horizontal positions in the two reconstructed lines of the block row above, keeps the cheapest vector of each 2x2 partition (SAD plus lambda times the vector's bits), and decides for each pair of partitions whether two separate vectors or one shared vector are cheaper. It is a flat ASAP7 hard macro on a 1.35 GHz core clock, also signed off as a 1.45 GHz speed grade, with eight candidate lanes (one block every 16 cycles, one pixel a cycle), sixteen 256x34 SRAMs as the line buffer and an AHB-Lite register file on the 400 MHz fabric clock.

![routed compact derivative](doc/compact/layout_routed.png)

The routed compact derivative of release 1.8, signal wires in colour. doc/plan.rst (sections Floorplan and clocking, Compact derivative) shows both layouts with their cells coloured by unit.

## Status

The main branch builds two layouts of the same RTL, each with its own settings and build folder.

| layout | outline | ID | status |
|---|---|---|---|
| release 1.7 (`make flow`) | 223.344 x 139.59 um, 31,176.6 um2 | 0x4250_1700 | released at commit a5f6901; rebuilt on main with the same DEF (hash 504987adb0875483) and signed off again at 1.35 and 1.45 GHz with release 1.8's release runs |
| compact derivative, release 1.8 (`make LAYOUT=compact flow`) | 200.988 x 139.59 um, 28,055.9 um2 (90.0%) | 0x4250_1800 | **release 1.8, commit 53a6b89**, signed off at 1.35 and 1.45 GHz (layout c6, DEF hash f18688989a139b89) |

On a clean checkout beside the locked limits, `make signoff SIGNOFF_FLAGS=--release` rebuilt both layouts with their recorded DEF hashes and ran all four configurations as release runs, the own checks on both layouts and the hash check; with release 1.7's planted-fault list mended at 53a6b89, every configuration gives SIGNOFF PASS (runs/release_1_8.rst). Releases 1.0 to 1.7, their commits and how each one builds are in doc/release_history.rst.

## Targets and results

Figures come from the recorded sign-off runs of each layout and grade (runs/signoff.csv; release 1.7's from r17-6, the derivative's from its final layout c6 in runs/compact_1_8.rst), the flow's own reports and the project's own checks. Where both grades give the same figure, the 1.45 GHz column says "same". Figures that rest on the SRAM's typical-only view are estimates.

| target | limit | release 1.7, 1.35 GHz | release 1.7, 1.45 GHz | derivative, 1.35 GHz | derivative, 1.45 GHz | measured by |
|---|---|---|---|---|---|---|
| decisions bit-exact against the model | every beat | 12 bench entries pass on RTL, synthesized and routed netlist | same | same, with ID 0x4250_1800 | same | sign-off (bench, gatesim) |
| throughput, decision latency | 16 cycles a block, 32 cycles | 16.0, 28 | same | 16.0, 28 | same | bench `workload` |
| clk_core setup at SS (22 ps uncertainty, 5% OCV) | >= 0 | +56.9 ps | +5.9 ps | +57.6 ps | +6.6 ps | sign-off |
| hold at FF and SS (8 ps uncertainty) | >= 0 | +7.0, +29.0 ps | same | +7.0, +26.2 ps | same | sign-off |
| scan shift setup and hold | >= 0 | +580.9, +7.6 ps | same | +564.0, +7.0 ps | same | sign-off |
| running-best loop in one cycle | positive slack | +44.1 ps at 689.7 ps | same | +69.8 ps at 689.7 ps | same | flow report |
| clk_core insertion, skew, tree slew | <= 380, <= 60, <= 60 ps (slew aim 50) | 260.5, 38.9, 56.8 ps | same | 238.5, 30.5, 58.2 ps | same | own clock check (insertion and skew estimates) |
| port budgets (pix 300, rec 370, dec 335, AHB 1250 ps) | as stated | met | met | met | met | sign-off |
| SLVT share | <= 25% of cells | 16.69% | same | 14.33% | same | own Vt check |
| power at TT, sustained workload | <= 100 mW | 86.62 mW | 90.34 mW | 85.45 mW | 89.09 mW | sign-off (estimate) |
| power outside the SRAMs | <= 48.21 mW (1.35), <= 51.78 mW (1.45) | 46.16 mW | 49.42 mW | 45.00 mW | 48.18 mW | sign-off (estimate) |
| static IR drop, 2 mW an SRAM | <= 3% | 0.65% | 0.70% | 0.78% | 0.84% | sign-off (estimate) |
| cell area, spares included | <= 15,634 um2 | 14,989.8 um2 | same | 14,782.9 um2 | same | sign-off |
| outline | 1.6:1 at 63%, 31,170 to 31,180 um2; derivative: release height, <= 28,059 um2 | 223.344 x 139.59 um, 63.0% at the floorplan, 68.2% routed | same | 200.988 x 139.59 um, 28,055.9 um2, 70.4% at the floorplan, 75.1% routed | same | sign-off goals, own floorplan checks |
| pin edges | west pix/rec, east dec, south AHB, scan, resets | 258 of 258, release 1.0's places | same | 258 of 258; west in place, east at their heights, south in order | same | own floorplan checks |
| routing | signals M2 to M7, no violation | 0 violations, 729.3 mm | same | 0 violations, 648.5 mm | same | sign-off |
| DRC and LVS | clean | pass | same | pass | same | sign-off (part of the die; SRAMs as black boxes) |
| spare cells | groups <= 30 um apart, every cell within 20 um, about 1% | 90 groups, 1.21%, farthest 15.9 um | same | 72 groups, 0.98%, farthest 16.3 um | same | own spare check |
| hold buffers | hold cells tried (aim) | 3,177, plain buffers | same | 1,756, of them 1,682 hold cells; 3,396 without them | same | scripts/hold_trace.py |
| scan chains flush, control outputs known after reset | all 16; never unknown | pass | same | pass | same | own scan and reset checks |
| coverage, mutants | 90%, 85% / 70% | 100% and 99.1%; 30 of 30, 20 of 20 | same | same | same | sign-off |
| hand-off views equal to the committed ones | LEF, Liberty at 3 corners, spare list | 5 of 5 | same | 5 of 5 (views/compact) | same | sign-off (rebuilt) |
| ID register and metal revision trial | reads its ID; a strap move changes it alone | 0x4250_1700; trial 0x4250_1701, frozen 5 of 5 | | 0x4250_1800; trial 0x4250_1801, 2 nets, frozen 5 of 5, M1 to M3 and V1, V2 differ, a moved spare fails | | `make id-read`, `metal-eco-check`, `metal-eco-read`, `gds-layers`, `metal-eco-moved` |

## Open

- The 1.45 GHz grade's setup margins are thin in both layouts: +5.9 ps (release 1.7) and +6.6 ps (derivative) at SS.
- The tree slew misses its 50 ps aim in both layouts (56.8 and 58.2 ps against the 60 ps limit): BUFx24 roots under the lane gates drive leaf buffers across the lane array and have no larger size. A twin buffer for each (run c4) moved the slow wire in front of the pair and failed the clock check.
- The derivative's skew bound costs about 0.7 mW of clock power against its first build. Its position queue region leaves about 300 um2 empty beside the queue.
- The hold cells go wherever the hold repair pads, not only in front of the SRAM inputs. Hold at FF is +7.0 ps in both layouts, just above the ECO's margin for flat timing at the chip.
- Release 1.7's repeatability stays short of its aim (doc/release_history.rst), and the derivative was not built twice with a small change.
- Carried: power, IR drop and the SRAM paths rest on the SRAM's typical-only view; one control mutant of earlier draws (the reset term of the running-best load enable) has no better test; two branches of clock-gated registers are never taken; the SRAM decode checks recompute from the line buffer's own registers; DRC covers part of the die and LVS traces metal to the cells' pins with the SRAMs as black boxes; eight long scan steps have no lockup latch; the spare flip-flops have no clock.

## Documents

| document | contents |
|---|---|
| doc/plan.rst | the specification: function, pipeline, memories, clocks, both floorplans, sizes and margins, verification |
| doc/interface.rst | ports, registers, resets, the decision beat, release identification |
| doc/integration.rst | what the chip integrator needs for either layout; doc/view_figures.rst and doc/compact/view_figures.rst hold the views' tables |
| doc/design_review.rst | review findings with their fixes and runs, release 1.8's W1 to W8 included |
| doc/change_1_8.rst, doc/release_history.rst | release 1.8's change plan, and the earlier releases |
| views/, views/compact/ | the committed LEF, Liberty and spare list of each layout, compared with the built ones at every sign-off run |
| runs/ | the run table (runs.csv), the sign-off record (signoff.csv) and the records of the runs that decided something |
| tools/README.rst | the synthesis, place-and-route, simulation and equivalence tools, their versions and the steps each runs |

## Building

The project needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD and OpenSTA, KLayout, Verilator, ImageMagick, Python 3.11 with pytest, the team's synthesis, place-and-route, simulation and equivalence tools (tools/README.rst), and the `signoff` command, which is the project's sign-off. Every command takes `LAYOUT=compact` for the derivative.

| command | what it does |
|---|---|
| `make test` | the test command: model unit tests and every testbench run in the simulator, plain, with the read-position checker and with the SRAM decode checks |
| `make flow`, `make gds`, `make views` | the layout from synthesis to the post-route ECO, the merged GDS, and the hand-off folder (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDCs, spare and chain lists) |
| `make own-checks`, `make check-floorplan`, `make flow-gate`, `make equiv`, `make early` | the project's own checks, the floorplan check, the stage timing gate, equivalence with the RTL, and `signoff run --early` |
| `make metal-eco`, `metal-eco-check`, `metal-eco-read`, `metal-eco-moved`, `gds-layers` | the metal revision trial on the final layout and its checks |
| `make hold-branches`, `make images`, `make view-figures`, `make view-changes` | hold buffers by clock branch, the pictures and unit tables, the integration notes' tables |
| `make ci` | what CI runs (`.ci/run` installs the packages and calls it): the tests, the quick sign-off groups, both layouts through routing with their checks, and release 1.7's DEF hash (`make release-hash`) |
| `make signoff` | both layouts from a clean checkout, `signoff run` on every configuration (signoff/bp_search.toml, bp_search_fast.toml, bp_search_compact.toml, bp_search_compact_fast.toml), the own checks on both layouts and the DEF hash; `SIGNOFF_FLAGS=--release` makes each run a release run |

`build/` holds every result and is never committed.
