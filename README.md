# bp_search

bp_search is the block-prediction vector search engine of a VDC-M display encoder. For every 8x2 block of YCoCg-R pixels it searches 128 horizontal positions in the two reconstructed lines of the block row above, keeps the cheapest vector of each 2x2 partition (SAD plus lambda times the vector's bits), and decides for each pair of partitions whether two separate vectors or one shared vector are cheaper. It is a flat ASAP7 hard macro on a 1.35 GHz core clock, with eight candidate lanes (one block every 16 cycles, one pixel a cycle), sixteen 256x34 SRAMs as the line buffer and an AHB-Lite register file on the 400 MHz fabric clock.

![routed bp_search](doc/layout_routed.png)

The routed block (route-6), signal wires in colour and the power grid hidden. doc/plan.rst (section Floorplan and clocking) shows the same layout with its cells coloured by unit and says where each unit lies.

Status: **signed off, release 1.1** (commit 8ce04bb). On a clean checkout of that commit, `make signoff` gave SIGNOFF PASS for both configurations (release 1.0 31 passed, release 1.1 32 passed, records matched) with every own check passing on both layouts, and `signoff run signoff/bp_search_eco1.toml --release` gave SIGNOFF PASS with all six planted faults caught (runs/release_1_1.rst); on a clean checkout of 3f330c6, the commit of that record, `make signoff` passed the same way with the same layouts. Release 1.0 stays named and buildable: **signed off, release 1.0** (commit e3c7940), whose `make signoff` and `signoff run --release` passed with all seven planted faults caught (runs/release_1_0.rst); `make flow` still rebuilds its layout bit for bit. Nothing is open in signoff/pending.

## Targets and results

Figures in this section are release 1.0's (release 1.1's are in Release 1.1 below, and moved little). They are from the full sign-off run of route-6 (runs/signoff.csv, recorded at commit 18c9bb4 and matched by the release run at e3c7940; layout built from the frozen RTL d0c011b and the flow of commit 0e59019, which later commits rebuild bit for bit) and the project's own checks on the same layout, unless another run is named. Figures that rest on the SRAM's typical-only view are estimates.

| target | limit | measured | run |
|---|---|---|---|
| decisions bit-exact against the model | every beat | 12 of 12 testbench runs pass on the RTL, the synthesized and the routed netlist | route-6 sign-off (bench, gatesim) |
| throughput | 128/L = 16 cycles a block | 16.0 cycles at L = 8 (32.0 at L = 4) | bench `workload` |
| decision latency | 128/L + 16 = 32 cycles | 28 cycles (43 of 48 at L = 4) | bench `workload` |
| clk_core setup at SS, 740.7 ps, 22 ps uncertainty, 5% OCV | >= 0 | +20.6 ps (TT +157.0, FF +208.1) | route-6 sign-off |
| hold at SS and FF, 8 ps uncertainty | >= 0 | +7.9 ps (FF), +21.0 ps (SS) | route-6 sign-off |
| shift mode setup and hold | >= 0 | +580.0 ps, +7.9 ps | route-6 sign-off |
| every stage hands on met timing | setup >= 0 after each stage, hold >= 0 behind the tree | place +24.2, tree +20.0, route +16.1, ECO +16.1 ps; hold +10.0, +8.3, +8.3 ps | flow gate (runs/tree_stage_timing.rst) |
| global route before detailed routing | no overflow | 0 gcell edges over (66 on route-4) | route-6 (runs/global_route_overflow.rst) |
| running-best loop in one cycle | positive slack | +101.6 ps at SS | route-6 ECO stage report |
| clk_core insertion delay, flip-flops and SRAM clock pins | <= 380 ps | 243.7 ps at SS (estimate) | own clock check |
| clk_core skew, flip-flops and SRAM clock pins | <= 60 ps | 41.7 ps SS, 29.0 TT, 23.2 FF (estimate) | own clock check |
| clock-tree slew, every pin | <= 60 ps | 47.7 ps at SS | own clock check |
| port budgets (pix 300, rec 370, dec 335, AHB 1250 ps) | as stated | met | route-6 sign-off |
| SLVT share | <= 25% of cells | 16.65% | own Vt check |
| outline | rectangle 1.6:1 at 63%, 31,170 to 31,180 um2 | 223.344 x 139.59 um (31,176.6 um2), 1.600, 63.00% at the floorplan (69.7% routed) | sign-off goals, floorplan check |
| pin edges | west pix/rec, east dec, south AHB, scan, resets | 258 of 258 | own floorplan check |
| routing layers | signals M1 to M7, M8 and M9 power | no signal wire above M7; 0 router violations | route-6 sign-off |
| static IR drop, 2 mW for each SRAM | <= 3% | 1.02% (7.16 mV, estimate) | route-6 sign-off |
| power on the sustained workload at TT | as low as closes | 145.9 mW (estimate) | route-6 sign-off |
| DRC and LVS | clean | pass (65 of 322 windows; rules that stock blocks break are not judged) | route-6 sign-off |
| scan chains flush | all 16 | 16 of 16 | own scan check |
| control outputs known after reset (four-state) | never unknown | 0 unknown cycles, RTL and routed netlist | own reset check |
| coverage, mutants | 90%, 85% / 70% | 100% lines and branches; 30 of 30, 19 of 20 | route-6 sign-off |
| hand-off views equal to the committed ones | LEF and Liberty at SS, TT and FF | 4 of 4 | route-6 sign-off (rebuilt) |

