run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
chan-cts-1,rpk_chan,cts,,,,,,,stock tree builder; mclk insertion 218 to 296 ps at SS against 220; not kept
chan-cts-2,rpk_chan,cts,198.3,0,4.4,,,3593,own four-stage tree with a gate copy per 24 registers; mclk 183 to 218 ps and 35 ps skew at SS; 1009 hold buffers
chan-shift-1,rpk_chan,cts,208.6,0,4.7,,,3592,shift hold -40.3 ps at FF from lclk 117 ps shallower than mclk; six delay cells on lclk and a shift hold session
chan-route-1,rpk_chan,final,211.2,0,2.9,0,0,3604,extracted func_f; global route 197.1/5.0 with no overflow; func_r 412.6/2.9 and shift 838.9/2.9; mclk 167 to 203 ps and 36 ps skew at SS
chan-route-2,rpk_chan,signoff,145.0,0,6.1,0,0,3680,leaves limited to 30 um and hold margin 8 ps; clock slew 60.1 to 21.8 ps at TT; mclk 166 to 194 ps and 27 ps skew at SS; sign-off fails only mutants and record
chan-synth-1,rpk_chan,synth,,,,,,2896,BASE_CANDIDATES 1/2/3 gave 9401/13532/16586 cells in a first Yosys mapping; 3 chosen; ORFS synthesis 18802 cells and 4945 flops
chan-place-1,rpk_chan,place,224.1,0,,,,3344,func_f lclk +224.1 and mclk +243.4 ps at SS; func_r +595.7 and +439.4; 54.6% placed for 58% after the tree
top-place-1,rpk_top,place,-6.8,-6.75,,0,,4360,die 384.91 x 250.02 um; func_f lclk -6.8 ps on ord_ready and mclk +307.3; func_r +463.2 and +544.9; overflow from a scratch global route
chan-signoff-1,rpk_chan,signoff,145.0,0,6.1,0,0,3650,SIGNOFF PASS; 27 checks passed; power 4.71 mW; figures recorded in runs/signoff.csv
top-place-2,rpk_top,place,11.2,0,,0,,4400,lclk reset synchronizers east; chains stitched; func_f lclk +11.2 and mclk +113.3 ps at SS; func_r +581.8 and +350.9
top-cts-1,rpk_top,cts,15.4,0,7.8,,,,own trees; partition pins 343 to 345 ps; top registers 526.7 to 568.3 ps; macros 24 to 32 ps before their partitions; 786 + 49 hold buffers; shift +313.5/+8.0
top-grt-1,rpk_top,grt,11.7,0,8.0,0,,,global route and repair; 0 overflow (19.1% usage) after 11 extra router iterations
top-route-1,rpk_top,route,,,,,1940,,detailed route stopped after pass 4; a run to the end had 639 markers after 14 passes
top-signoff-1,rpk_top,signoff,-53.0,-1803,-160.2,0,180,4730,first whole sign-off: fails equiv rtl routing ir drc lvs slack clocks electrical; sdc open as a tool limit; IR 7.67%; power 262.5 mW
chan-signoff-2,rpk_chan,signoff,145.8,0,6.1,0,0,3693,SIGNOFF PASS; core 79.920 x 79.920 um at 58.3% utilization; power 4.69 mW; figures recorded in runs/signoff.csv
top-grid-1,rpk_top,grt,-375.6,-38246.9,-120.2,0,,,M6 every 4.32 um and M7 every 5.4 um; 29 overflow rounds and 972698 um of wire at global route; stopped in hold repair (769 endpoints); IR trials 7.64% to 1.75%
top-route-2,rpk_top,final,-13.3,-23.3,4.2,0,969,66530,frozen RTL and resized partition; clock nets as clocks; pclk delay chain (shift hold +4.2 ps); ECO from -52.2 ps; markers at the lookup mux root south of its blockage; lclk sinks to 639.8 ps
top-signoff-2,rpk_top,signoff,-13.3,-23.3,3.6,0,86,4826,"18 checks pass; equiv rtl clocks electrical now pass; structure fails on scan_out port buffers (fixed in stitch.tcl, not rebuilt); 969 router markers, 71 shorts, IR 2.75%/7.36%"
top-grid-2,rpk_top,grid,,,,,,,"trials on top-signoff-2 cells: partition-edge rows blocked on the band side, M6 offset 5.72 um, macro M5 0.216 um every 1.8 um; IR 2.14% VDD and 2.09% VSS against 2.75% and 7.36% (solve only; sign-off not run on it)"
top-place-3,rpk_top,place,0.1,,,,,,lookup blockage from the cone after the first placement (10 um margin); cone 18.9 pins/um2 at most and 0 bins over 24 (32.0 and 23 before); strips removed and loose cells held for the placement with timing (GPL-0305 four times); repair from -496.1 ps
top-cts-3,rpk_top,grt,-37.1,-378.4,8.0,0,,,tree along the north partitions edge with drop buffers; H-tree and top trees on M6-M7 to their leaf buffers; partition pins 375.0 to 421.8 ps routed; top lclk registers mean 598.5 and latest 631.5 ps at SS
top-route-3,rpk_top,final,-89.0,-6487.7,4.2,0,1,,"main route of the top-place-3 placement: 14 markers (commit 2b03eeb) and 16 (commit 4286538) after five passes against 1455 in top-route-2; routed func_f SS -126.6 ps; ECO func_f step +21.9 ps estimated; ECO route 1 marker; final func_f SS -89.0 ps on the u_read lane_select fan-out, hold +4.2 ps in every mode"
top-signoff-3,rpk_top,signoff,-89.0,-6487.7,4.2,0,0,5244,19 checks pass; structure ir drc pass (rows removed); lvs 1 short; routing 1 short and 10 rail shorts to obstructions; slack electrical clocks on the u_read lane_select fan-out; levels on the partition report predating commit 1bdbb91; IR 2.16%/2.10%; power 263.56 mW; flat skew 42.6/62.5 ps; insertion 639.9/603.4 ps; scan passes
chan-signoff-3,rpk_chan,signoff,145.8,0,,0,0,3693,"SIGNOFF PASS 27 checks on the RTL of commit 1bdbb91 (partition layout unchanged); make check-layout passes, shared IR 2.408% VDD and 2.331% VSS"
top-grid-3,rpk_top,grid,,,,,,,partitions one row clear of their strips; 17 rows on block edges cut before the grid and 76 taps removed (commit f94d2dc); a first try that cut the rails after pdngen lost their M1-M2 via arrays (PSM-0039 on 165 cells)
top-place-4,rpk_top,place,0.6,,,,,,balanced buffer tree at each of the 16 lane selects' 256 loads; worst lane select path at placement +186.8 ps against +55.3 ps in top-place-3
top-route-4,rpk_top,eco,-100.0,-551.4,5.4,0,4202,,global route 0 overflow 1005800 um; top lclk registers 727.6 ps mean at SS at global route (598.5 in top-cts-3) from detoured tree nets; main route 9 markers; ECO func_f SS -100.0 ps on u_chan4/sts_ready and shift FF hold -13.3 ps; ECO route stalled at 4202 markers (3431 in the east end); stopped without a final database; a macro tap trim inside the func_f step broke its timing and was taken out (commit 5e4e1c1)
top-shift-1,rpk_top,analysis,,,-33.7,,,,flat shift hold on top-signoff-3: lclk and mclk partition pins within -10.9 to +6.6 ps in shift at SS; 5% OCV on the unshared top trees exceeds the partition's 28.8 ps window; fix belongs in the partition or a shared shift tree
top-groute-1,rpk_top,grt,-10.1,-35.3,7.9,0,,,tree nets routed alone globally and in detail ahead of the rest (commit 2a33aa6); tree guides within 1.5 um of their span; top lclk registers 550.2 ps mean at SS against 727.6 in top-route-4; repair from -344.0 ps; trials as committed (772.3 ps) and CUGR (47277 overflow) not kept
chan-signoff-4,rpk_chan,signoff,143.9,0,0.3,0,0,3700,SIGNOFF PASS 27 checks; shift clocks per pin with 70 ps of hold uncertainty between them (commit 3ee02a9); 90 hold buffers; shift hold +0.3 ps at FF
top-route-5,rpk_top,final,-57.1,-963.2,5.5,0,774,,build of commit 6cbd08c on chan-signoff-4: tree routed first; grt -8.8 ps; main route 40 markers; ECO estimate +29.1 ps; ECO route stalled at 774 markers at the east end's channel mouths (x 360-380 um); final func_f SS -57.1 ps on 31 endpoints; a trial keeping Vt swaps' wires (commit d90047c) ended at 1343 markers and was reverted
top-signoff-4,rpk_top,signoff,-57.1,-963.2,5.5,0,0,5363,"SIGNOFF FAIL with 22 checks passing, drc among them; lvs clocks routing levels find nothing (pending rows removed); slack electrical open; sdc open as a tool limit on the AXI budgets only; flat hold -11.0 ps on column 2's macro write pins; insertion 673.5/604.4 ps; partition shift hold passes"
top-eco-1,rpk_top,eco,-29.6,-368.9,5.5,,0,,ECO route trials on top-route-5 after its repair steps: east-end wires taken off routed to 0 markers in 8 passes (-44.7 ps) where the committed route stalled at 774 (-57.1); a second repair round on those wires estimated +32.3 and routed to -29.6 (east end again) or -39.7 ps (changed nets only); the estimate lost 62 to 74 ps on every route
top-route-6,rpk_top,final,-36.8,-414.7,6.1,0,0,,build of commits 493818d to 1a6db05 on chan-signoff-4: macro chains with BUFx12f feeds and drivers routed with the tree; top lclk registers a delay cell early; ECO route with the east end taken off routed to 0 markers; a second ECO round stood at 2213 markers and was left out; final func_f SS -36.8 ps on 40 endpoints; 11 slew pins
top-signoff-5,rpk_top,signoff,-36.8,-414.8,-12.7,0,0,5415,SIGNOFF OPEN with 26 checks passing and none failing (drc routing lvs clocks levels pass); open slack (setup -36.8 ps and shift SS hold -12.7 ps on scan_in[15]) electrical (11 pins) sdc (tool AXI) record; flat insertion 581.4/558.8 ps passes; write clocks up to 20.2 ps late; flat FF hold -4.2 ps on 174 macro write pins
top-eco-2,rpk_top,eco,-42.3,-331.8,14.0,,0,,ECO of commit efd28b6 on build 8's route: hold aimed at 15 ps (2411 delay cells) and 6 detoured loads split; routed to 0 markers; func_f SS -42.3 ps on 22 endpoints against +30.3 estimated; FF hold +14.0 ps; 5 slew pins; shift SS hold cause found: generated clocks lack source latency through ICGs held by test_mode (flow +33.4 ps against sign-off -12.7 ps)
top-route-7,rpk_top,final,-45.0,-710.6,12.5,0,0,,build 9 of commit 0159050 from the tree stage on: macro clocks aimed 50 ps early; hold repairs aim at 18/15 ps (3117 hold buffers at the tree); ECO shift_slow step with the generated clocks' source latency; long slew nets buffered halfway (36 loads); ECO route 0 markers; final func_f SS -45.0 ps on 36 endpoints; 1 slew pin
top-signoff-6,rpk_top,signoff,-45.0,-697.5,12.5,0,0,5573,SIGNOFF OPEN with 26 checks passing and none failing (drc routing lvs clocks levels pass); open slack (setup -45.0 ps and output setup -11.3 ps on ord_ready) electrical (1 pin) sdc (tool AXI) record; shift SS hold passes; check-insertion passes (write clocks 4.8 to 38.8 ps early); flat FF hold on macro write pins +6.2 ps; flat AXI hold -0.9 ps
top-axi-1,rpk_top,trial,,,,,,,AXI hold budget counted from the partitions' mean register arrival (partition_insertion_short 85 ps in a copy of the SDC): 5165 hold buffers at the tree stage against 3285 and 1904 of them in the port strips; flat gap 24.1 ps on ch1_rdata[54]; not adopted since the SDC moves the placement
top-route-8,rpk_top,final,-56.4,-807.8,15.8,0,0,,build 10 from the tree on (tree of commit 84b831b; ECO of commit 92c1f78) on build 9's placement: launchers of the longest paths clocked 38.9 to 47.9 ps early; grt -18.5 ps; main route 2 markers and -96.2 ps (window -60.0 against -74.5); ECO estimate -9.3 ps with the window paths above +30; ECO route 0 markers; final func_f SS -56.4 ps on 29 endpoints; 22 slew pins; tried and not kept: order pins at the north end (-98.8 ps at the tree stage) and two trimming schemes for the early groups
top-signoff-7,rpk_top,signoff,-56.4,-807.8,15.8,0,0,5585,SIGNOFF OPEN with 26 checks passing and none failing (drc routing lvs clocks levels pass); open slack (setup -56.4 ps; ord_ready passes) electrical (22 pins) sdc (tool AXI) record; check-insertion passes (lclk skew 74.8 ps); flat AXI hold -1.6 ps and order port setup -9.5 ps; not kept as the project's layout
top-eco-3,rpk_top,final,-1.9,-1.9,15.0,0,0,,build 12 (ECO of commit aa39c8d on build 10's route): the func_f step estimates changed nets at 1.3 times the kit's wire R and C (routed 1.22 times the estimate on build 10; 1.36 in u_status); every session scaled was tried first and stopped at the func_r judge (-53.7 to -66.7 ps on false u_cpl misses); ECO route 0 markers; 55 slew pins in the judge; build 13 with buffers halfway along 27 long input port wires came to -11.8 ps and +0.8 ps FF hold and was not kept
top-signoff-8,rpk_top,signoff,-1.9,-1.9,15.0,0,0,5596,SIGNOFF OPEN with 26 checks passing and none failing (drc routing lvs clocks levels pass); open slack (setup -1.9 ps on 1 endpoint; ord_ready passes) electrical (28 pins at SS and 44 at FF) sdc (tool AXI) record; check-insertion check-scan check-layout pass; flat AXI hold -1.6 ps; order ports pass flat
chan-signoff-5,rpk_chan,signoff,143.9,0,0.3,0,0,,SIGNOFF PASS with 27 checks passing in the clean build of commit aa39c8d (build 11); the partition's layout and views are the same files as build 9's and its sign-off figures equal build 9's
top-signoff-9,rpk_top,signoff,-1.9,-1.9,15.0,0,0,5596,clean build of commit aa39c8d (build 11; make signoff from an empty build folder; the top's sign-off on eight jobs): SIGNOFF OPEN with 26 checks passing and none failing; every figure equal to top-signoff-8's (same layout files); own checks not rerun
top-eco-4,rpk_top,final,1.6,0,15.8,0,0,,build 15 (ECO of commit 204b813 on build 11's main route): nets of more than 24 loads with a load over 200 ps split into groups of at most 16 (84 nets; 413 buffers); slew repair again after repair_timing; partitions' AXI input pins aimed at 30 ps of hold (572 delay cells); first round routed to +1.7 ps and 12 slew pins (55 in top-eco-3); second round (slew step on extracted wires; 5% margin; route of 20 nets; 0 markers) to +1.6 ps and 0 slew pins; with no margin one pin came out at 322.2 ps
top-signoff-10,rpk_top,signoff,1.6,0,15.8,0,0,5690,trial build 15 signed off against the pending list of commit 204b813: SIGNOFF FAIL only because slack and electrical passed under their pending rows (nothing else failed); sdc open (tool; same six AXI items) and record open; make check-flat-timing PASS (setup +1.6 ps; AXI input hold +5.2 ps at FF; order port setup +23.9 ps); other own checks not run on build 15
release-1.0,rpk_chan,signoff,143.9,0,0.3,0,0,3699,release run (build 14; make signoff from an empty build folder on commit a50f718's files; figures recorded with --record): SIGNOFF PASS with 26 checks passing; the partition's layout is build 11's
release-1.0,rpk_top,signoff,1.6,0,15.8,0,0,5690,release run (build 14): SIGNOFF OPEN with 28 checks passing; open sdc only (tool; same six AXI items; make check-flat-timing stands in and passes); every own check passes; final database the same file as trial build 15's
sdc-retry-1,rpk_top,signoff,,,,,,,signoff 1.6d with --only sdc on the release layout (build 14) at commit 08c511e: SIGNOFF PARTIAL; the same six AXI items fail as in every sign-off since top-signoff-3 ([0.11; 0.694] ns in func_f against min at most 0 and max at least 0.5); the pending row stays a tool row
release-1.0-repeat,rpk_chan,signoff,143.9,0,0.3,0,0,3699,"make signoff once, without a restart, in a clean clone of commit f93b51c with an empty build folder (build 16): SIGNOFF PASS with 27 checks passing, the record check among them; every database and view the same file as the release's"
release-1.0-repeat,rpk_top,signoff,1.6,0,15.8,0,0,5690,"same run: SIGNOFF OPEN with 29 checks passing (record among them); open sdc only (tool; same six AXI items); every own check passes; every database the same file as the release's, each GDS differing only in its date records"
eco-trial-1,rpk_top,eco route,-185.4,,-2.4,,0,,"release 1.1 patch, repair and route tried on build 20's routed top before the release's ECO (5_route.odb), not the final database: 48 changed and 4 new registers by SAT, 204 cells added, 382 swept, 303 repair buffers; 665 nets routed in 24 min, 0 markers; func_f setup -185.4 ps into u_apb/snapshot[3] against -96.2 ps before the patch, hold -2.4 ps against +6.5; a second round on extracted wires followed"
eco-1,rpk_top,eco route,1.6,0,8.4,,0,,"release 1.1's ECO on build 20's release 1.0 final (judged equal to the release's figures): 48 changed and 4 new registers, 204 cells added, 383 swept, 404 repair buffers, 767 nets routed; first route -61.8 ps setup (stale_any into snapshot[3]) and -2.7 ps hold; second round 1 threshold swap and 6 hold buffers, 15 nets routed; every mode met at SS and FF, worst slew 319.0 ps as released; sign-off not yet run"
eco-1,rpk_top_eco,signoff,1.6,0,8.5,0,0,5715,"signoff 1.6d whole with --record on the ECO's layout: SIGNOFF FAIL, 28 passed; sdc (the release's tool limit, rpk_top_eco:sdc) and levels (partition GDS streamed again after its sign-off; passes alone after the partition's sign-off was rerun); every own check passes"
eco-2,rpk_top_eco,eco route,138.7,0,-26.9,0,80,,"release 1.1's ECO with the APB reset mend on build 22's release 1.0 final (its figures the release's): 6 new and 51 changed registers, 216 cells added, 392 swept, 409 repair buffers; patch estimate after repair +138.7 ps setup and -26.9 ps hold at SS before the second round; global route 0 overflow; detailed route of 782 nets stuck at 80 markers (M2 beside the APB's lclk side, the north strip above the partitions, the west edge); ripping the 61 marker nets gave 80 again; stopped"
top-signoff-5,rpk_top,signoff,1.6,0,15.8,0,0,5690,"signoff 1.6d whole, without --record, on build 22's release 1.0 top under the per-item tool rows: SIGNOFF OPEN, 29 passed, open sdc alone on its six AXI items (input_delay and output_delay in each mode), each matched by its own row; record, levels and goals pass"
eco-3,rpk_top_eco,eco route,98.5,0,-26.9,0,55,,"eco-2 with the north strip blocked for new cells and changed nets and two free sites beside each new cell: 216 cells added, 392 swept, 818 changed nets; patch estimate after repair +98.5 ps setup at SS (-3202 ps before repair); detailed route stuck at 55 markers (about 30 on M2 beside the APB's lclk side, about 20 in the macro rows that the nets now cross); stopped"
eco-4,rpk_top_eco,eco route,98.5,0,-26.9,0,55,,"eco-3 with the detailed route given 64 iterations in place of 8: 55 markers from iteration 5 to the end, through the raised marker costs and the whole-worker rip-ups (each under a second); the same places as eco-3; no routed database; the third attempt to miss a clean route within one router session"
eco-5,rpk_top_eco,eco route,-471.0,-4318.0,8.2,0,0,,"eco-4 with the route stage writing its database with markers: first round 55 markers (as eco-4), second round 0 markers after 3 iterations in a new router session; func_f and func_r setup -471.0 ps at SS on the 32 snapshot to apb_prdata paths (1,000 ps maximum delay), whose nets between the partitions' channels took three times their length with the north strip closed to them; 114 slew pins over the limit; judges stopped the flow"
eco-6,rpk_top_eco,signoff,1.6,0,8.4,0,0,,"eco-5 with the north strip's tracks open to the changed nets and the second round's route taking up the first round's markers: 66 markers after the first round, 0 after the second; every mode met at SS and FF, no slew pin over its limit; signoff 1.6d whole with --record: SIGNOFF FAIL, 27 passed, frozen and goals failing on one released cell (u_status/_20225_) that the repair sized up and the legalizer moved four sites; sdc open on its six AXI items, the sustained-output goal open on its row"
eco-7,rpk_top_eco,signoff,1.6,0,8.3,0,0,5719,"eco-6 with the repair's legalizer holding every cell of the first round's database at its origin and the two cells sized up past their room put back on their own footprints at SLVT: second round's route 0 markers; signoff 1.6d whole with --record: SIGNOFF OPEN, 28 passed, open sdc (its six AXI items, each on its tool row) and goals (the sustained-output goal, on its row); 629 cells added, 392 removed, 0 moved, 1,197 nets rerouted; kept as release 1.1's layout"
