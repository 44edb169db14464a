run,level,netlist,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,record,note
p1,rle_part,RUNS_PER_BAND 2,place,0.479,0.000,-0.668,,,306035,,twelve chains of 282 to 286 flops; hold before the tree is not judged
t1,ornans_rle,RUNS_PER_BAND 2,place,-5.137,-9.585,-0.669,,,179181,,worst paths are scan_in[37] and scan_out[37] on rec_clk in the constraints; otherwise +0.16 ns
p2,rle_part,RUNS_PER_BAND 2,cts,0.965,0.000,0.101,,,,partition_clock_tree.rst,tree without a skew limit: 835 ps of skew
p3,rle_part,RUNS_PER_BAND 2,cts,0.967,0.000,0.100,,,,partition_clock_tree.rst,skew limit 0.15 ns: 172 ps
p3,rle_part,RUNS_PER_BAND 2,grt,1.025,0.000,0.100,0,,,,first routes overflowed by 875 tracks
p3,rle_part,RUNS_PER_BAND 2,final,1.122,0.000,0.070,0,0,324150,partition_port_buffers.rst,sign-off timing and layout: port_buffers failed on 13 scan ports
p4,rle_part,RUNS_PER_BAND 2,final,0.728,0.000,0.075,0,0,,partition_port_buffers.rst,scan ports buffered; sign-off electrical passes (setup +0.712 hold +0.065)
p5,rle_part,RUNS_PER_BAND 3,place,0.348,0.000,-0.664,,,314093,partition_route.rst,
p5,rle_part,RUNS_PER_BAND 3,cts,0.905,0.000,0.095,,,328858,partition_route.rst,
p5,rle_part,RUNS_PER_BAND 3,grt,1.085,0.000,0.086,0,,336438,partition_route.rst,first routes overflowed by 507 tracks
p5,rle_part,RUNS_PER_BAND 3,final,1.121,0.000,0.058,0,0,336438,partition_route.rst,whole sign-off FAIL on record (no row yet); gatesim open; sign-off setup +1.111 hold +0.062
p6,rle_part,RUNS_PER_BAND 3,final,1.121,0.000,0.060,0,0,336520,partition_route.rst,whole sign-off OPEN (gatesim) then PASS on the RTL with its assertions held to a first reset; sign-off setup +1.116 hold +0.064
t2,ornans_rle,RUNS_PER_BAND 2,grt,,,,3626,,,top_channels.rst,failed (GRT-0116): the channel between the middle partitions overflowed
t3,ornans_rle,RUNS_PER_BAND 2,grt,,,,1311,,,top_channels.rst,TopMetal1 open over the partitions; FIFO sides in regions
t4,ornans_rle,RUNS_PER_BAND 3,grt,,,,123,,,top_channels.rst,reserve 0.15 on every layer
t5,ornans_rle,RUNS_PER_BAND 3,grt,,,,515,,,top_channels.rst,reserve 0.05 on Metal2 and Metal4; narrow channel straps; a new placement
t6,ornans_rle,RUNS_PER_BAND 3,grt,1.22,,0.034,9,,,top_channels.rst,no rows in the channels
t7,ornans_rle,RUNS_PER_BAND 3,grt,,,,0,,,top_channels.rst,reserve 0.1 on Metal3 and Metal5
t7,ornans_rle,RUNS_PER_BAND 3,final,0.80,,0.015,0,0,198336,top_channels.rst,func slack without the stale scan port constraints (-6.11 ns with them)
t8,ornans_rle,RUNS_PER_BAND 3,final,1.25,0.000,0.058,1,0,,top_channels.rst,scan constraints updated; sign-off's check_placement stopped on the regions
t9,ornans_rle,RUNS_PER_BAND 3,cts,1.383,0.000,0.082,,,,top_channels.rst,routed partition views
t9,ornans_rle,RUNS_PER_BAND 3,grt,1.300,0.000,0.101,1,,,top_channels.rst,
t9,ornans_rle,RUNS_PER_BAND 3,final,1.534,0.000,0.066,1,0,197450,top_signoff.rst,regions dropped from the final database; whole sign-off FAIL (gatesim levels record) then PASS; setup +1.249 hold +0.040
p7,rle_part,RUNS_PER_BAND 3,grt,1.087,0.000,0.091,0,,336518,partition_grid.rst,rerun of p6 in a fresh build folder with the same layout; grid without Metal5 over the rows; first routes overflowed by 504 tracks
p7,rle_part,RUNS_PER_BAND 3,final,1.121,0.000,0.060,0,0,336518,partition_grid.rst,sign-off ir 0.033%; views written from the flow's nominal SPEF and then from the corner SPEFs
p8,rle_part,RUNS_PER_BAND 3,grt,1.074,0.000,0.089,0,,336355,partition_grid.rst,Metal5 row straps of 1.2 um every 45.36 um; first routes overflowed by 559 tracks
p8,rle_part,RUNS_PER_BAND 3,final,1.103,0.000,0.059,0,0,336355,partition_grid.rst,sign-off setup +1.076 hold +0.065 ir 0.022%; views from the corner SPEFs
p9,rle_part,RUNS_PER_BAND 3,grt,1.095,0.000,0.100,0,,335874,partition_grid.rst,pitch trial: row straps every 22.68 um in a copy of the grid script; first routes overflowed by 580 tracks
p9,rle_part,RUNS_PER_BAND 3,final,1.103,0.000,0.075,0,0,335874,partition_grid.rst,pitch trial; not signed off
p10,rle_part,RUNS_PER_BAND 3,grt,0.846,0.000,0.100,0,,334023,partition_grid.rst,pitch trial: row straps every 68.04 um in a copy of the grid script; first routes overflowed by 700 tracks
p10,rle_part,RUNS_PER_BAND 3,final,0.951,0.000,0.072,0,0,334023,partition_grid.rst,pitch trial; not signed off
t10,ornans_rle,RUNS_PER_BAND 3,final,1.664,0.000,0.078,,,,top_clock_balance.rst,tree balanced with 297 delay cells counted by the mean over corners; level check PASS (slow -0.238 ns); sign-off slack setup +1.325 hold +0.057; databases rebuilt as t11
t11,ornans_rle,RUNS_PER_BAND 3,cts,0.696,0.000,-0.022,,,,top_clock_balance.rst,274 delay cells counted by the worst corner; hold on placement estimates is not judged
t11,ornans_rle,RUNS_PER_BAND 3,grt,1.054,0.000,0.068,1,,,top_clock_balance.rst,
t11,ornans_rle,RUNS_PER_BAND 3,final,1.045,0.000,0.096,1,0,204280,top_clock_balance.rst,level check PASS (slow +0.175 ns and spread 0.309 ns); flat setup +0.561 hold +0.072; sign-off slack setup +0.561 hold +0.069
t12,ornans_rle,RUNS_PER_BAND 3,grt,-0.565,-0.681,0.100,8,,230296,top_bus_plan.rst,flow's own constraints: the test mode's reset bypass to u_part3/rst_n; func +1.490 and shift +1.769; no TopMetal1 on FIFO read and link routes
t12,ornans_rle,RUNS_PER_BAND 3,final,-0.610,-0.699,0.076,8,0,230307,top_bus_plan.rst,partition p8 with views without derates; sign-off slack setup +1.180 hold +0.028; flat setup +1.107 hold -0.078 (fail ingress); level check FAIL (+0.524 ns); bus plan 6 findings (that hold)
p11,rle_part,RUNS_PER_BAND 3,grt,0.447,0.000,0.100,0,,335472,top_bus_plan.rst,the partition of commit aaf94b8 (tightened port budgets and synthesis at high effort) built for the top's runs t13 and t14
p11,rle_part,RUNS_PER_BAND 3,final,0.494,0.000,0.067,0,0,335472,top_bus_plan.rst,sign-off slack setup +0.531 hold +0.052 (--only slack and clocks and electrical); not signed off whole
t13,ornans_rle,RUNS_PER_BAND 3,grt,-1.334,-4.098,0.095,39,,233236,top_bus_plan.rst,trial: reset nets kept out of the repair behind the tree too
t13,ornans_rle,RUNS_PER_BAND 3,final,-1.322,-3.676,0.042,39,0,233257,top_bus_plan.rst,trial; sign-off slack setup +0.768 hold +0.044; flat shift setup -0.275 (rst_n to u_part3); databases rebuilt as t14
t14,ornans_rle,RUNS_PER_BAND 3,grt,-1.014,-1.915,0.093,4,,232680,top_bus_plan.rst,flow's own constraints: the test mode's reset bypass to u_part3/rst_n; func +1.395 and shift +1.426 hold +0.076
t14,ornans_rle,RUNS_PER_BAND 3,final,-1.055,-2.035,0.065,4,0,232691,top_bus_plan.rst,partition p11; sign-off slack setup +1.039 hold +0.057; flat setup +0.981 hold +0.057 (shift +0.025 on rst_n to u_part3); level check PASS (slow +0.285 ns); bus plan PASS
t15,ornans_rle,RUNS_PER_BAND 3,final,0.520,0.000,0.068,,0,,top_bus_plan.rst,trial at commit 12cbae0: false path from test_mode in the flow's constraints; sign-off slack setup +0.243 (shift: rst_n to u_part0) hold +0.054 (--only timing); flat shift setup -1.382 and func hold -0.010 at station A; taken back in df6d993
t16,ornans_rle,RUNS_PER_BAND 3,final,-0.15,-0.78,,,0,,top_reset_branch.rst,trial: reset net rebuilt after global placement; sign-off slack setup +0.769 hold +0.058 (--only slack); flat shift setup +1.240; level check FAIL (+0.362 ns); port budgets FAIL
t17,ornans_rle,RUNS_PER_BAND 3,final,0.14,0.00,,,0,,top_reset_branch.rst,trial: partitions' reset branch behind the tree; sign-off slack setup +0.978 hold +0.027 (--only slack); flat shift setup +1.011; level check FAIL (+0.386 ns)
t18,ornans_rle,RUNS_PER_BAND 3,final,,,,,0,,top_reset_branch.rst,trial: as t17 with clock drivers sized to a 0.2 ns edge; sign-off slack setup +0.861 hold +0.079 (--only slack); level check FAIL (+0.327 ns); port budgets FAIL
t19,ornans_rle,RUNS_PER_BAND 3,final,-0.01,-0.06,,,0,,top_reset_branch.rst,as t17 with clock drivers sized to a 0.15 ns edge; sign-off slack setup +0.827 hold +0.038 (--only slack); flat func +0.827/+0.042 shift +1.305; level check PASS (+0.214 ns); port budgets and bus plan PASS
t26,ornans_rle,RUNS_PER_BAND 3,final,-0.11,-0.95,0.052,,0,237124,top_current_density.rst,trial: large clock drivers centred on a followpin via stack behind the clock balance; the timing repair took four off again; current density VSS 50.4% VDD 23.0%; sign-off slack setup +0.940 hold +0.045 (--only slack)
t27,ornans_rle,RUNS_PER_BAND 3,final,0.02,0.00,0.044,,0,237821,top_current_density.rst,drivers held on their stacks; current density VSS 37.4% VDD 24.7%; sign-off slack setup +1.159 hold +0.037 (--only slack); level check PASS (+0.226 ns); port budgets FAIL (north feed hold -0.023 ns)
t28,ornans_rle,RUNS_PER_BAND 3,final,-0.05,-0.46,0.090,,0,241858,top_current_density.rst,trial: t27 with the top's TopMetal1 straps every 22.8 um; current density VSS 20.9% VDD 35.6%; ir 0.041%; sign-off slack setup +0.780 hold +0.070 (--only slack); not kept
t29,ornans_rle,RUNS_PER_BAND 3,final,-0.12,-0.70,0.095,,0,237538,top_current_density.rst,drivers moved and held ahead of the clock balance and again behind it; current density VSS 27.8% VDD 32.2%; ir 0.110%; sign-off slack setup +1.056 hold +0.082 (--only slack); flat func +0.981/+0.075 shift +1.087
p12,rle_part,RUNS_PER_BAND 3,final,,,,0,0,335472,decap.rst,decap before detailed routing at commit 238858b with the clock gates among the registers: 28851 cells and 971.6 pF; sign-off slack setup +0.531 hold +0.052 (--only slack); drc 0 and lvs clean; ir 0.040%
p13,rle_part,RUNS_PER_BAND 3,final,,,,0,0,335472,decap.rst,commit 5597331 with the clock gates among the clock drivers: 28898 decap cells and 973.3 pF; sign-off slack setup +0.531 hold +0.052 (--only slack); drc 0 and lvs clean; ir 0.040%; power 32.92 mW
p14,rle_part,RUNS_PER_BAND 3,final,,,,0,0,,decap.rst,trial: the global route of p12 without the decap script and filled after detailed routing with the platform's fill list (44363 decap cells); the kit's Metal1 rules and sign-off drc (--only drc) 0 markers; not signed off
t20,ornans_rle,RUNS_PER_BAND 3,final,,,,,0,236511,decap.rst,decap before detailed routing at commit 68fafa8 on partition p12: 27216 cells and 940.0 pF; sign-off slack setup +0.827 hold +0.038 (--only slack)
t21,ornans_rle,RUNS_PER_BAND 3,final,,,,,0,236511,decap.rst,commit 5597331 on partition p13: 27596 decap cells and 953.3 pF; sign-off slack setup +0.827 hold +0.038 (--only slack); ir 0.071%; drc 0 markers (--only drc); lvs not run
p15,rle_part,RUNS_PER_BAND 3,final,,,,,,338396,spares.rst,trial: 160 spares with one tie per polarity and cluster; check-spares PASS; the flow's final report +0.47 ns; not judged by sign-off
p16,rle_part,RUNS_PER_BAND 3,final,0.616,0.000,0.075,,0,339469,spares.rst,trial: spare clusters in a register region join its group; sign-off slack setup +0.563 hold +0.066; structure equiv rtl parasitics PASS; check-spares PASS
p17,rle_part,RUNS_PER_BAND 3,final,0.484,0.000,0.077,,0,339525,spares.rst,spares with tie cells of their own at commit da92853; sign-off slack setup +0.408 hold +0.069 (--only); structure equiv rtl parasitics PASS; check-spares PASS
t23,ornans_rle,RUNS_PER_BAND 3,final,,,,,,243583,spares.rst,trial on partition p15: check-spares FAIL (10 spares of the ingress region's clusters up to 304 um off their anchors); the flow's final report -0.36 ns
t24,ornans_rle,RUNS_PER_BAND 3,final,1.292,0.000,0.068,,0,236514,spares.rst,trial on partition p16: sign-off slack setup +0.112 (shift: rst_n to u_feed_station3) hold +0.028; parasitics FAIL on spare_ingress_lo_2; flat hold -0.003 and 1 unannotated net; level check PASS (+0.290 ns); port budgets PASS
t25,ornans_rle,RUNS_PER_BAND 3,final,1.063,0.000,0.076,,0,236554,spares.rst,on partition p17 at commit da92853: sign-off slack setup +0.232 (shift: rst_n to the FIFO's write enable) hold +0.046 (--only); parasitics PASS; flat func +0.922/+0.014 shift +0.367; level check FAIL (ingress branch +0.740 ns); port budgets PASS
p18,rle_part,RUNS_PER_BAND 3,final,0.371,0.000,0.079,,0,339525,top_spares_tree.rst,decap and spares together at the merge before d0329d9: sign-off slack setup +0.408 hold +0.069 (--only slack); ir 0.030%
t30,ornans_rle,RUNS_PER_BAND 3,final,0.267,0.000,0.077,,0,235877,top_spares_tree.rst,decap and spares and drivers over the stacks on p18: sign-off slack setup +0.377 hold +0.021 (--only slack); flat hold +0.002; level check FAIL (ingress +0.685 ns); 34 tree levels
t31,ornans_rle,RUNS_PER_BAND 3,final,0.519,0.000,0.025,,0,245102,top_spares_tree.rst,trial: tree from buffers; sign-off slack setup +1.035 hold +0.014 (--only slack); level check PASS (+0.221 ns); flat hold FAIL -0.019 (exp_in to station A)
t32,ornans_rle,RUNS_PER_BAND 3,final,,,,,,,top_spares_tree.rst,trial: tree ignoring the partitions' insertion delay; level check FAIL (rec_clk macros -0.580 ns); port budgets FAIL
t33,ornans_rle,RUNS_PER_BAND 3,final,,,,,,,top_spares_tree.rst,trial: t31 with HOLD_SLACK_MARGIN 0.15; sign-off slack setup +1.025 hold +0.024; flat hold FAIL -0.009
t34,ornans_rle,RUNS_PER_BAND 3,final,,,,,,,top_spares_tree.rst,trial: t31 with exp_in 0.05 ns earlier in the tree stage's repair; sign-off slack setup +0.722 hold +0.004; flat hold FAIL -0.042
t35,ornans_rle,RUNS_PER_BAND 3,final,0.465,0.000,0.029,,0,246323,top_spares_tree.rst,trial: t31 with exp_in at -0.1 ns in the flow's mode; sign-off slack setup +0.854 hold +0.066; flat hold +0.023; level check PASS (+0.280 ns)
t36,ornans_rle,RUNS_PER_BAND 3,final,0.487,0.000,-0.003,,0,247188,top_spares_tree.rst,t31 with exp_in at -0.15 ns in the flow's mode (the flow's hold includes that margin); sign-off slack setup +1.002 hold +0.083 (--only slack); flat func +1.002/+0.175 fast hold +0.049; level check PASS (+0.223 ns); port budgets PASS
e1,ornans_rle,RUNS_PER_BAND 3 + error mask ECO,eco,-0.412,-0.412,0.083,,0,,eco_error_mask_layout.rst,metal-only ECO on t36 (partition p18) at commit b64da3f: 22 spares; sign-off frozen equiv rtl structure routing antenna parasitics clocks PASS; slack FAIL at the hold fields' clock gate; electrical FAIL (fanout 10 on the reset buffer); machine shared with clean run c4
e2,ornans_rle,RUNS_PER_BAND 3 + error mask ECO,eco,-0.700,-0.832,0.083,,0,,eco_error_mask_layout.rst,commit afb38fe with the new nets renamed: 21 spares; the event into the release's buffer; the same ten sign-off checks PASS but slack (3 ends at the holding register's clock gates); machine shared with clean run c4
e3,ornans_rle,RUNS_PER_BAND 3 + error mask ECO,eco,-0.195,-0.195,0.083,,0,,eco_error_mask_layout.rst,commit 1c38dfe: 22 spares; the event's loads on a spare buf_2; the ten sign-off checks PASS but slack (hold fields' clock gate); machine shared with clean run c4
e4,ornans_rle,RUNS_PER_BAND 3 + error mask ECO,eco,-0.526,-0.526,0.083,,,,eco_error_mask_layout.rst,trial on e3: the high multiplexer on code bit 0 behind its inverter; sign-off slack and electrical only; machine shared with clean run c4
e5,ornans_rle,RUNS_PER_BAND 3 + error mask ECO,eco,-0.479,-0.479,0.083,,,,eco_error_mask_layout.rst,trial on e3: the hold fields' NAND2 straight from the masking NOR2; sign-off slack and electrical only; machine shared with clean run c4
m1,ornans_rle,RUNS_PER_BAND 3 + error mask ECO,eco,-0.200,-0.200,0.083,,,,eco_error_mask_layout.rst,e6's arrangement again at commit 59e08e1 in a new build folder on the rebuilt t36 (whose --only slack repeated t36: func +1.310 worst +1.002 hold +0.083): 23 spares; sign-off frozen equiv rtl structure antenna parasitics electrical clocks PASS; slack FAIL at the hold fields' clock gate; routing stopped by its time-out while the machine was held; machine shared
m2,ornans_rle,RUNS_PER_BAND 3 + error mask ECO,eco,-0.021,-0.021,0.083,,,,eco_error_mask_layout.rst,commit 980cc26: each code masked at an early input of the release's gates with copies of the code gates for the code register; 21 spares and 7 release pins moved; equiv rtl structure antenna parasitics electrical clocks PASS; slack FAIL (code 5 through three spares); frozen FAIL (TopVia1 of net3986); routing not finished; machine shared
m3,ornans_rle,RUNS_PER_BAND 3 + error mask ECO,eco,0.969,0.000,0.084,,0,,eco_error_mask_layout.rst,commit 5421146: code 5 through one spare multiplexer; 23 spares; the ten sign-off checks PASS but frozen (TopVia1 and TopMetal1 of net3986 and net8169); own check-spares count-flops scan-shift reset-x PASS; machine shared
m4,ornans_rle,RUNS_PER_BAND 3 + error mask ECO,eco,0.956,0.000,0.082,,0,,eco_error_mask_layout.rst,commit 3665872: m3 with the 27 neighbours near the change held while the router runs; the ten sign-off checks PASS (frozen holds TopVia1 to TopMetal2); own check-spares count-flops scan-shift reset-x flat timing level checks (+0.224) port budgets bus plan PASS; flat func +0.956/+0.048 shift +0.899; the other sign-off checks PASS but levels (no whole partition run in this build folder) with faults and record unfinished (machine held); drc lvs gatesim mutants coverage power ir not run; machine shared
t37,ornans_rle,RUNS_PER_BAND 3 + error mask in the RTL,final,0.220,0.000,,,,,power_release_1_4.rst,commit 3f92d4a: release 1.3's error mask folded into the RTL with its own clock gate; the flow's final report only; sign-off not run
p19,rle_part,RUNS_PER_BAND 3 + record tile flags,final,0.540,0.000,,,,,power_release_1_4.rst,commit b862784: record macros read and written only behind the tile flags; sign-off power 19.709 mW with the macros' enables counted as squares (record macros 0.104 mW)
p20,rle_part,RUNS_PER_BAND 3 + record tile flags,final,0.247,0.000,,,,,power_release_1_4.rst,commit af3e737: p19 with each two-port port's read or write enable tied high; sign-off power 20.833 mW
p21,rle_part,RUNS_PER_BAND 3 + record tile flags + clock gating,final,0.400,0.000,,,,339627,power_release_1_4.rst,commit b57089f: p20 with 7 more clock gates in feed_in and record_queue; sign-off power 19.521 mW; slack setup +0.425 hold +0.076 (--only); structure equiv crossings electrical clocks PASS
t38,ornans_rle,RUNS_PER_BAND 3 + record tile flags + clock gating,final,0.800,0.000,,,,241001,power_release_1_4.rst,commit b57089f: 8 more clock gates at the top on p21's views; sign-off power of the top's own cells 18.194 mW; slack setup +1.461 hold +0.076 (--only); structure crossings electrical clocks PASS
p22,rle_part,RUNS_PER_BAND 3 + record tile flags + clock gating,final,0.400,0.000,,,0,339627,power_release_1_4.rst,commit 3ac225c: p21 with the decap targets of release 1.4's powers (576/706/1042 pF; placed 576.0/170.4/248.0 pF); built by clean run c6: SIGNOFF PASS 29 checks; setup +0.425 hold +0.076; power 19.521 mW; IR 0.030%
t39,ornans_rle,RUNS_PER_BAND 3 + record tile flags + clock gating,final,0.800,0.000,,,0,241001,power_release_1_4.rst,commit 3ac225c: t38 with the decap targets of release 1.4's powers (459/281/283/494 pF; placed 457.3/135.2/24.0/309.4 pF) on p22's views; built by clean run c6: SIGNOFF PASS 31 checks; setup +1.461 hold +0.076; power 96.28 mW with the partitions; IR 0.062%; own checks count-flops and bus-plan FAIL (stop loop not traced through the FIFO pointer's clock gate)
u0,rle_part,RUNS_PER_BAND 3 + record tile flags + clock gating,grt,0.264,0.000,0.094,0,,344081,utilization_bound.rst,commit 3fb4049 with the main clock at 8.000 ns and no blockages: the cells take 38.1% of the rows at global route; usage 16.7%; tightest gcell 99%
u1,rle_part,RUNS_PER_BAND 3 + record tile flags + clock gating,grt,0.294,0.000,0.097,0,,347742,utilization_bound.rst,blockages for a share of 50% of the free rows (floorplan equivalent 60.5%); usage 19.2%
u2,rle_part,RUNS_PER_BAND 3 + record tile flags + clock gating,grt,0.012,0.000,0.100,0,,353935,utilization_bound.rst,share 60% (equivalent 66.8%); worst path a reset recovery at u_record_low; usage 20.6%
u3,rle_part,RUNS_PER_BAND 3 + record tile flags + clock gating,grt,0.231,0.000,0.083,0,,349019,utilization_bound.rst,share 70% (equivalent 72.6%); usage 21.1%
u4,rle_part,RUNS_PER_BAND 3 + record tile flags + clock gating,grt,0.177,0.000,0.099,0,,354069,utilization_bound.rst,u2's share with the global route's capacity cut by the added logic's wiring; usage 24.1%
u5,rle_part,RUNS_PER_BAND 3 + record tile flags + clock gating,grt,0.232,0.000,0.090,0,,349012,utilization_bound.rst,u3's share with the capacity cut; usage 26.2%; tightest gcell 74%; the last step without overflow
u5,rle_part,RUNS_PER_BAND 3 + record tile flags + clock gating,final,0.228,0.000,0.082,0,0,349023,utilization_bound.rst,detailed route without decap (the decap script places over blockages); not signed off
u6,rle_part,RUNS_PER_BAND 3 + record tile flags + clock gating,grt,0.193,0.000,0.096,15,,357482,utilization_bound.rst,share 80% (equivalent 78.8%) with the capacity cut: 15 edges one track over at the 512 x 16 macro's east end and in the feed channel and the queue
u6,rle_part,RUNS_PER_BAND 3 + record tile flags + clock gating,final,0.238,0.000,0.080,0,0,357487,utilization_bound.rst,detailed route without decap on all tracks; not signed off
u7,rle_part,RUNS_PER_BAND 3 + record tile flags + clock gating,grt,,,,39916,,,utilization_bound.rst,share 90% (equivalent 85.0%) with the capacity cut: failed (GRT-0232); 1576 nets across the middle band against 992 tracks; up to 164% near the 512 x 16 macro's east end
u8,ornans_rle,RUNS_PER_BAND 3 + record tile flags + clock gating,grt,1.062,0.000,0.059,76,,245725,utilization_bound.rst,commit 3fb4049 at 8.000 ns on partition base views of the same commit: own cells 17.5% of the rows; overflow in the north strip's centre
u9,ornans_rle,RUNS_PER_BAND 3 + record tile flags + clock gating,place,,,,,,,utilization_bound.rst,commit 4e66c07 with blockages for 50% of the rows: stopped in the hook (the slots outside the register regions hold 1014177 of 1059149 um2)
u10,ornans_rle,RUNS_PER_BAND 3 + record tile flags + clock gating,place,,,,,,,utilization_bound.rst,as u9 at 70%: stopped in the hook
g1,rle_part,RUNS_PER_BAND 3 + record tile flags + clock gating,final,0.252,0.000,0.076,,,339627,speed_grade.rst,"clean run c7's layout (commit b3ed455) timed at 8.000 ns with the constraints of commit 0d1c0b6: sign-off --only timing PASS (setup +0.252 at the feed's input clock gate, hold +0.076); flat func slow +0.292 / +0.199, fast hold +0.076; make timing-classes: no failing endpoint in any class"
g1,ornans_rle,RUNS_PER_BAND 3 + record tile flags + clock gating,final,0.766,0.000,0.076,,,241001,speed_grade.rst,"clean run c7's top timed at 8.000 ns: sign-off --only timing PASS (setup +0.766 hold +0.076)"
p23,rle_part,RUNS_PER_BAND 3 + record tile flags + clock gating,final,0.230,0.000,,,,344092,speed_grade.rst,"commit 0d1c0b6: the flow against 8.000 ns with release 1.4's decap targets; sign-off --only timing,power: setup +0.248 hold +0.052, 21.115 mW; clock tree latency 1.97 to 2.12 ns (1.54 to 1.68 in c7)"
t40,ornans_rle,RUNS_PER_BAND 3 + record tile flags + clock gating,final,0.230,0.000,,,,245737,speed_grade.rst,"commit 0d1c0b6 on p23's views: sign-off --only timing: setup +0.888 hold +0.036; --only power: own cells 21.54 mW (clock 6.08); 992 clock balance delay cells (240 in c7)"
p24,rle_part,RUNS_PER_BAND 3 + record tile flags + clock gating,final,0.230,0.000,,,0,344092,speed_grade.rst,"commit 7ff869f: p23 with the decap targets of the 8.000 ns powers (564/706/1043 pF; placed 564.0/149.1/229.5 pF); whole sign-off 29 of 30, record failed on release 1.4's figures: setup +0.248 hold +0.052, 21.115 mW, IR 0.041%; built again by clean runs c8 and c9"
t41,ornans_rle,RUNS_PER_BAND 3 + record tile flags + clock gating,final,0.230,0.000,,,0,245737,speed_grade.rst,"commit 7ff869f on p24's views: decap targets 675/280/282/488 pF (placed 518.8/134.8/24.1/307.3 pF); built by clean run c8: SIGNOFF PASS 31 checks at 125 MHz; setup +0.888 hold +0.036; 106.0 mW with the partitions; IR 0.080%; own check bus-plan FAIL (fail_data[58] 7.2 um on TopMetal1)"
t42,ornans_rle,RUNS_PER_BAND 3 + record tile flags + clock gating,final,0.140,0.000,,,,,speed_grade.rst,"commit 497dcf3 on p24's views: t41 with a diode beside every gate that a top input port drives (357); no port net on TopMetal1; sign-off --only timing: setup +0.788 hold +0.057; flat func slow +0.424 / +0.153, fast hold +0.018; bus plan PASS (17 buses); level checks PASS; built by clean run c9 (commit 1f6f732) with the same timing figures: SIGNOFF PASS 31 checks at 125 MHz, 106.0 mW with the partitions, IR 0.088%"
k1,rle_part,RUNS_PER_BAND 3 + record tile flags + clock gating,cts,0.164,0.000,0.100,,,,partition_clock_tree.rst,"commit a76f6ec: the clock tree step alone on clean run c8's placement with tree cells of drive 4 and up (-buf_list); slacks as the step's repair reports them; latency 1.62 to 1.74 ns, skew 120.5 ps, 1,060 cells (c8: 1.97 to 2.12 ns, 158.3 ps, 1,122); not routed"
p25,rle_part,RUNS_PER_BAND 3 + record tile flags + clock gating + release 1.6 mends,final,0.270,0.000,,,0,346251,release_1_6.rst,"commit a4964f8 (the record queue's first-map flag), built by clean run c10 and again by c11 (commit d6fec3d) with the same figures: SIGNOFF PASS 29 checks at 125 MHz, setup +0.277 hold +0.061, 21.18 mW, 169.5 pJ, IR 0.051%; +0.602 at 8.695 ns"
t43,ornans_rle,RUNS_PER_BAND 3 + record tile flags + clock gating + release 1.6 mends,final,,,,,0,243710,release_1_6.rst,"commit a4964f8 on p25's views, built by clean run c10: SIGNOFF FAIL, electrical: rec_clk port fanout 10 (at most 8); setup +0.649 hold +0.067, 104.6 mW with the partitions; level check FAIL (latest top clk flop 0.310 ns off the mean)"
t44,ornans_rle,RUNS_PER_BAND 3 + record tile flags + clock gating + release 1.6 mends,final,0.260,0.000,,,0,243209,release_1_6.rst,"commit d6fec3d on p25's views: t43's placement with a buf_16 per five rec_clk port loads; sign-off --only electrical,slack,clocks: PASS, setup +0.740 hold +0.078; level check 0.297 ns; built again by clean run c11 with the same figures: SIGNOFF PASS 31 checks at 125 MHz, 104.7 mW with the partitions, IR 0.093%; +1.435 at 8.695 ns"