Open and weak points:

- One control mutant survives: the reset term of the running-best load enable, inverted, changes nothing that the ports show (doc/plan.rst, section Verification). Rows of 1,024 and above are tested only at 16 blocks a row.
- The DRC deck judges only part of the die, and LVS traces metal to the cells' pins with the SRAMs as black boxes, since ASAP7 has no LVS deck.
- Power, IR drop, the SRAM paths and the views' SRAM arcs rest on the SRAM's typical-only view.
- The ECO stage changed nothing on route-6. It was seen to repair and route only in a scratch run with larger margins (runs/eco_stage.rst).
- The register file lies in the south-east corner rather than the south-west, and the window and pixel buffers are spread over the lanes. Each costs wire, not timing (doc/plan.rst, Floorplan and clocking).

## Release 1.1

Release 1.1 takes byte and halfword AHB transfers, so that one lambda entry can be written alone and masters that read in bytes or halfwords are served (doc/interface.rst, Transfer sizes and byte lanes). Nothing else at the ports changed. It was made as a functional ECO on release 1.0's final routed database (doc/plan.rst, Release 1.1 ECO; the change plan in doc/change_1_1.rst): the RTL and testbench changes are the patches eco/rtl.patch and eco/tb.patch, the changed registers' cones are copied from a synthesis of the patched RTL into the layout by script, and release 1.0's RTL, testbench, constraints and flow scripts are untouched, so `make flow` still rebuilds release 1.0 exactly. Its sign-off configuration is signoff/bp_search_eco1.toml, with release 1.0's limits and a frozen comparison against release 1.0's final layout.

![release 1.1 ECO](doc/layout_eco1.png)

The ECO layout eco1-1, new cells red and the places of removed cells blue, with the south-east corner enlarged below.

