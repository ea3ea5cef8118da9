run,date,commit or netlist,stage reached,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,utilization_pct,note
grt-lanes8-stock,2026-12-25,"first netlist, LANES = 8",grt,-6.16,-145.34,,1663,,1155000,59.6,previous floorplan and flow; placed timing before any timing repair
grt-lanes4-stock,2026-12-25,276150b,grt,-0.24,-0.24,,0,,968000,55.2,"original floorplan and flow, no timing repair at placement"
place-repair-lanes4,2026-12-25,276150b,grt,0.93,0.00,,3,,,,"placement repair on the original floorplan; 2 tracks in the u channel, 1 at the west gap corner"
grt-lanes4-pin-edges,2026-12-25,276150b,grt,0.81,0.00,,2,,966000,55.1,"pin edges on gcells, west passage, two-wide rail stacks"
grt-trial-stock,2026-12-25,"re-pipelining trial, 52316 cells",grt,-1.71,-7.53,0.10,1638,,1076000,57.7,original floorplan and flow
grt-trial-west-passage,2026-12-25,"re-pipelining trial, 52316 cells",grt,0.42,0.00,,134,,,,114 tracks in the east die margin beside the south v row
grt-trial-side-passages,2026-12-25,"re-pipelining trial, 52316 cells",grt,0.58,0.00,,16,,,,v bank registers found in the u channel
grt-trial-fences,2026-12-25,"re-pipelining trial, 52316 cells",grt,0.49,0.00,,7,,,,bank fences 40 um deep; fences over whole channels overflowed 41443
grt-trial-west-gap,2026-12-25,"re-pipelining trial, 52316 cells",grt,0.94,0.00,,0,,1060000,57.4,"west gap 150 um, east gap 111 um"
grt-lanes4-final,2026-12-25,276150b,grt,0.39,0.00,0.10,1,,961000,55.0,final flow; the track is on Metal3 in the v channel; setup at global route +0.04
grt-lanes4-last-track,2026-12-25,276150b,grt,0.04,0.00,0.10,1,,1019000,56.4,"the track is the rail stack column under the VDD strap at 972.5 um; no grid or floorplan change held it off under stress, none kept"
cts-lanes4-plan,2026-12-25,276150b,grt,0.88,0.00,0.10,0,,1030181,56.7,"tree with a skew bound, port budgets read again after it, trunk rule on Metal4 and Metal5; clk 1.65 to 2.01 ns, skew 0.36 ns at the slow corner"
route-lanes4,2026-12-25,276150b,final,0.78,0.00,0.04,0,0,1030383,56.7,"rail topvia1 removed beside macro strap arrays; sign-off slack, electrical, clocks, placement, routing and antenna pass"
freeze-2562-gap150,2026-12-25,276150b,final,0.71,0.00,,3,0,1035000,51.9,"2,562 x 1,830 um at 6 threads; north bank row not flush with the core"
freeze-2566-gap150,2026-12-25,276150b,final,0.73,0.00,,12,0,1042000,51.8,"2,566.2 x 1,833 um at 6 threads; tightest area in the east logic"
freeze-2566-gap225,2026-12-25,b29352f,final,0.62,0.00,,0,0,1032000,51.6,"frozen outline, west gap 225 um, 8 threads; one Metal3 edge of the v channel over at the fifth congestion iteration, cleared by the sixth"
signoff-frozen,2026-12-25,"layout b29352f, configuration fab5dbb",sign-off,0.606,0.00,0.057,0,0,1032395,51.6,"SIGNOFF PASS in 18 minutes at 8 threads; extra DRC rules run apart; peak power 61.36 mW over the steady window"
signoff-stuck-cell,2026-12-25,"layout b29352f, configuration 7f1c160",sign-off,0.606,0.00,0.057,0,0,1032395,51.6,"SIGNOFF PASS in 20 minutes at 8 threads with the stuck-cell SRAM model and 12 bench runs; every recorded figure unchanged"
drc-extra-windows,2026-12-25,"layout b29352f, script 5d8901e",drc,,,,,0,,,"the kit's extra rule deck on ten windows with 50 um margins, 51 minutes at 8 jobs; stands in for the command's latch-up deck"
equiv-final,2026-12-25,"layout b29352f",equivalence,,,,,,,,"routed netlist proved equal to the RTL in 9 s at 8 threads; a netlist with one NAND2 made a NOR2 got no proof in 23 minutes and failed"
fill-widest-first,2026-12-25,"layout 7ef7580, configuration 9887351",sign-off,0.606,0.00,0.057,0,0,1032395,51.6,"fill widest first (171,068 fill cells for 577,741); SIGNOFF PASS with the extra DRC rules in, 37 minutes at 8 threads, latch-up deck 23 minutes"
signoff-clean-checkout,2026-12-25,b032c0c,sign-off,0.606,0.00,0.057,0,0,1032395,51.6,"make signoff from a clean checkout, 46 minutes at 8 threads; SIGNOFF PASS and every project check passed; all 123 figures as before"
bad-inputs,2026-12-25,"layout 7ef7580",own checks,,,,,,,,"each own check on a broken copy of its input: 9 of 9 failed on their faults in 3.5 minutes at 4 jobs of 2 threads; the step failed with one case left unbroken"
signoff-clean-checkout-2,2026-12-25,59426f5,sign-off,0.606,0.00,0.057,0,0,1032395,51.6,"make signoff from a clean checkout, 50 minutes at 8 threads; SIGNOFF PASS, every own check passed and 9 of 9 failed on their broken inputs; 122 of 123 figures as before, the other the bench run time"
em-pad-all,2026-12-25,"7ef7580, all 689 strong tree buffers padded 4 sites",route,0.651,0.00,0.048,1,0,,,"sign-off power, IR and slack only: VDD rail 29.1%, VSS 21.6% of the DC limit; one track over at the west gap and v channel corner after repair, not kept"
em-pad-upper,2026-12-25,"7ef7580, 283 strong buffers above the leaves padded 8 sites",route,0.342,0.00,0.058,1,0,,,"sign-off power, IR and slack only: VDD 19.2%, VSS 21.2%; same overflow, not kept"
em-pad-channels,2026-12-25,"7ef7580, 72 of those in the bank channels padded 8 sites",route,0.635,0.00,0.055,1,0,,,"sign-off power, IR and slack only: VDD 23.0%, VSS 21.3%; same overflow, not kept"
em-pad-shared-rail,2026-12-25,b95dfcd,route,0.604,0.00,0.057,0,0,,,"sign-off power, IR and slack only: 164 strong tree buffers sharing a VDD rail within 30 um padded 8 sites; VDD 21.1%, VSS 20.0%; IR 0.53%; kept"
release-1.0,2026-12-26,f40ba2b,sign-off,0.604,0.00,0.057,0,0,1040100,51.8,"make signoff from a clean checkout, 63 minutes at 8 threads, kit's extra DRC rules included; SIGNOFF PASS, every own check passed, 9 of 9 failed on their broken inputs; runs/signoff.csv recorded"
release-1.0-release-run,2026-12-26,f40ba2b,sign-off,0.604,0.00,0.057,0,0,1040100,51.8,"signoff run --release on the same checkout, 23 minutes at 6 threads; SIGNOFF PASS with nothing open (extra DRC rules left out by the release at this size)"
reset-rt1,2026-12-26,"f40ba2b + planned reset trees, buffer by level, 4 threads",grt,,,,1,,,,"recovery +4.31 ns func, +4.13 ns shift at global route; leaf nets up to 630 um; router's crosstalk estimate flags 20 tree nets at placement"
reset-rt2,2026-12-26,"rt1 with buffers sized by group span, 8 threads",grt,,,,1,,,,"crosstalk estimate flags 2 nets at global route, the root at 0.63 of the supply"
reset-rt3,2026-12-26,"rt2 with twice width and spacing on the upper nets",grt,,,,2,,,,"root no longer flagged; leaf and level-1 nets that cross a bank row still flagged"
reset-rt4,2026-12-26,"rt3 with groups on the two lowest levels split above 200 um",grt,,,,1,,,,"1,454 buffers; a level-1 net flagged at 0.71 at global route; not kept"
reset-rt5,2026-12-26,"rt4 with leaf nets left to the repairs, level 1 and up spaced",route,0.321,0.00,0.045,1,0,,,"sign-off slack only: recovery +3.63 ns; a leaf net into both sides of a bank row routed round the row with ten repair buffers; not kept"
reset-rt6,2026-12-26,"rt5 with leaf groups also split where their box crosses a macro",grt,,,,1,,,,"deepest pin 8 cells; 270 repair buffers on leaf nets; not kept"
reset-rt7,2026-12-26,"rt6 with every tree net dont_touch",grt,,,,3,,,,"no crosstalk flag at global route; spaced level-1 nets add 2 tracks of overflow at the east gap; not kept"
reset-rt8,2026-12-26,"rt7 with level-1 nets also on Metal4 and Metal5 (dd5e1a3)",route,0.400,0.00,0.054,1,0,,,"sign-off slack only: recovery +4.559 ns func, +4.458 ns shift; 1,287 tree cells, every reset pin 7 cells below the synchronizer; kept"
reset-rt0,2026-12-26,"f40ba2b flow without the reset tree, for comparison",grt,,,,0,,,,"the placer's reset buffers as in release 1.0; last global route without overflow"
reset-rt9,2026-12-26,"rt8 with the spacing rule from level 2 up only",route,0.370,0.00,0.058,0,0,,,"sign-off slack only: recovery +4.556 ns func, +4.456 ns shift; last global route without overflow; kept for release 1.0.1"
reset-rt10,2026-12-26,"rt8 without any spacing rule",grt,,,,0,,,,"last global route without overflow; upper nets without the rule; not kept"
release-1.0.1-rt8-layout,2026-12-26,34e6e7a,sign-off,0.400,0.00,0.054,1,0,1042790,51.9,"make signoff from a clean checkout, 61 minutes at 8 threads: SIGNOFF PASS, but 1 track of global-route overflow in the v strip of region 3 (R3) and the clock-tree check's broken input no longer applied; a release run failed only its record; superseded"
release-1.0.1,2026-12-26,"0736c15, and 3fe644e for the bad-inputs step",sign-off,0.370,0.00,0.058,0,0,1048573,52.0,"make signoff from a clean checkout, 62 minutes at 8 threads, kit's extra DRC rules included; SIGNOFF PASS, every own check passed, 9 of 9 failed on their broken inputs after 3fe644e; runs/signoff.csv recorded"
release-1.0.1-release-run,2026-12-26,3fe644e,sign-off,0.370,0.00,0.058,0,0,1048573,52.0,"signoff run --release on the same checkout, 20 minutes at 6 threads; SIGNOFF PASS with nothing open (extra DRC rules left out by the release at this size)"
spc8-first-pass-noslew,2026-12-26,3669b04,route,0.59,0.00,,0,0,1209000,50.3,"eight lanes on the provisional outline 2,695.2 x 1,925.28 um, before the data slew target; slack is the flow's at global route"
spc-slew-none,2026-12-26,3669b04,grt,0.72,0.00,,,,1049000,52.0,"four lanes with the gather's read limit at 7 threads, no data slew target; flow's estimate; not kept"
spc-slew-0.75,2026-12-26,3669b04,route,0.44,0.00,,1,0,1067000,52.4,"data slew target 0.75 ns: 237 flops sized up, over 52%; flow's slack at global route; not kept"
spc-slew-1.0,2026-12-26,3669b04,grt,0.94,0.00,,,,1045000,51.9,"data slew target 1.0 ns; flow's estimate at global route"
spc8-first-pass,2026-12-26,80a8df4,route,0.14,0.00,,0,0,1223000,50.6,"eight lanes on the provisional outline with the slew target; flow's slack after routing; the outline is derived from this pass"
spc8-east-gap-105,2026-12-26,"80a8df4, outline of 9ec26f3, east gap 105 um",grt,0.65,0.00,,1,,1224000,51.2,"fixed outline with a 105 um east gap: 1 track of Metal1 overflow at the west gap's corner with the v channel; not kept"
spc8-fixed,2026-12-26,"9ec26f3 without its column change",sign-off,0.756,0.00,,1,82,1227300,51.3,"fixed outline, east column off the sites: SIGNOFF FAIL on 82 NW.b1 markers beside the east column, 1 track of Metal1 overflow at the west gap; every other check passed"
spc-gather,2026-12-26,"80a8df4, again on 9ec26f3 and b937932",sign-off,0.911,0.00,0.059,2,0,1045142,51.9,"four lanes with the gather's read limit and the slew target, 7 threads: SIGNOFF PASS, extra DRC rules in, every own check passed, 10 of 10 failed on their broken inputs; the two later commits changed shared flow scripts, and the layout they rebuilt gave the sign-off a byte-identical DEF and the same figures; 2 gcells of 1-track Metal1 overflow at the west gap's mouth of the v channel (R3)"
spc8-grid,2026-12-26,9ec26f3,sign-off,0.484,0.00,0.044,0,8,1225925,51.3,"middle and east columns on the router's grid: no global-route overflow; SIGNOFF FAIL on 8 NW.b1 markers at the northern rows' bottom corners"
spc8-closure,2026-12-26,b937932,sign-off,0.482,0.00,0.054,1,0,1228775,51.3,"clear row 2 um past the banks' corners: SIGNOFF PASS, 29 passed, extra DRC rules in; every own check passed; the last global route leaves 1 track over at the middle column's east edge, which the first record of this run missed (R3)"
r101-grt,2026-12-26,3fe644e,grt,0.00,0.00,,0,,,,"release 1.0.1 laid out again to global route at 8 threads, for the comparison in run record Bank strip overflow after the gather change"
t1-channel-keepout,2026-12-26,"d74246b, soft keep-out over both channels' middles",grt,-0.13,-0.27,,3185,,,,"spc: the channels' logic moved into the gaps, 1,383 edges over; spc8 4 edges over; not kept"
t4-spc-grid,2026-12-26,"d74246b, spc's middle and east columns on the router's grid",route,0.62,0.00,,0,0,1058000,52.2,"spc: no overflow at the last route, utilization over 52%; skew 0.426 ns on the router's extraction; not kept"
t5-spc-strong-tree,2026-12-26,"d74246b, tree of sg13g2_buf_4, _8 and _16 only",route,0.83,0.00,,0,0,1060000,52.2,"spc: no overflow at the last route, utilization over 52%; skew 0.365 ns; not kept"
e1-spc8-strong-tree,2026-12-26,"d74246b, tree of sg13g2_buf_4, _8 and _16 only",route,0.344,0.00,0.039,0,0,1222000,51.2,"spc8: no overflow, insertion 0.41 ns lower, skew 0.489 against 0.514 ns on the router's extraction; sign-off setup and hold from --only slack; not kept, 0.14 ns of setup lost"
release-1.1-spc,2026-12-26,9e2cb04,sign-off,0.911,0.00,0.059,2,0,1045142,51.9,"clean checkout, make signoff --record with the extra DRC rules and then --release: SIGNOFF PASS both, every own check passed, 11 of 11 broken inputs failed; layout byte for byte that of run spc-gather; open: 2 edges over at the last global route (R3)"
release-1.1-spc8,2026-12-26,9e2cb04,sign-off,0.482,0.00,0.054,1,0,1228775,51.3,"clean checkout, make signoff --record with the extra DRC rules and then --release: SIGNOFF PASS both, every own check passed, 11 of 11 broken inputs failed, views named spc8; layout byte for byte that of run spc8-closure; open: 1 edge over at the last global route (R3)"
overflow-centred-columns-spc,2026-12-26,"64de5a7, middle and east columns centred on whole gcells",grt,,,,1,,1052003,52.06,spc: 1 edge 1 track over at the middle column's mouth of the v channel; not kept
overflow-centred-columns-spc8,2026-12-26,"64de5a7, middle and east columns centred on whole gcells",grt,,,,2,,1220646,51.17,spc8: 2 edges over in the gcell row of the south v row's pin edge; not kept
overflow-convert-fence-spc,2026-12-26,"64de5a7, conversion lanes fenced below the south v row",grt,0.76,,,0,,1052213,52.06,"spc: no overflow, over 52% by the repair's area; router's estimate of setup"
overflow-convert-fence-spc8,2026-12-26,"64de5a7, conversion lanes fenced below the south v row",grt,0.24,,,1,,1213045,51.02,"spc8: 1 edge 1 track over in the pin-edge row at the west gap, which holds a pair of core Metal5 straps"
overflow-fence-straps-spc8,2026-12-26,"64de5a7 with the fence and strap offset of e09722e",grt,0.68,,,0,,1230694,51.37,spc8: fence and Metal5 strap pairs clear of the pin-edge rows (offset 10.2 um); spc unchanged from overflow-convert-fence
overflow-fence-recovery-spc,2026-12-26,"64de5a7 with the layout scripts of 936d42d",route,0.40,,,0,0,1040291,51.80,"spc: area recovery after global routing with 0.3 ns of setup kept, 12,069 um2 off; router's estimate of setup"
overflow-fence-recovery-spc8,2026-12-26,"64de5a7 with the layout scripts of 936d42d",route,0.68,,,0,0,1230819,51.37,spc8: no recovery; router clean
release-1.2-spc,2026-12-26,cd8f19e,sign-off,0.188,0.00,0.040,0,0,1040290,51.8,"clean clone, make signoff --record with the extra DRC rules and then --release: SIGNOFF PASS both, every own check passed, 13 of 13 broken inputs failed; conversion fence and area recovery with 0.3 ns kept; layout that of run overflow-fence-recovery"
release-1.2-spc8,2026-12-26,cd8f19e,sign-off,0.443,0.00,0.031,0,0,1231236,51.4,"clean clone, make signoff --record with the extra DRC rules, again after the buf_4 spread and the clock-tree case's delay cell, then --release: SIGNOFF PASS both, every own check passed, 13 of 13 broken inputs failed, views named spc8; skew 0.482 ns"
eco1-trial-manhattan-spc,2026-12-26,"eco/eco1.tcl before 05975c3, distance along x and y",eco route,0.42,,0.06,,0,1043441,51.87,"spc: trial of the change in a scratch results folder, the change's own timing; 209 cells added, 120 resized, 80 moved; three result outputs at 52.1, 52.6 and 57.7 um, so the distance became a straight line"
eco1-trial-spc,2026-12-26,"eco/eco1.tcl of 05975c3 but for comments",eco route,0.424,0.00,0.053,,0,1043304,51.87,"spc: trial in a scratch results folder; sign-off slack, frozen, electrical and clocks only: 190 added, 139 resized, 99 moved, 673 nets rerouted, farthest port buffer 45.2 um"
eco1-first-make-spc,2026-12-26,3dd0039,sign-off,0.424,0.00,0.053,0,0,1043304,51.87,"make signoff --record in a copy of release 1.2's build: SIGNOFF PASS spc-eco1; make bist-power failed on the frozen start layout, two broken inputs not built; mended in 44c713c and fd94612, then every own check passed"
eco1-first-make-spc8,2026-12-26,3dd0039,sign-off,0.575,0.00,0.052,0,0,1233895,51.43,"make signoff --record: SIGNOFF PASS spc8-eco1; make bist-power failed as at spc, mended in 44c713c; 183 added, 107 resized, 97 moved, 753 nets rerouted"
release-1.3-spc,2026-12-26,012ac41,sign-off,0.424,0.00,0.053,0,0,1043304,51.87,"clean clone, make signoff --record with the extra DRC rules and then --release on spc-eco1: SIGNOFF PASS both, every own check passed, 14 of 14 broken inputs failed; engineering change 1 on release 1.2's layout, same layout as run eco1-first-make-spc"
release-1.3-spc8,2026-12-26,012ac41,sign-off,0.575,0.00,0.052,0,0,1233895,51.43,"clean clone, make signoff --record with the extra DRC rules and then --release on spc8-eco1: SIGNOFF PASS both, every own check passed, 14 of 14 broken inputs failed; same layout as run eco1-first-make-spc8"
stale16-dev-spc,2026-12-27,bc83fee,"change, sign-off (stopped in DRC)",0.42,,0.05,1,,1055690,52.14,"make signoff in a working build on the first stale-tag form (16-bit compares): last global route 1 edge 1 track over in the v channel above the middle column; 52.08% at global route; sign-off start setup +0.247 hold +0.048; the change added 164, resized 134, moved 114 (router figures); stopped during DRC"
stale16-dev-spc8,2026-12-27,bc83fee,"change, sign-off (stopped in DRC)",0.41,,0.07,0,,,,"as stale16-dev-spc: no overflow; sign-off start setup +0.761 hold +0.034; the change added 141, resized 274, moved 175 (router figures)"
recovery-keep-buffers-spc,2026-12-27,bc83fee with repair_timing -skip_buffer_removal in the area recovery,grt,0.39,,0.10,0,,1061422,52.26,"area recovery without buffer removal: overflow gone, but half the area kept; not kept"
recovery-0.35-spc,2026-12-27,"bc83fee, RECOVER_SETUP_MARGIN 0.35",grt,0.45,,0.10,1,,1061950,52.27,less recovery: the overflow stays; not kept
stale-sweep-spc,2026-12-27,"8b1e2b5 RTL, flow of 309b25e",change,0.42,,0.05,0,,1050935,52.04,"stale tags judged one slot a cycle: 51.98% at global route, 52.04% after the change (157 added, 136 resized, 123 moved); sign-off start setup +0.348 hold +0.042"
stale-sweep-spc8,2026-12-27,"8b1e2b5 RTL, flow of 309b25e",change,0.53,,0.05,0,,1228234,51.32,"51.26% at global route; the change added 175, resized 103, moved 103; sign-off start setup +0.637 hold +0.045"
recovery-0.25-spc,2026-12-27,"8b1e2b5 RTL, RECOVER_SETUP_MARGIN 0.25",grt,,,,0,,1047362,51.96,more recovery gains 888 um2; not kept
recovery-0.28-spc,2026-12-27,"8b1e2b5 RTL, RECOVER_SETUP_MARGIN 0.28",grt,,,,1,,1048464,51.98,1 edge 1 track over; not kept
tie-share-spc,2026-12-27,8b1e2b5 RTL with shared ties after the first global placement,place,,,,,,,,"354 ring and MBIST_CTRL ties shared, but the resize step then merged 25 instead of 378; a macro pins trial on the stale-sweep route layout lost its 896 shared ties again to repair_design; not kept"
port-places-spc,2026-12-27,9fa3842,change,0.43,,0.06,0,,1045084,51.91,"port buffers at their pins before the resize step: 51.87% at global route; the change added 35, resized 190, moved 164; sign-off start setup +0.248 hold +0.066"
port-places-spc8,2026-12-27,9fa3842,change,0.55,,0.06,0,,1228358,51.32,"51.29% at global route; the change added 40, resized 158, moved 157; sign-off start setup +0.205 hold +0.031"
release14-first-make-spc,2026-12-27,e25b3e2,sign-off,0.433,0.00,0.066,0,0,1045084,51.91,"clean clone, make signoff --record with the extra DRC rules: SIGNOFF PASS spc-eco1 with its goals; make bist-power failed on the run name, the broken clock-tree input was not built; mended in 3ac751c and 4ab0f22, then every own check passed and 14 of 14 broken inputs failed; --release passed"
release14-first-make-spc8,2026-12-27,e25b3e2,sign-off,0.610,0.00,0.057,0,0,1228358,51.32,"as release14-first-make-spc: SIGNOFF PASS spc8-eco1; make bist-power failed on the run name and make supply-em judged a cell-pin segment as a wire at 37.4%; mended in 3ac751c, then 24.2% and 12.2% at the worst wire and via; --release passed"
release-1.4-spc,2026-12-27,20e4fd3,sign-off,0.433,0.00,0.066,0,0,1045084,51.91,"clean clone, make signoff --record with the extra DRC rules in 72 minutes: SIGNOFF PASS spc-eco1 with its goals, every own check passed, 14 of 14 broken inputs failed; routed databases byte for byte those of release14-first-make-spc, on whose build --release passed"
release-1.4-spc8,2026-12-27,20e4fd3,sign-off,0.610,0.00,0.057,0,0,1228358,51.32,"as release-1.4-spc: SIGNOFF PASS spc8-eco1, every own check passed, 14 of 14 broken inputs failed; --release passed on the first run's build"
stale-equal-dev-spc,2026-12-27,"715a0d2 RTL, flow of release 1.4",change,0.461,,0.059,1,,1060300,52.24,"52.21% at global route, one edge one track over; post-CTS repair sized 3,800 cells for scan_en into chain 7; sign-off placement and slack only; not kept"
stale-equal-dev-spc8,2026-12-27,"715a0d2 RTL, flow of release 1.4",change,0.477,,0.067,1,,1231900,51.39,"51.36% at global route, one edge one track over; sign-off placement and slack only; not kept"
recovery-order-spc,2026-12-27,"715a0d2 RTL, recovery with -skip_size_down first",grt,0.35,,0.10,2,,1050182,52.02,buffer removal before sizing down; not kept
scan-bound-order-spc,2026-12-27,"715a0d2 RTL, scan_en bound 24 ns, recovery with -skip_size_down first",grt,0.40,,0.10,1,,1044762,51.90,"post-CTS repair found no setup miss; one edge at (741.6, 1058.4) over; not kept"
scan-bound-spc8,2026-12-27,"715a0d2 RTL, scan_en bound 24 ns",change,0.766,,0.050,0,,1216100,51.08,"51.05% at global route; sign-off placement and slack only; kept"
scan-bound-spc,2026-12-27,"715a0d2 RTL, scan_en bound 24 ns",change,0.40,,0.10,0,,1050570,52.03,"51.99% at global route; sign-off start setup +0.388 hold +0.037; over the 52% bar after the change; not kept"
scan-bound-recover-twice-spc,2026-12-27,"715a0d2 RTL, scan_en bound, recovery run twice",grt,0.41,,0.10,0,,1048460,51.98,the second recovery kept 402 resizes; not kept
scan-bound-recover-after-spc,2026-12-27,"715a0d2 RTL, scan_en bound, recovery then -skip_size_down",grt,0.40,,0.10,0,,1048520,51.98,the second recovery kept 89 resizes; not kept
window-only-bound-spc,2026-12-27,"window layer repair alone, scan_en bound",grt,0.36,,0.10,5,,1041073,51.82,"five edges over above the middle column's south v bank, four after a full global route; not kept"
window-only-bound-order-spc,2026-12-27,"window layer repair alone, scan_en bound, recovery with -skip_size_down first",grt,0.30,,0.10,2,,1042383,51.85,not kept
window-only-spc,2026-12-27,"window layer repair alone, flow of release 1.4",grt,0.40,,0.10,0,,1051183,52.04,not kept
window-only-spc8,2026-12-27,"window layer repair alone, flow of release 1.4",grt,,,,1,,1225289,51.26,not kept
macro-ties-spc,2026-12-27,"715a0d2 RTL, scan_en bound, shared memory ties",change,0.441,,0.047,0,,1038600,51.77,"51.74% at global route; 2,296 constant memory pins on 434 ties; sign-off placement, slack, electrical, routing and antenna passed; kept"
release15-first-make,2026-12-27,31b6439,sign-off,,,,0,,,,"clean clone, make signoff --record: the parasitics check failed at spc on the 434 shared tie nets, whose names held unescaped brackets; LVS passed; stopped during DRC, every check finished at spc8 passed; mended in 0b9f839"
release15-second-make-spc,2026-12-27,0b9f839,sign-off,0.441,0.00,0.047,0,0,1038617,51.77,"clean clone, make signoff --record with the extra DRC rules in 84 minutes: SIGNOFF PASS spc-eco1, every own check passed, 14 of 14 broken inputs failed; CI then failed the placed layout's floorplan check on the ties' supply pins, mended in 5f2109d; --release passed on this build once its record was committed (3e599ba)"
release15-second-make-spc8,2026-12-27,0b9f839,sign-off,0.766,0.00,0.050,0,0,1216098,51.08,"as release15-second-make-spc: SIGNOFF PASS spc8-eco1, every own check passed; --release failed the record check against release 1.4's record (setup moved 0.155 ns), then passed once this run's record was committed"
release-1.5-spc,2026-12-27,5f2109d,sign-off,0.441,0.00,0.047,0,0,1038617,51.77,"clean clone, make signoff --record with the extra DRC rules in 99 minutes: SIGNOFF PASS spc-eco1 with its goals, every own check passed, 14 of 14 broken inputs failed, record unchanged; --release passed on the earlier build; routed DEF byte for byte that of release15-second-make-spc, GDS apart from its date stamps"
release-1.5-spc8,2026-12-27,5f2109d,sign-off,0.766,0.00,0.050,0,0,1216098,51.08,"as release-1.5-spc: SIGNOFF PASS spc8-eco1, every own check passed, 14 of 14 broken inputs failed; --release passed on the earlier build; routed DEF byte for byte that of release15-second-make-spc8, GDS apart from its date stamps"
