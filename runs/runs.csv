run,commit,stage,cells,cell_area_um2,utilization,wns_ps,tns_ps,hold_wns_ps,overflow,drc,note
r01,b6ea47d,placement (not finished),101108,11809,,,,,,,synthesis over the 96000 ceiling; global placement stopped after 12 min
r02,97c7b2c,placement,93021,,0.552,-1907,-13560000,12,,,scan_en chain of 27 buffers; select C2 bank mux -969 ps
r03,70ad81b,placement,83946,11139,0.552,2.7,0,12.1,,,"placed timing met; scan_en tree, selector C2 and packer rework"
r04,aa35232,global route (stopped),112292,,,-447,-308004,-277,,,clock skew 511 ps; 10740 hold buffers; global route stopped after 65 min
r05,1602707,clock tree,113706,,,-145,-20181,3.6,,,hold met at SS TT FF with 7360 hold buffers; port skew 67.6 ps at FF on the chain-6 end
r06,53e417a,clock tree (older RTL),,,,,,1.7,,,chain ends moved: port-register skew 30.6 ps at SS
r07,d720dd8,final layout (route without ECO),107492,15088,0.552,-90.7,-15700,-127.5,0,247,whole sign-off FAIL: rtl ir drc slack clocks electrical; 11747 hold buffers; IR 4.48/4.94%; power 111.1 mW
r08,5145959,final layout (make signoff),101478,14634,0.552,-7.1,-19.6,-3.9,0,0,whole sign-off FAIL: routing (1 marker) electrical (358 slew pins at SS) and stale clocks rows; slack open; 6337 hold buffers; IR 2.89/1.84%; power 109.1 mW; 3 h 3 min and 20.0 GB
r11,c511332,final layout (make signoff),106001,15102,,-14.3,-57.8,2.6,0,0,whole sign-off FAIL: ir (VDD 3.08%) slack (setup -14.3 ps) electrical (21 slew pins at SS); hold routing DRC clean; 7052 hold buffers; power 109.6 mW; 4 h 11 min and 20.4 GB
r13,37a7d50,placement (grid analysis),,,,,,,,,PSM worst VDD 3.91% on r11 grid; 2.64% with M8 offset 4.8 um; VSS 2.29 to 2.28%
r14,ce97c7c,final layout (make signoff-frozen),107333,15192,,6.07,0,2.3,0,1,whole sign-off FAIL: routing and drc (1 M1 min-area stub from finishing) electrical (6 slew pins at SS) and two stale pending rows; setup and IR met; 8134 hold buffers; IR 1.58/1.60%; power 109.7 mW; 4 h 22 min and 21.0 GB
r15,984481e,final layout (make signoff-frozen),107690,15218,,6.12,0,-3.8,0,0,whole sign-off FAIL: slack (hold -3.8 ps at FF on dma_data[201]) electrical (5 slew pins at SS to 0.331 ns) and routing and drc only on the stub's stale pending rows; M1 stub gone; 11516 hold buffers; IR 1.58/1.60%; power 109.7 mW; 4 h 20 min and 20.9 GB
r15t,472b872,post-route and finishing on r15's route database (trial),,,,6.78,0,6.49,,0,sign-off slack passes and electrical is open (2 slew pins) on its final database: slew search at 288 ps and 15 ps more input hold; 2 slew pins at SS (414 and 358 ps) on nets the incremental global route detoured; 2985 hold buffers
r16,495b915,clock tree stage (analysis),,,,-0.18,,2.69,,,chain 6 ends on leaf 55 under a clock net routed round staging bank 0 (+14 ps at CTS to +63 ps final); chain ends now skip flops below a clock net that crosses a macro; trial CTS gives -1.6 ps at CTS and +15.2 ps on r14's final database for the new ends
r15t2,783e6ab,post-route and finishing on r15's route database (trial 2),,,,3.74,0,1.26,,0,sign-off slack and electrical pass every item on its final database (fail only on r15's pending rows): wires removed before the incremental global route; no slew pin at any corner; 2985 hold buffers
r17,b4222c1,final layout (make signoff-frozen),109422,15346,,2.35,0,2.25,0,0,whole sign-off FAIL: electrical open on 1 slew pin (_078732_/A 0.344 ns at SS) and slack only on r15's stale pending hold rows; every timing item passes; own port_skew passes (43.0 ps at SS); 13284 hold buffers; 4 h 8 min and 20.6 GB
r18,bde8bc3,finishing and sign-off on r17's post-route database,109422,15346,,2.35,0,2.25,0,0,SIGNOFF PASS for qtx (28 checks) with the pending list empty: finishing swapped the one slew driver to SLVT (same footprint); hold +2.25 ps at FF; IR 1.58/1.60%; power 109.8 mW; own checks pass
r19,15e50f8,ECO placement and route trials on r15's final database,,,,-71.2,,10.0,4833,,placement-estimate setup after ECO repair; incremental routes of the changed nets do not converge (87555 violations after the first detailed pass); whole-block global route overflows (4833 edges after two rounds) where 1231 new cells meet in one 20 um square; padding 4323; global placement of new cells -664.6 ps
r19d,81ab005,ECO placement trial on r15's final database: new cells start at dead gates,,,,-167.5,,10.0,3299,,2293 new cells started at the nearest free dead gate within 30 um; overflow 3299 edges after two rounds (4833 before) but setup after repair -167.5 ps; not kept
r20,57d483e,final layout (one make signoff-frozen from a clean export),109422,15346,,2.35,0,2.25,0,0,SIGNOFF PASS for qtx (28 checks) recorded with --record; final netlist and DEF equal to r18; every own check passes; make status 0; 4 h 7 min 52 s and 20.5 GB
r21,421a99c,ECO trials on r18's final database: gate-input rewiring and the frozen global route stage,,,,-25.4,,-17.3,0,,place-step setup after repair on placement estimates (B -24.3 E -25.4; as 57d483e -78.4); two-round probe 1097 edges (4874 before); full global route converges with 0 overflow; stage report after repair -310.2 setup -63.1 hold; detailed route 42203/17163/17311/12302/10943/10264 violations after six passes then stopped; no final database
r22,ca0863c,ECO placement density trials on r18's final database,,,,-59.8,,-131.8,0,,E (r21 placement) DR markers 84.6% in x 90-170 y 110-180 um where a 10 um square held 2990 signal pins (frozen max 1801); spreading to 1600 pins per square: place-step setup -54.3/-99.8/-84.9 (E -25.4); P2 global route stage setup -59.8 after repair and hold -131.8 on a rerouted staging clock net; P2 detailed route 39159/11904/12118 violations after three passes then stopped; no final database
r23,a3242d5,ECO trials on r18's final database: frozen clock routes kept and frozen cells held in the global route stage,,,,-6.7,,3.0,0,,D (P3 held): global route stage report setup -6.7 hold +3.0 ps with 698 hold buffers and 98.63% of frozen cells kept; C (P3 free): -82.6/-20.6 ps and 96.04% kept; detailed route 59674/29028/29452 violations (C) then stopped; F (P2 held) 59235 after one pass (r22 P2 without the clock routes 39159); derating M2-M4 (A) or a 30 um area budget (B) left the global route with overflow after 50 rounds; no final database
r24,104891a,"ECO trials on r18's final database: where the kept clock routes cost, and one ECO database through post-route, GDS and sign-off",,,,-124.47,,6.47,0,34771,"D's second-pass markers: 23078 on data nets in x 90-170 y 110-180 um (r22 P2: 8252); with clock wires kept the global route gives that area's data about a quarter fewer M4-M6 guide boxes; K1 (178 clock nets in crowded squares routed again) 67783 after pass 1; K0 (every clock net routed again, cells held) 40748 after pass 1 but stage report setup -1019 ps; run S (route and post-route stopped after three passes): post-route setup -124.47 ps at SS and hold +6.47 ps at FF, eco_kept 98.56% PASS, sign-off FAIL: equiv 315 registers and 507 macro inputs differ from the patched synthesis, gatesim 12 of 24 (every final-netlist run fails), lvs 403 shorts; e2 (refuted points copied whole, no net taken by value; committed): placed database passes equiv and rtl, gatesim 24 of 24, place-step setup -110.2 ps"
r25,9791bee,ECO on r18's final database with the three-bit outcome coding and cut nets: every stage to GDS and a full sign-off run,,,,-79.66,-1230,10.4,0,0,"eco_cones 345 changed points and 236 changed cut nets, 3420 cells copied (r24 8989); equiv on placed.odb PASS with 215 refuted points (229 registers and 10 loops before the loop search); place-step setup -17.3 ps (e2 -110.2); global route no overflow after 11 extra rounds; route stage detailed route 32296 after pass 1, 0 after 13; post-route reroute 0 after 13; eco_kept 99.08% PASS; sign-off FAIL 28 passed, only slack (setup -79.66 ps at SS, 38 endpoints, through the C3 saturation of the received count; TT +231.4, FF +301.9; hold +25.1/+23.7/+10.4 ps), IR 1.58%/1.60%, power 110.1 mW; patch with the count saturated in C2 (now in the repository): place-step setup +0.55 ps, equiv PASS with 223 refuted points, not routed"
r26,f1bc739,"frozen design on the RTL with the credit and start-order repair, stopped in post-route repair",83855,,,-40.31,-537.68,-72.57,0,,"synthesis 83855 cells; place setup +0.73 ps; cts 1069 delay cells, 6270 hold buffers; grt no overflow after 10 extra rounds, setup -57.82 ps, hold -79.03 ps at FF, 4593 hold buffers; route stage 28666 violations after pass 1, 0 after 12, setup -40.31 ps at SS and hold -72.57 ps at FF on its extraction (figures in the row); post-route repair 6545 hold buffers, reroute 4325 violations after pass 11 when stopped at 5 h 2 min; cause: top-tree leaf net of 140 um behind wire5689 in the east of the lower leg, 90.1 ps at FF extracted against 55.6 ps at SS estimated"
r27,aeb2e73,"clock tree with gate copies and balancing on global-route parasitics, on r26's placement; global route stage stopped in hold repair",,,,0.012,,-109.77,0,,"47 gate copies and 15 region buffers; 1160 clock delay cells; registers 588.4 to 642.2 ps at SS on global-route parasitics; port registers within 29.9 ps (SS) and 36.9 ps (FF) of the mean; global route no overflow; setup -150.18 ps repaired to +0.012 ps; hold 3897 endpoints before repair (worst -109.77 ps at SS), repair stalled at -64.82 ps on desc_data_q[40]; wns and hold columns are global-route estimates"
r28,c7e6ea1,"frozen design on r27's tree with hold repair using the hold delay cells; global route stage done, route stage stopped",,,,-27.72,-242.96,2.93,0,,"trials on placement estimates: BUFx2 only -57.68 ps after one pass, delay cells 3,829 cells and +10.03 ps; global route stage 6,786 s: no overflow, setup +0.012 ps after repair, hold 3,897 endpoints met at the 10 ps margin in two passes with 4,039 cells and no leftovers; stage report after reroute setup -27.72 ps at SS, hold +8.07/+5.36/+2.93 ps, 5 slew pins at SS (worst 415.6 ps); hybrid trial (hold on placement estimates then on global route) 14 min of hold repair but setup -90.48 ps; route stage stopped before it wrote a database"
r29,3af30c2,"frozen design on r28's global route database: route, post-route, hold fix, finishing, GDS and sign-off; the ECO to its detailed route",102623,14989,43.4,8.58,0,10.10,0,0,"route stage 2,692 s, 12 passes, setup -27.41 ps SS, hold -8.94 ps FF, 29 slew pins; post-route 3,138 s: 100 resized, 1,945 hold cells, reroute converged, setup +8.58 ps, hold -7.50 ps FF on pack.beats[176]_reg/SI; first sign-off (stopped after ir) failed only that endpoint (-3.79 TT, -6.85 FF); hold fix stage 1,412 s: 2 cells, hold +10.31 ps FF; SIGNOFF PASS for qtx (28 checks) recorded with --record; IR 1.75%/1.53%; port skew 21.6/28.6/35.3 ps; every own check passes; make status 0 in 8,989 s; ECO: equiv on placed passes, global route stage setup +0.36 ps hold +10.03 ps, detailed route stopped after 11 passes at 1,359 violations"
r30,70d2caa,"frozen design rebuilt with make from a clean clone on a new build machine, synthesis to GDS; sign-off not finished",83855,,,13.69,0,10.35,0,0,"make build/qtx/final.gds status 0 in 17,145 s; synthesis to clock tree equal to r26 and r27 (83,855 cells, place +0.731 ps, 1,160 clock delay cells, same arrivals); global route 1,439,269 um against r28's 1,441,673 um and repeatable here, so every later figure differs from r29; grt 3,929 hold cells and 4 leftovers, report setup -13.05 ps hold +1.62 ps FF; route 11 passes, extraction setup -46.20 ps hold -10.24 ps FF, 30 slew pins SS; post-route 2,440 hold cells, reroute 11 passes, setup +13.69 ps hold -9.20 ps FF; hold fix 2 cells; finishing one SLVT swap, 0 slew pins; final stage report setup +13.69/+204.12/+280.17 ps, hold +26.40/+20.39/+10.35 ps (wns and hold columns are that report, not sign-off); RTL own checks pass; make signoff stopped before either half ended"
r31,3451ad5,sign-off of r30's frozen layout (make signoff-frozen in r30's clone); the ECO's detailed route on it,102627,14993,43.4,13.69,0,10.03,0,0,"SIGNOFF PASS for qtx (28 checks) recorded with --record; setup +13.69/+198.12/+267.91 ps, hold +26.40/+20.52/+10.03 ps at SS/TT/FF in func and shift; IR 1.75%/1.53%; port skew 22.0/19.2/26.0 ps (own script 25.1/19.9/27.4 ps); SLVT 16.51%; 8 chains flushed; every own check and spoiled copy as expected; make status 0 in 8,136 s; ECO detailed route from r30's guided database: 32,660 violations after pass 1, 835 after pass 11 (831 in the channel between context banks 2 and 3), 379 after pass 17, 1,423 after pass 18, 162 after pass 25, 508 after pass 27, stopped at pass 28 without a routed database"