| figure | release 1.0 (route-6) | release 1.1 (eco1-1) |
|---|---|---|
| cells added, removed, resized, moved | | 418, 212, 0, 0 (goals: at most 800 added, 0 moved) |
| nets rerouted (sign-off's count) | | 1,047 (goal: at most 1,500) |
| frozen ports, pins, pin order, outline, placement, clock tree | | pass, with the 212 removed gates and the 4 new hclk sinks excepted |
| setup at SS, functional / scan shift | +20.6 / +580.0 ps | +20.6 / +578.7 ps |
| hold at FF, both modes | +7.9 ps | +7.9 ps |
| hclk setup at SS (AHB paths) | +853.0 ps | +830.5 ps |
| clk_core insertion, skew at SS | 243.7, 41.7 ps | 243.7, 41.7 ps |
| hclk insertion, skew at SS | 88.6, 2.4 ps | 90.6, 3.6 ps |
| power at TT, IR drop (estimates) | 145.9 mW, 1.02% | 146.0 mW, 1.02% |
| bench, coverage, mutants | 12 runs, 100%, 30/30 and 19/20 | 12 entries holding 15 runs, 100%, 30/30 and 19/20 |

Figures from the sign-off runs of both configurations and the own checks on both layouts (runs/eco1_1.rst); `make signoff` on a clean checkout of 8ce04bb rebuilt both layouts with the same DEF hashes, and its sign-offs and the release run matched the records (runs/release_1_1.rst). For the integrator nothing changed in the LEF (pins, shapes, obstructions); the AHB arcs moved by up to 49 ps and keep margins above 800 ps, scan chain 0 holds 398 flip-flops instead of 394, and the views are in views/release_1_1 (doc/integration.rst, Release 1.1).

Open and weak points of release 1.1:

- The change plan estimated about 300 added cells and 700 rerouted nets; the ECO added 418 cells and sign-off counts 1,047 nets (rewired, new and removed), both within the goals.
- The repair after the edits had nothing to repair, so the repair with every released cell held was not seen to act on this layout.
- The ECO's register comparison is exact for cones of up to 20 sources and sampled for the 4,062 larger ones; both equivalence proofs of the ECO netlist (against the resynthesized and against the patched RTL) passed.
- The testbench does not start a frame between two byte writes of LINE_BLOCKS, whose outcome the specification leaves to the half-written value, and its master never changes its address phase during the second ERROR cycle. Its power-up reset holds `hresetn` for 3 hclk edges, below the 4-cycle minimum (release 1.0's bench; the reset between folded runs meets the minimums).

## RTL freeze

The RTL is frozen at commit d0c011b. The outline is fixed with it: die 223.344 x 139.59 um (31,176.6 um2), core 222.264 x 138.51 um (30,785.8 um2), aspect 1.600, 63.00% starting utilization of the core counting standard cells and SRAMs. Later RTL changes need a reason from a report, a review finding or a failing test.

## Documents

| document | contents |
|---|---|
| doc/plan.rst | the specification: function, pipeline and latency, memories and window, clocks, floorplan and placement, sizes and margins, verification |
| doc/interface.rst | ports, registers, resets and their lengths, the decision beat, where requests meet |
| doc/integration.rst | what the chip integrator needs: the two instances, pins, supplies, clocks, resets, the write-back rule, the hand-off views and their figures |
| doc/design_review.rst | the review findings, their fixes and the runs that cover them, release 1.1's E1 to E8 included |
| views/ | the committed LEF abstract and Liberty timing models, compared with the built ones at every sign-off run; views/release_1_1 holds release 1.1's |
| runs/ | the run table (runs.csv), the sign-off record (signoff.csv) and the records of the runs that decided something |
| tools/README.rst | the synthesis, place-and-route, simulation and equivalence tools, their versions and the step each one runs |

## Building

The project needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD and OpenSTA, KLayout, Verilator, ImageMagick, Python 3.11 with pytest, the team's synthesis, place-and-route, simulation and equivalence tools (tools/README.rst), and the `signoff` command, which is the project's sign-off.

| command | what it does |
|---|---|
| `make test` | the test command: model unit tests, then every testbench run in the simulator |
| `make flow` | synthesis, floorplan, placement with scan stitching, clock tree, routing and the post-route ECO stage at full size |
| `make gds`, `make views` | the merged GDS, and the hand-off folder build/bp_search/views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, and the SDC of each mode at each corner, each read back in a plain OpenSTA session) |
| `make views-commit` | copies the built LEF and Liberty into views/ |
| `make images` | the routed picture, the unit picture and runs/unit_placement.rst |
| `make early` | `signoff run --early` on the placed design |
| `make flow-gate`, `make check-floorplan`, `make equiv` | the stage-by-stage timing gate, the floorplan check and equivalence of the ECO netlist with the RTL |
| `make ci` | what CI runs (`.ci/run` installs the packages and calls it) |
| `make signoff` | every stage from a clean checkout, the views, the full `signoff run` and the project's own checks |

`build/` holds every result and is never committed.

Earlier releases build from their own commits. `git checkout e3c7940 && make signoff` rebuilds release 1.0 and signs it off, and `git checkout 8ce04bb && make signoff` rebuilds release 1.0 and then release 1.1 as its ECO (`make eco1` at that commit builds release 1.1's layout alone). Since release 1.2, rtl/ and tb/ hold release 1.1's function, with the patches that release 1.1 kept in eco/ applied, and the ECO's files have left main.
