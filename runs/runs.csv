run,id,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2
search-pipe-default-price,module,synthesis,,,,,,44503,6059.6
search-pipe-price-0.3,module,synthesis,,,,,,47227,6319.8
lanes8,9708c79e,synthesis,,,,,,80843,12126.6
lanes4,b249dcf5,synthesis,,,,,,61036,9485.0
place-0,not kept,placement,9.7,0.0,7.3,,,84976,13817.0
place-1,41a0e365,placement,7.4,0.0,7.5,42,,85799,13918.2
cts-0,not kept,clock tree,4.5,0.0,10.0,,,91457,14547.8
cts-1,1e307e9f,clock tree,0.2,0.0,10.0,,,92560,14577.2
route-1,302236e6,routing,9.0,0.0,9.3,68,0,97002,15167.9
cts-2,3e55fe26,clock tree,-40.1,-9114.0,1.4,,,94614,14650.8
route-2,e399591f,routing,9.9,0.0,7.7,57,0,100415,15482.9
route-2b,not kept,routing,-1.6,-1.6,7.1,,0,99067,
cts-3,4219f978,clock tree,-2.1,-42.3,10.0,,,92079,14553.1
route-3,64a9a651,routing,15.2,0.0,7.1,78,0,100066,15595.3
signoff-route3,7c6221a2,sign-off,21.6,0.0,7.8,,0,100066,15595.3
cts-4,12ecb8e7,clock tree,-38.3,-10362.7,1.2,,,92252,14489.2
route-4,288594d8,routing,13.2,0.0,6.4,66,0,98229,15323.5
signoff-route4,288594d8,sign-off,17.2,0.0,6.6,66,0,98229,15323.5
signoff-clean,288594d8,sign-off (make signoff on a clean checkout at ca31ebc),17.2,0.0,6.6,66,0,98229,15323.5
cts-5b,not kept,clock tree,-11.6,-484.6,10.0,,,92044,14612.3
cts-5c,not kept,clock tree,-5.5,-438.9,10.0,,,,14725.7
cts-5d,not kept,clock tree,-9.2,-862.2,10.0,,,,14637.8
place-5,d1450a2,placement,24.2,0.0,7.3,,,85189,13846.0
cts-5,d1450a2,clock tree,3.2,0.0,10.0,,,94252,14820.8
route-5a,not kept,routing,14.8,0.0,7.0,7,0,,16154.8
route-5b,not kept,routing,24.6,0.0,8.9,24,0,,15992.4
route-5c,not kept,routing,16.9,0.0,7.7,16,0,,15520.3
route-5,d1450a2,routing,9.6,0.0,8.8,0,0,99137,15439.1
eco-5,d1450a2,ECO,9.6,0.0,8.8,0,0,99137,15439.1
place-6,0e59019,placement,24.2,0.0,7.4,,,84891,13827.0
cts-6,0e59019,clock tree,20.0,0.0,10.0,,,97314,15329.5
route-6a,not kept,routing,13.5,0.0,8.6,4,0,,15395.5
route-6,0e59019,routing,16.1,0.0,8.3,0,0,98808,15386.0
eco-6,0e59019,ECO,16.1,0.0,8.3,0,0,98808,15386.0
signoff-route6,0e59019,sign-off (recorded at 18c9bb4),20.6,0.0,7.9,0,0,98808,15386.0
release-1.0,e3c7940,sign-off --release (clean checkout),20.6,0.0,7.9,0,0,98808,15386.0
signoff-closing,60bdc72,make signoff (clean checkout),20.6,0.0,7.9,0,0,98808,15386.0
eco1-1-edit,86ea7ce,ECO edit (release 1.1),16.1,0.0,8.3,0,0,99014,15398.4
eco1-1,86ea7ce,ECO repair (release 1.1),16.1,0.0,8.3,0,0,99014,15398.4
signoff-eco1-1,86ea7ce,sign-off release 1.1 (recorded),20.6,0.0,7.9,0,0,99014,15398.4
signoff-1.1,8ce04bb,make signoff release 1.1 (clean checkout),20.6,0.0,7.9,0,0,99014,15398.4
release-1.1,8ce04bb,sign-off --release release 1.1 (clean checkout),20.6,0.0,7.9,0,0,99014,15398.4
signoff-1.1-closing,3f330c6,make signoff both releases (clean checkout),20.6,0.0,7.9,0,0,99014,15398.4
power-base,98f2603,power check on release 1.1 (eco1-1),16.1,0.0,8.3,0,0,99014,15398.4
fp-0,not kept,ECO (floorplan trial: no new regions; also pw-0),15.8,0.0,9.5,0,0,96175,15135.9
fp-1,not kept,ECO (floorplan trial: window band and fill-buffer regions),4.7,0.0,8.0,0,0,99632,15444.8
fp-2,not kept,ECO (floorplan trial: lower band and SRAM write strip),18.8,0.0,9.3,0,0,100549,15417.8
fp-3,not kept,ECO (floorplan trial: fill-buffer region alone),14.6,0.0,9.2,0,0,103711,15806.8
fp-4,not kept,global route failed (floorplan trial: window registers alone),,,,,,,
pw-1,not kept,ECO (LVT clock tree),12.2,0.0,8.3,0,0,100152,15532.6
pw-2,not kept,ECO (LVT clock tree and BUFx12f roots),13.7,0.0,8.7,0,0,97480,15240.0
pw-3,not kept,ECO (builder-balanced SRAM gates and leakage recovery),10.0,0.0,8.7,0,0,97206,15238.6
pw-4,not kept,ECO (pw-3 with larger clusters),10.0,0.0,9.2,0,0,96966,15238.9
pw-5,not kept,ECO (pw-3 with hold 6 ps behind the tree),10.0,0.0,7.4,0,0,94158,14917.7
pw-6,not kept,ECO (pw-5 with density 0.80),10.0,0.0,7.4,0,0,97573,15293.6
pw-7,not kept,ECO (pw-5 with tree repair price 5),10.0,0.0,7.2,0,0,93780,14870.2
pw-8,not kept,ECO (pw-5 with LVT BUFx16f roots and 5 ps recovery margin),4.9,0.0,8.8,0,0,96566,15124.7
pw-9,0891b8c,ECO (release 1.2 layout),10.0,0.0,6.5,0,0,95209,15052.9
pw-10,not kept,ECO (pw-9 with placement repair price 0.3),10.0,0.0,6.9,0,0,98344,15370.3
signoff-1.2,0891b8c,sign-off release 1.2 (recorded),11.4,0.0,6.0,0,0,95209,15052.9
signoff-1.2-clean,4f08e37,make signoff release 1.2 (clean checkout; SIGNOFF OPEN on the power goal),11.4,0.0,6.0,0,0,95209,15052.9
release-1.2,4f08e37,sign-off --release release 1.2 (clean checkout; SIGNOFF FAIL on the power goal),11.4,0.0,6.0,0,0,95209,15052.9
signoff-1.2-closing,e2ff839,make signoff release 1.2 (clean checkout; SIGNOFF OPEN on the power goal),11.4,0.0,6.0,0,0,95209,15052.9
pw13-0,4f08e37,ECO (release 1.2 layout; power baseline of release 1.3),10.0,0.0,6.5,0,0,95209,15052.9
pw13-1,d806990,ECO (window ring and column-sum lanes; release 1.3 layout),0.7,0.0,8.4,0,0,95761,15215.6
pw13-2,not kept,ECO (pw13-1 with the lanes' first stage clocked late; clock skew 90.2 ps),8.8,0.0,8.6,0,0,91167,14786.5
signoff-1.3,741f06c,sign-off release 1.3 (recorded; goals failed only on the pending row that the figure cleared),5.0,0.0,7.9,0,0,95761,15215.6
signoff-1.3-clean,fbd70da,make signoff release 1.3 (clean checkout; SIGNOFF PASS; own checks pass),5.0,0.0,7.9,0,0,95761,15215.6
release-1.3,fbd70da,sign-off --release release 1.3 (clean checkout; SIGNOFF PASS; 8 of 8 faults caught),5.0,0.0,7.9,0,0,95761,15215.6
speed-baseline,fbd70da,sign-off timing of release 1.3's layout at 689.7 ps (1221 endpoints miss),-46.0,-31490.0,7.9,0,0,95761,15215.6
pw14-0,not kept,ECO at 689.7 ps (release 1.3 RTL; sign-off setup +3.2 ps; power about 48.9 mW outside the SRAMs),0.4,0.0,8.7,0,0,103365,16040.6
pw14-1,not kept,ECO at 689.7 ps (fill-buffer gates off pix_valid and SRAM clock buffers; power 48.87 and 52.38 mW over both goals),0.2,0.0,6.8,0,0,99636,15696.8
pw14-2,not kept,ECO at 740.7 ps (pw14-1's changes for the 1.35 GHz grade alone; tree slew 66.0 ps over 60),9.9,0.0,7.2,0,0,99503,15555.3
pw14-3,not kept,ECO at 689.7 ps (lanes' first stage clocked late and finer leakage recovery; signed off; flow gate failed at -2.9 ps after routing),0.5,0.0,8.5,0,0,100349,15761.7
pw14-4,386b399,ECO at 689.7 ps (routing repairs on extracted wires; release 1.4 layout),2.4,0.0,8.0,0,0,98744,15634.2
signoff-1.4,82d8f75,sign-off release 1.4 at 1.35 GHz (recorded; SIGNOFF PASS; own checks pass),56.6,0.0,7.7,0,0,98744,15634.2
signoff-1.4-fast,82d8f75,sign-off release 1.4 at 1.45 GHz (recorded; SIGNOFF PASS),5.6,0.0,7.7,0,0,98744,15634.2
signoff-1.4-clean,1aefe65,make signoff release 1.4 at both grades (clean checkout; SIGNOFF PASS twice; own checks pass),5.6,0.0,7.7,0,0,98744,15634.2
release-1.4,1aefe65,sign-off --release release 1.4 at both grades (clean checkout; SIGNOFF PASS twice; 9 of 9 faults caught),5.6,0.0,7.7,0,0,98744,15634.2
eb15-1,not kept,ECO at 689.7 ps (spares and chains by gate before placement; 214 scan-in hold buffers; tree slew 64.4 ps over 60),6.7,0.0,6.6,0,0,98802,15986.4
eb15-2,not kept,ECO at 689.7 ps (chains made only after placement; tree wire rule),0.5,0.0,9.5,0,0,96695,15602.4
eb15-3,not kept,ECO at 689.7 ps (tree wire of at most 45 um; tree slew 36.8 ps; 48.95 and 52.48 mW over both goals),3.1,0.0,7.8,0,0,93236,15207.8
eb15-4,not kept,ECO at 689.7 ps (lockup latches between gates; 92 scan-in hold buffers; 49.92 and 53.52 mW),4.5,0.0,7.9,0,0,95869,15557.3
eb15-5,not kept,ECO at 689.7 ps (spares beside the SRAM row; gate orders shortened),3.1,0.0,7.3,0,0,93516,15297.0
eb15-6,not kept,ECO at 689.7 ps (chains ordered again after the timing-driven placement),1.9,0.0,11.0,0,0,101838,16209.4
eb15-7,not kept,ECO at 689.7 ps (tree buffers sized up to a 50 ps aim in place of the wire rule; 48.79 and 52.30 mW),2.3,0.0,9.8,0,0,95330,15446.8
eb15-9,not kept,ECO at 689.7 ps (placer's chains by location; chains by gate once placed; no slew aim),4.3,0.0,8.0,0,0,98475,15699.6
eb15-10,not kept,clock tree (a latch on steps of up to 210 um; -365 ps before repair),7.1,0.0,6.6,,,98733,15832.1
eb15-11,not kept,route (chains by gate for the placer as well),3.2,0.0,10.6,0,,104175,16390.5
eb15-12,not kept,ECO at 689.7 ps (latches on steps of at most 40 um; leakage recovery kept no swap above 30 ps; SLVT 27.45%),0.5,0.0,8.2,0,0,92978,15230.7
eb15-13,not kept,route (repair behind the tree gives spare slack to area and power),1.7,0.0,7.6,0,,95703,15500.1
eb15-12b,a765d49,ECO at 689.7 ps (eb15-12 with the leakage recovery floor mended; release 1.5 layout; 47.70 and 51.12 mW),0.0,0.0,8.2,0,0,92978,15230.7
signoff-1.5,15f9ae8,sign-off release 1.5 at 1.35 GHz (recorded; SIGNOFF PASS; eb15-12b),54.3,0.0,8.5,0,0,92978,15230.7
signoff-1.5-fast,15f9ae8,sign-off release 1.5 at 1.45 GHz (recorded; SIGNOFF PASS; eb15-12b),3.3,0.0,8.5,0,0,92978,15230.7
signoff-1.5-clean,33facef,make signoff release 1.5 at both grades (clean checkout; SIGNOFF PASS twice; own checks pass; 54 min),3.3,0.0,8.5,0,0,92978,15230.7
release-1.5-disk,33facef,sign-off --release release 1.5 at 1.35 GHz (clean checkout; SIGNOFF FAIL on faults alone: disk full while copying the project),54.3,0.0,8.5,0,0,92978,15230.7
release-1.5,33facef,sign-off --release release 1.5 at both grades (clean checkout; SIGNOFF PASS twice; 10 of 10 faults caught),3.3,0.0,8.5,0,0,92978,15230.7
id-try,not kept,metal-only ECO on eb15-12b (first change file; 85 nets; 15 slew misses on the ID select),0.0,0.0,8.2,,0,92978,15230.7
id-1,411c04d,metal-only ECO on eb15-12b (release 1.6 layout; ID select buffered; 87 nets; DEF b52d0c6c78df2054),0.0,0.0,8.2,,0,92978,15230.7
trial-1.6,not kept,metal revision trial on id-1 (ID[7:0] 0x02 by two tie straps; 4 nets; frozen check passes),0.0,0.0,8.2,,0,92978,15230.7
signoff-1.6,a2d9579,sign-off release 1.6 at 1.35 GHz (recorded; SIGNOFF FAIL on design (15 bench runs) and faults (three rtl/ patches not reaching the patched copies); id-1),54.3,0.0,8.5,0,0,92978,15230.7
signoff-1.6-fast,c03ba22,sign-off release 1.6 at 1.45 GHz (recorded; SIGNOFF PASS; id-1; 92.07 and 51.13 mW),3.3,0.0,8.5,0,0,92978,15230.7
faults-1.6,ed044b7,sign-off faults alone at 1.35 GHz (5 of 5 planted faults caught once rtl/ patches rebuild the patched copies),54.3,0.0,8.5,0,0,92978,15230.7
signoff-1.6-clean,f261b9b,make signoff release 1.6 at both grades (clean checkout; SIGNOFF PASS twice; frozen 5 of 5; own checks pass; base and ID DEF hashes rebuilt; 53 min),3.3,0.0,8.5,0,0,92978,15230.7
release-1.6,f261b9b,sign-off --release release 1.6 at both grades (clean checkout; SIGNOFF PASS twice; 11 of 11 faults caught),3.3,0.0,8.5,0,0,92978,15230.7
baseline-1.7,not kept,clock tree on release 1.5's placement with the repair records (DEF identical to release 1.5's stage; -267.9 ps before repair at slot 0's write gate; 43,915 and 3,086 cells changed),3.0,0.0,6.0,,,91784,15132.6
r17-0,not kept,clock tree (gates at their loads; release 1.5's repair; -13.7 ps before repair; 51,517 cells changed),7.6,0.0,6.1,,,94905,15429.9
t17-A,not kept,clock tree on r17-0's placement (whole-block repair at the default price; 32,026 cells changed),3.1,0.0,6.2,,,91200,14894.9
t17-B,not kept,clock tree on r17-0's placement (few-cell repair; 834 cells changed; stage hands on a miss),-1.7,,6.2,,,89796,14784.3
t17-C,not kept,clock tree on r17-0's placement (few-cell repair at 5% area per 1% period; 822 cells),-1.7,,,,,89789,14784.6
t17-D,not kept,clock tree on r17-0's placement (few-cell repair at 10% area per 1% period; 836 cells),-2.8,,,,,89782,14784.7
t17-F,not kept,clock tree on r17-0's placement (whole-block repair without buffer removal; 16,090 cells),4.4,0.0,,,,91098,15115.9
t17-G,not kept,clock tree on r17-0's placement (few-cell then whole-block repair; 7,453 cells),3.8,0.0,,,,91002,14892.4
t17-K15,not kept,clock tree (placement repaired 15 ps above the clock; few-cell repair; -7.6 ps before repair; 551 cells),5.0,0.0,,,,90463,14893.1
t17-K25,not kept,clock tree (placement repaired 25 ps above the clock; few-cell repair; +3.4 ps before repair; 320 cells),8.3,0.0,,,,90731,14949.5
r17-1,not kept,ECO at 689.7 ps (gates at loads; 25 ps placement margin; few-cell repair behind the tree; sign-off at 1.45 GHz -0.4 ps on pix_data[14]),1.9,0.0,7.7,0,0,91354,15007.2
r17-2,not kept,ECO at 689.7 ps (straps locked; ECO 3 ps margin; a gate enable behind an ICGx8DC -28.1 ps before repair; tree stage -13.6 ps fails the flow gate),0.8,0.0,8.7,0,0,93449,15199.8
r17-3,1b52229,ECO at 689.7 ps (DC clock gates barred; +5.0 ps before repair; 305 and 3,055 cells changed; sign-off 1.45 GHz +11.1 ps 90.46 mW; 1.35 GHz 86.74 mW),9.0,0.0,6.7,0,0,91810,14998.0
release18-a,not kept,ECO at 689.7 ps (BASE_RELEASE 0x18 on r17-3's flow; scan_out[15] -81.6 ps at placement; tree stage -31.5 ps fails the flow gate),3.7,0.0,9.2,0,0,96747,15544.9
staggered-a,not kept,ECO at 689.7 ps (spare grid staggered on r17-3's flow),3.0,0.0,9.2,0,0,91841,14954.0
r17-4,not kept,ECO at 689.7 ps (chains grown from both ends; hold repair behind the tree without margin; 2,799 hold buffers),3.3,0.0,7.1,0,0,91787,15069.2
r17-5,not kept,ECO at 689.7 ps (chains grown from both ends; the routing stage's repair sized 7,626 cells on global routes),3.3,0.0,10.5,0,0,92081,15088.9
r17-6,c58ceb7,ECO at 689.7 ps (few-cell repair on global routes; release 1.7 layout; +1.7 ps before the tree's repair; 117 and 3,279 cells changed; DEF 504987adb0875483),3.4,0.0,9.7,0,0,92163,14989.8
release18,c58ceb7,ECO at 689.7 ps (repeatability build: BASE_RELEASE 0x18; +182.0 um2; 46.87 mW outside the SRAMs at 1.35 GHz),3.2,0.0,8.9,0,0,94344,15171.8
spares-staggered,c58ceb7,ECO at 689.7 ps (repeatability build: spare grid's odd rows offset by half its pitch; -43.1 um2; 45.41 mW outside the SRAMs at 1.35 GHz),6.6,0.0,7.4,0,0,91615,14946.7
t17-E1,not kept,ECO at 689.7 ps (placement repair without rebuilt logic; the release18 build left the tree at -6.6 ps and stopped in leakage recovery),3.3,0.0,8.8,0,0,92308,14934.2
t17-E2,not kept,clock tree (placement margin 15 ps; the release18 build left the tree stage at -8.8 ps; placements 14240.0 and 14372.8 um2),3.3,0.0,,,,,14758.4
trial-1.7,not kept,metal revision trial on r17-6 (METAL_REVISION 0x01 by one strap; 2 nets; frozen check 5 of 5; reads 0x4250_1701; M1 to M3 and V1 to V2 differ),3.4,0.0,9.7,,0,92163,14989.8
signoff-1.7,839e7aa,sign-off release 1.7 at 1.35 GHz (recorded; SIGNOFF PASS; r17-6; 86.62 and 46.16 mW; mutants 30 of 30 and 20 of 20),56.9,0.0,7.0,0,0,92163,14989.8
signoff-1.7-fast,839e7aa,sign-off release 1.7 at 1.45 GHz (recorded; SIGNOFF PASS; r17-6; 90.34 and 49.42 mW),5.9,0.0,7.0,0,0,92163,14989.8
signoff-1.7-clean,a5f6901,make signoff release 1.7 at both grades (clean checkout; SIGNOFF PASS twice; own checks pass; DEF hash rebuilt; 62 min),5.9,0.0,7.0,0,0,92163,14989.8
release-1.7,a5f6901,sign-off --release release 1.7 at both grades (clean checkout; SIGNOFF PASS twice; 12 of 12 faults caught),5.9,0.0,7.0,0,0,92163,14989.8
ci-1.7,a5f6901,.ci/run on a clean checkout with an empty HOME (passed; 11 min),3.4,0.0,9.7,0,0,92163,14989.8
c1,not kept,ECO at 689.7 ps (compact outline 200.988 um; release 1.7's settings with the pins; density 0.80; placed +33.1 ps; tree -1.0 ps before repair; 8 gcell edges over adjusted capacity with free tracks),3.3,0.0,9.1,0,0,91567,14906.8
c2,not kept,ECO at 689.7 ps (c1 with the hold cells; 1296 hold cells changed against 3164; south pins out of order; sign-off at 1.35 GHz skew 58.6 ps),3.1,0.0,8.9,0,0,90317,14777.0
c3,not kept,ECO at 689.7 ps (skew bound 30 ps; slew aim 45 ps; south pins in order; skew 30.5 ps routed; recovery rounds from 30 ps undone whole; SLVT 21.95%),10.0,0.0,7.4,0,0,90092,14782.9
c4,not kept,ECO at 689.7 ps (BUFx24 tree buffers given twins; own clock check fails: slew 108.7 ps and skew 65.6 ps),3.1,0.0,7.1,0,0,90109,14789.1
c6,compact layout,ECO at 689.7 ps (recovery margin 5 ps; SLVT 14.33%; release 1.8 compact derivative; DEF f18688989a139b89),5.0,0.0,7.4,0,0,90092,14782.9
c6-hold-buffers,not kept,ECO at 689.7 ps (c6 without the hold cells; 3396 hold buffers; 1640 cells and 158.1 um2 more),5.0,0.0,8.0,0,0,91732,14941.0
signoff-1.8-compact,recorded,sign-off compact derivative at 1.35 GHz (c6; SIGNOFF PASS; 85.45 and 45.00 mW; skew 39.4 ps; IR 0.78%),57.6,0.0,7.0,0,0,90092,14782.9
signoff-1.8-compact-fast,recorded,sign-off compact derivative at 1.45 GHz (c6; SIGNOFF PASS; 89.09 and 48.18 mW; IR 0.84%),6.6,0.0,7.0,0,0,90092,14782.9
signoff-1.8-release,b0bec45,make signoff SIGNOFF_FLAGS=--release on a clean checkout (both layouts rebuilt with their DEF hashes; bp_search_fast and both compact configurations SIGNOFF PASS; bp_search failed the spare_cell_moved fault alone: the copy lacked the placement DEF; own checks pass on both; 111 min),5.9,0.0,7.0,0,0,92163,14989.8
ci-1.8,b0bec45,.ci/run on a clean checkout with an empty HOME (passed; both layouts; 16 min; ccda96c had failed at make equiv),5.0,0.0,7.4,0,0,90092,14782.9
release-1.8,53a6b89,sign-off --release release 1.7's layout at 1.35 GHz after the fault's needs were mended (clean checkout; SIGNOFF PASS; 12 of 12 faults caught; 26 min),56.9,0.0,7.0,0,0,92163,14989.8
ci-1.8-record,614f2e5,.ci/run on a clean checkout with an empty HOME (passed; both layouts; 16 min),5.0,0.0,7.4,0,0,90092,14782.9
gate-no-dec-valid-budget,041e7d3,make flow flow-gate on a working copy without dec_valid's output delays (release 1.7's layout; gate FAIL naming dec_valid as intended),3.3,0.0,10.6,0,0,,
ci-gate-outputs,041e7d3,.ci/run on a clean checkout with an empty HOME (passed; both layouts; flow gate PASS on both; 15 min),5.0,0.0,7.4,0,0,90092,14782.9
signoff-gate-outputs,041e7d3,make signoff (both layouts rebuilt from an empty build folder; four configurations SIGNOFF PASS; own checks PASS; release hash PASS),56.9,0.0,7.0,0,0,92163,14989.8
