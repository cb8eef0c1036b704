date,level,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,note
2026-12-22,xp_cache,cts,68.5,0.0,7.5,,,3828.1,die shortened to 220.32 um; east pins at the north-east corner (runs/xp_cache_shortened.rst)
2026-12-22,xp_cache,cts,62.0,0.0,6.5,,,3819.6,third column leaves its free slot at the gap; east pins at mid height
2026-12-22,field_search,global route,11.0,0.0,9.2,0,,660.2,SRAMs on an early branch; 980 hold buffers (runs/sram_clocking.rst)
2026-12-22,field_search,global route,23.7,0.0,10.0,0,,651.0,SRAMs on the register tree; 897 hold buffers; kept
2026-12-22,xp_cache,global route,60.6,0.0,10.3,105,,3853.6,placement density 0.60 (runs/xp_cache_congestion.rst)
2026-12-22,xp_cache,global route,62.6,0.0,10.0,53,,3933.8,placement density 0.45
2026-12-22,xp_cache,global route,47.9,0.0,10.1,25,,3922.4,placement density 0.50
2026-12-22,xp_cache,global route,30.0,0.0,10.5,28,,3879.9,placement density 0.50 with one site of padding
2026-12-22,xp_cache,global route,42.9,0.0,10.6,0,,3907.3,placement density 0.55; SRAMs on an early branch; 540 hold buffers; kept
2026-12-22,xp_cache,global route,35.5,0.0,10.2,0,,3883.2,placement density 0.55; SRAMs on the register tree; 572 hold buffers
2026-12-22,field_search,routed,30.7,0.0,9.4,0,0,651.0,flow's final report; views written from this database (runs/partitions_routed.rst)
2026-12-22,xp_cache,routed,51.5,0.0,9.6,0,0,3907.3,flow's final report; views written from this database
2026-12-22,field_search,sign-off,34.7,0.0,9.3,0,0,651.0,FAIL structure (test_mode unread) and record; listed under allow (runs/field_search_signoff.rst)
2026-12-22,xp_cache,sign-off,52.9,0.0,9.5,0,0,3907.3,FAIL mutants 73% and record (runs/xp_cache_signoff.rst)
2026-12-22,field_search,sign-off,34.7,0.0,9.3,0,0,651.0,recorded; FAIL bench races (bench changed during the run) and what follows from it
2026-12-22,field_search,routed,21.4,0.0,8.5,0,0,641.3,rebuilt for the new RTL (field commands finish through a reset); 661 hold buffers
2026-12-22,xp_cache,global route,31.6,0.0,10.3,4,,3877.1,rebuilt for the new RTL (pointers cleared at a commit); density 0.55 overflows again (runs/xp_cache_congestion.rst)
2026-12-22,xp_cache,global route,67.5,0.0,10.7,0,,3893.0,density 0.50; seeds 2 and 3 also without overflow (45.0 and 54.5 ps); kept
2026-12-22,xp_cache,global route,40.3,0.0,10.5,0,,3869.0,density 0.55 with a 4.32 um row halo in x; tightest area 114%
2026-12-22,xp_cache,routed,74.4,0.0,6.3,0,0,3893.0,density 0.50; views written from this database
2026-12-22,field_search,sign-off,24.7,0.0,7.9,0,0,641.3,recorded; FAIL mutants 83.3% (25 of 30); every layout and timing check passes (runs/field_search_signoff.rst)
2026-12-22,acl_classifier,routed,13.3,0.0,2.0,,0,3915.8,previous partition views; M8 and M9 at 10.8 um; IR 2.12% on VDD and 2.20% on VSS (runs/acl_classifier_ir.rst)
2026-12-22,acl_classifier,routed,5.1,0.0,7.6,11,0,3935.3,M8 and M9 at 5.4 um; IR 1.45% on VDD and 1.36% on VSS at 200 mW
2026-12-22,acl_classifier,routed,-47.7,-938.1,8.8,0,0,3997.6,final partition views; AXI tree 155 ps against 365 ps for clk (runs/acl_classifier_timing.rst)
2026-12-22,acl_classifier,routed,7.7,0.0,6.9,2,0,3800.4,AXI clock delayed to the core registers' mean; sign-off -3.6 ps on rst_n to the east strip
2026-12-22,acl_classifier,routed,2.7,0.0,6.8,0,0,3818.2,repair with a 15 ps setup margin; dropped
2026-12-22,acl_classifier,routed,-1.2,-1.2,6.2,0,0,3834.7,reset inverter copied for the east strip
2026-12-22,acl_classifier,routed,21.4,0.0,8.4,0,0,3843.0,rst_n held to M6 and M7; kept; sign-off timing 16.5 ps setup and 8.9 ps hold
2026-12-22,xp_cache,sign-off,75.2,0.0,6.1,0,0,3893.0,recorded; only the stale pending row for mutants failed; row removed (runs/xp_cache_signoff.rst)
2026-12-22,xp_cache,sign-off,75.2,0.0,6.1,0,0,3893.0,make signoff-xp_cache: SIGNOFF PASS (28 passed)
2026-12-22,field_search,sign-off,24.7,0.0,7.9,0,0,651.0,make signoff from a clean checkout of 483e738: SIGNOFF PASS (runs/release_signoff.rst)
2026-12-22,xp_cache,sign-off,75.2,0.0,6.1,0,0,3893.0,make signoff from a clean checkout of 483e738: SIGNOFF PASS (runs/release_signoff.rst)
2026-12-22,acl_classifier,sign-off,16.5,0.0,8.9,0,0,3843.0,make signoff from a clean checkout of 483e738: SIGNOFF PASS (runs/release_signoff.rst)
2026-12-22,field_search,sign-off,22.9,0.0,7.8,0,0,632.9,make signoff --record at 1cd0d07 (chains by clock leaf): SIGNOFF PASS (runs/hold_buffers.rst)
2026-12-22,xp_cache,sign-off,72.3,0.0,10.5,0,0,3851.9,make signoff --record at 1cd0d07 (chains by clock leaf): SIGNOFF PASS
2026-12-22,acl_classifier,sign-off,30.1,0.0,10.0,0,0,3650.4,make signoff --record at 1cd0d07 (chains by clock leaf): SIGNOFF PASS; flat +32.9/+7.8 ps
2026-12-23,field_search,sign-off,22.9,0.0,7.8,0,0,632.9,make signoff --release from a clean clone of eed43c5: SIGNOFF PASS (runs/release_signoff.rst)
2026-12-23,xp_cache,sign-off,72.3,0.0,10.5,0,0,3851.9,make signoff --release from a clean clone of eed43c5: SIGNOFF PASS (runs/release_signoff.rst)
2026-12-23,acl_classifier,sign-off,30.1,0.0,10.0,0,0,3650.4,make signoff --release from a clean clone of eed43c5: SIGNOFF PASS; flat +32.9/+7.8 ps (runs/release_signoff.rst)
2026-12-23,field_search,sign-off,22.9,0.0,7.8,0,0,632.9,make signoff --release from a clean clone of 79770ca (release 1.1): SIGNOFF PASS (runs/acl_classifier_eco1.rst)
2026-12-23,xp_cache,sign-off,72.3,0.0,10.5,0,0,3851.9,make signoff --release from a clean clone of 79770ca (release 1.1): SIGNOFF PASS
2026-12-23,acl_classifier,sign-off,30.1,0.0,10.0,0,0,3650.4,make signoff --release from a clean clone of 79770ca (release 1.1): SIGNOFF PASS; flat +32.9/+7.8 ps
2026-12-23,acl_classifier_eco1,sign-off,26.8,0.0,10.0,0,0,3655.9,make signoff --release from a clean clone of 79770ca: SIGNOFF PASS; 98 cells added, 24 removed, 202 nets rerouted; flat +31.0/+7.8 ps
2026-12-23,field_search_eco2,sign-off,23.3,0.0,9.1,0,0,632.9,release 1.2 power recovery: 3027 swaps to RVT; own leakage at SS -65.2%; power 24.291 mW; SIGNOFF PASS (runs/power_recovery.rst)
2026-12-23,xp_cache_eco2,sign-off,72.4,0.0,10.2,0,0,3851.9,release 1.2 power recovery: 22106 swaps to RVT; own leakage at SS -73.5%; power 76.444 mW; SIGNOFF PASS
2026-12-23,acl_classifier_eco2,sign-off,32.8,0.0,11.8,0,0,3557.2,release 1.2 first top run: failed the goal on shift-mode setup (1.731 ns against at least 1.911); take-back steps added
2026-12-23,acl_classifier_eco2,sign-off,39.2,0.0,11.8,0,0,3557.2,release 1.2 power recovery: 1562 hold buffers removed; 20073 swaps; own leakage at SS -75.0%; power 199.387 mW; SIGNOFF PASS; flat +30.8/+11.7 ps
2026-12-23,field_search,sign-off,22.9,0.0,7.8,0,0,632.9,make signoff --release from a clean clone of 2796ee3 (release 1.2): SIGNOFF PASS (runs/power_recovery.rst)
2026-12-23,xp_cache,sign-off,72.3,0.0,10.5,0,0,3851.9,make signoff --release from a clean clone of 2796ee3 (release 1.2): SIGNOFF PASS
2026-12-23,acl_classifier,sign-off,30.1,0.0,10.0,0,0,3650.4,make signoff --release from a clean clone of 2796ee3 (release 1.2): SIGNOFF PASS; flat +32.9/+7.8 ps
2026-12-23,acl_classifier_eco1,sign-off,26.8,0.0,10.0,0,0,3655.9,make signoff --release from a clean clone of 2796ee3 (release 1.2): SIGNOFF PASS; flat +31.0/+7.8 ps
2026-12-23,field_search_eco2,sign-off,23.3,0.0,9.1,0,0,632.9,make signoff --release from a clean clone of 2796ee3 (release 1.2): SIGNOFF PASS; 3027 swaps; power 24.291 mW
2026-12-23,xp_cache_eco2,sign-off,72.4,0.0,10.2,0,0,3851.9,make signoff --release from a clean clone of 2796ee3 (release 1.2): SIGNOFF PASS; 22106 swaps; power 76.444 mW
2026-12-23,acl_classifier_eco2,sign-off,39.2,0.0,11.8,0,0,3557.2,make signoff --release from a clean clone of 2796ee3 (release 1.2): SIGNOFF PASS; 1562 hold buffers removed; 20073 swaps; power 199.387 mW; flat +30.8/+11.7 ps; 3 h 11 min
2026-12-24,field_search_eco3,route,,,,0,,650.9,first spare ECO: tie routing stopped on DRT-0073 (5 spare pins of cluster 6 under held M2 wiring); free sites now exclude M1/M2 signal wiring (runs/spare_cells.rst)
2026-12-24,field_search_eco3,sign-off,23.3,0.0,9.1,0,0,650.9,first 1.3 sign-off: FAIL grid (310 new filler supply pins unconnected) and frozen (144 except names match no change); every slack equal to 1.2
2026-12-24,acl_classifier_eco3,sign-off,,,,,,3629.1,first top sign-off stopped after FAIL grid: 2478 supply pins of spares and filler unconnected (1.2 top database has no global connection rules)
2026-12-24,field_search_eco3,sign-off,23.3,0.0,9.1,0,0,650.9,recorded: SIGNOFF PASS; 9 spare clusters of 17 cells; 153 cells added; 18 nets rerouted; power +0.02 uW
2026-12-24,xp_cache_eco3,sign-off,72.4,0.0,10.2,0,0,3895.8,recorded: SIGNOFF PASS; 22 spare clusters; 374 cells added; 44 nets rerouted; power +0.15 uW
2026-12-24,acl_classifier_eco3,sign-off,39.1,0.0,11.8,0,0,3629.1,recorded: SIGNOFF PASS; 36 spare clusters; 612 cells added; 72 nets rerouted; power +0.39 uW; flat +30.8/+11.7 ps
2026-12-24,field_search_eco3,sign-off,23.3,0.0,9.1,0,0,650.8,make signoff --release from a clean clone of 92ad10b (release 1.3): SIGNOFF PASS; 153 cells added; 18 nets rerouted; power 24.291 mW (runs/spare_cells.rst)
2026-12-24,xp_cache_eco3,sign-off,72.4,0.0,10.2,0,0,3895.8,make signoff --release from a clean clone of 92ad10b (release 1.3): SIGNOFF PASS; 374 cells added; 44 nets rerouted; power 76.444 mW
2026-12-24,acl_classifier_eco3,sign-off,39.1,0.0,11.8,0,0,3629.1,make signoff --release from a clean clone of 92ad10b (release 1.3): SIGNOFF PASS; 612 cells added; 72 nets rerouted; power 199.388 mW; flat +30.8/+11.7 ps; chain hashes 21/21; 1 h 45 min
2026-12-24,acl_classifier_eco4,sign-off,39.1,0.0,11.8,0,0,3629.1,whole sign-off run in the work tree at 1e6ce3b (release 1.4 change): SIGNOFF FAIL on gatesim (status test from seeds 2 and 3) and the shift SS setup goal (1.8605 against 1.9120 ns); 0 cells changed; 32 nets rerouted; power 199.390 mW; masks V1-V3 M2-M4 (runs/status_alarm_eco.rst)
2026-12-24,acl_classifier_eco4,sign-off,39.1,0.0,11.8,0,0,3629.1,whole sign-off run in the work tree at 4cbd99c with the bench of bad9b39 (release 1.4 change): SIGNOFF PASS with the record written; shift SS setup 1.9133 ns (1.3: 1.9140); 0 cells changed; 38 nets rerouted; power 199.390 mW; masks V1-V3 M2-M4; not a release run (runs/status_alarm_eco.rst)
2026-12-24,field_search_eco3,sign-off,23.3,0.0,9.1,0,0,650.8,make signoff --release from a clean clone of 7e8bf26 (release 1.4): SIGNOFF PASS; layout of release 1.3; power 24.291 mW (runs/status_alarm_eco.rst)
2026-12-24,xp_cache_eco3,sign-off,72.4,0.0,10.2,0,0,3895.8,make signoff --release from a clean clone of 7e8bf26 (release 1.4): SIGNOFF PASS; layout of release 1.3; power 76.444 mW
2026-12-24,acl_classifier_eco4,sign-off,39.1,0.0,11.8,0,0,3629.1,make signoff --release from a clean clone of 7e8bf26 (release 1.4): SIGNOFF PASS; 0 cells changed; 38 nets rerouted; shift SS setup 1.9133 ns; power 199.390 mW; masks V1-V3 M2-M4; flat 6/6 within 2 ps; chain hashes 30/30; 1 h 26 min
2026-12-24,field_search_1g25,placement,37.0,0.0,-9.2,,,576.0,1.25 GHz grade trial at 4737e48 without spares: placed timing at SS before the tree; SLVT 8 of 3266 cells (runs/grade_1g25.rst)
2026-12-24,xp_cache_1g25,placement,24.6,0.0,9.7,,,3764.9,1.25 GHz grade trial at 4737e48 without spares: placed timing at SS before the tree; SLVT 1205 of 23881 cells (5.0%)
2026-12-24,field_search_1g25,global route,39.8,0.0,10.4,0,,621.6,1.25 GHz grade trial without spares; SLVT 28 of 3772 cells
2026-12-24,xp_cache_1g25,global route,36.2,0.0,10.7,0,,3850.2,1.25 GHz grade trial without spares; SLVT 128 of 23960 cells
2026-12-24,field_search_1g25,routed,42.0,0.0,9.6,0,0,621.6,1.25 GHz grade trial without spares: flow's final report; worst path cfg_valid to u_command.table_data[3]; outline and 95 pins equal 1.3's
2026-12-24,xp_cache_1g25,routed,67.0,0.0,9.9,0,0,3850.2,1.25 GHz grade trial without spares: flow's final report; outline and 168 pins equal 1.3's
2026-12-24,acl_classifier_1g25,placement,0.4,0.0,-3.9,,,3216.7,1.25 GHz grade trial on the trial partitions' views with RVT free: timing-driven placement made 16097 of 22000 cells RVT; RVT barred after it (runs/grade_1g25.rst)
2026-12-24,acl_classifier_1g25,placement,-1.3,-1.3,-13.0,,,3235.0,1.25 GHz grade trial with RVT barred: SLVT 364 of 17882 cells; worst scan_en to u_xp_cache/scan_en (flow constraints only); then rst_n to u_result.mres_valid +7.4 ps
2026-12-24,acl_classifier_1g25,global route,-54.9,-54.9,10.4,5,,3630.3,1.25 GHz grade trial: the one negative path scan_en to u_xp_cache/scan_en (flow constraints only); then rst_n to u_miss_store.event_valid +5.1 ps; SLVT 899 of 22832 cells (3.9%); 5 edges over adjusted capacity on M6 with free tracks
2026-12-24,field_search_1g25,routed,42.7,0.0,8.3,0,0,661.5,1.25 GHz grade with 10 spare clusters placed with the cells: flow's final report; SLVT 20 of 4162 cells (runs/grade_1g25.rst)
2026-12-24,xp_cache_1g25,routed,44.6,0.0,9.8,0,0,3896.8,1.25 GHz grade with 31 spare clusters: flow's final report; SLVT 81 of 24718 cells
2026-12-24,acl_classifier_1g25,routed,57.0,0.0,9.2,0,0,3759.5,1.25 GHz grade with 63 spare clusters and a 25 ps repair margin: flow's final report; SLVT 1053 of 23903 cells (4.4%); no overflow
2026-12-24,field_search_1g25,sign-off,43.3,0.0,7.3,0,0,661.5,make signoff --record at 3a17a8a: SIGNOFF PASS; power 25.00 mW; IR 0.64%; mutants 100% (runs/grade_1g25.rst)
2026-12-24,xp_cache_1g25,sign-off,56.1,0.0,9.7,0,0,3896.8,make signoff --record at 2031557: SIGNOFF PASS; power 79.25 mW; IR 0.91%; mutants 96.7%
2026-12-24,acl_classifier_1g25,sign-off,56.8,0.0,9.2,0,0,3759.5,make signoff --record at 2031557: SIGNOFF PASS; power 206.63 mW; IR 1.50%; mutants 90.0%; flat +39.7/+2.8 ps (make flat-timing-1g25)
2026-12-25,field_search_1g25,sign-off,43.3,0.0,7.3,0,0,661.5,make signoff --release from a clean clone of 9b7fbdc (release 1.5 candidate): SIGNOFF PASS; layouts equal to the recorded run's; chain hashes 33/33 (runs/grade_1g25.rst)
2026-12-25,xp_cache_1g25,sign-off,56.1,0.0,9.7,0,0,3896.8,make signoff --release from a clean clone of 9b7fbdc: SIGNOFF PASS
2026-12-25,acl_classifier_1g25,sign-off,,,,,,,make signoff --release from a clean clone of 9b7fbdc: not started (SIGNOFF ERROR: the output folder held files of a process left from a stopped earlier run); flat timing failed for want of its netlist; own checks of 1.5 passed; release run to be made again
2026-12-25,acl_classifier_eco5,eco route,-40.7,-1498.5,11.8,,0,,rule write ECO trial: 49 new cells on the registers' own nets; request_field's net 11.0 fF (runs/rule_write_eco.rst)
2026-12-25,acl_classifier_eco5,eco route,23.4,0.0,11.8,,0,,rule write ECO trial: 49 new cells at the nearest branch
2026-12-25,acl_classifier_eco5,eco route,-28.9,-345.6,11.9,,0,,rule write ECO trial: 10 new cells taking nets of the layout by function; the decode's INVx1 loaded
2026-12-25,acl_classifier_eco5,eco route,-39.0,-390.9,11.9,,0,,rule write ECO trial: index loaded while no write waits; 10 cells by function; the reset copy's inverter loaded
2026-12-25,acl_classifier_eco5,eco route,6.9,0.0,11.8,,0,,rule write ECO trial: 37 cells at the nearest branch; the reset copy's net 4.6 fF
2026-12-25,acl_classifier_eco5,eco route,26.4,0.0,11.8,,0,3632.8,rule write ECO kept: 37 cells and 29 buffers at the branch drivers (1.4: 27.3 and 11.9 ps in the same report)
2026-12-25,acl_classifier_eco5,sign-off,,,,,,,make signoff-acl_classifier_eco5 --record at 460fbf4: stopped after ERROR at ir (66 new cells on no supply net); fixed in 7c45718
2026-12-25,acl_classifier_eco5,sign-off,35.7,0.0,11.7,0,0,3632.8,make signoff-acl_classifier_eco5 --record at 7c45718: SIGNOFF FAIL (goals: setup 35.7 ps against 37.1; levels: partition runs judged streams written before a rebuild); both pending
2026-12-25,field_search_1g25,sign-off,43.3,0.0,7.3,0,0,661.5,make signoff --record on the 1.4.1 sources (commit 4affdaa and after): SIGNOFF PASS; layout unchanged; power 25.00 mW
2026-12-25,xp_cache_1g25,sign-off,56.1,0.0,9.7,0,0,3896.8,make signoff --record on the 1.4.1 sources: SIGNOFF PASS; layout unchanged; power 79.25 mW
2026-12-25,acl_classifier_1g25,route,41.0,0.0,8.9,0,,3789.3,top laid out again from the 1.4.1 RTL; three registers over macros counted at the nearest row by the spare plan
2026-12-25,acl_classifier_1g25,sign-off,54.7,0.0,8.6,0,0,3789.3,make signoff --record on the 1.4.1 RTL: SIGNOFF PASS; power 206.53 mW; IR 1.50%; mutants 90.0%; faults 15/15; flat +48.0/+7.0 ps (make flat-timing-1g25)
2026-12-25,acl_classifier_eco5,route,27.4,0.0,11.8,0,0,3632.8,ECO taps each signal at a branch behind a buffer or an inverter pair (commit b736122); flow report; sign-off timing alone 39.146 ps setup at SS
2026-12-25,acl_classifier_eco5,sign-off,39.1,0.0,11.7,0,0,3632.8,make signoff-acl_classifier_eco5 --record at b736122: every check passed; verdict FAIL only on the two stale pending rows of the earlier run (nothing failed under them); rows taken out; power 199.39 mW; IR 1.4437%
2026-12-25,acl_classifier_eco5,release,39.1,0.0,11.7,0,0,3632.8,make signoff RELEASE=1.4.1 --release in a clean clone of 617380e: SIGNOFF PASS at field_search_eco3 xp_cache_eco3 acl_classifier_eco5; record 16/16; chain 33/33 hashes; flat and own checks pass; hand-off 155 files
2026-12-25,acl_classifier_1g25,release,54.7,0.0,8.6,0,0,3789.3,make signoff --release in a clean clone of 41421ec: SIGNOFF PASS at field_search_1g25 xp_cache_1g25 acl_classifier_1g25; record 16/16 at each; chain 33/33 hashes; grade layouts equal to the recorded runs'; flat and own checks pass; hand-off 156 files (runs/grade_1g25.rst)
