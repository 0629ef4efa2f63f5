run,level,netlist,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,die_area_um2,record
top-0a,bateleur_dsa,early top synthesis with a stand-in slice abstract,global route,-1646.7,-2276849,-6.6,16% of the die over capacity,not run,,209952,top_regions.rst
top-0b,bateleur_dsa,early top synthesis with a stand-in slice abstract,global route,-347.1,-117648,-6.5,6 gcell edges by 6 tracks,not run,,209952,top_regions.rst
slice-1,dsa_slice,first synthesis,detailed placement,-206.9,-74838,-6.2,,not run,4825,9461,slice_first_placement.rst
slice-1,dsa_slice,first synthesis,global route,-201.8,-87039,,none,not run,4825,9461,slice_first_placement.rst
slice-1-m5,dsa_slice,first synthesis,detailed placement,-206.8,-97716,,,not run,,9461,slice_grid_pitch.rst
top-1,bateleur_dsa,first synthesis,detailed placement,-473.3,-237538,-6.0,,not run,86105,204391,top_first_placement.rst
top-1,bateleur_dsa,first synthesis,global route,-374.1,-189697,,6 gcell edges by 6 tracks,not run,86105,204391,top_first_placement.rst
top-2,bateleur_dsa,first synthesis,detailed placement,-598.0,-380563,-6.1,,not run,86133,204391,top_first_placement.rst
top-2,bateleur_dsa,first synthesis,global route,-523.5,-324604,,1 gcell edge by 1 track,not run,86133,204391,top_first_placement.rst
slice-2,dsa_slice,second synthesis,detailed placement,-231.0,-23497,-5.9,,not run,4540,8936,second_synthesis.rst
slice-2,dsa_slice,second synthesis,global route,-224.4,-29424,,none,not run,4540,8936,second_synthesis.rst
top-3,bateleur_dsa,first synthesis with slice-2 views,detailed placement,-508.9,-333658,-6.0,,not run,81926,193492,second_synthesis.rst
top-3,bateleur_dsa,first synthesis with slice-2 views,global route,-446.1,-218431,,3 gcell edges by 3 tracks,not run,81926,193492,second_synthesis.rst
slice-3,dsa_slice,third synthesis,clock tree,-339.1,-10540,-225.1,,not run,,8872,slice_route.rst
slice-3,dsa_slice,third synthesis,repair after the tree,-229.9,-19473,1.8,,not run,,8872,slice_route.rst
slice-3,dsa_slice,third synthesis,global route,-220.8,-28949,1.9,none,not run,,8872,slice_route.rst
slice-3,dsa_slice,third synthesis,routed,-214.8,-28388,0.5,none,0 router markers,3920,8872,slice_route.rst
slice-4,dsa_slice,fourth synthesis,repair after the tree,-39.4,-156,10.0,,not run,,9066,slice_route.rst
slice-4,dsa_slice,fourth synthesis,global route,-35.9,-142,10.3,none,not run,,9066,slice_route.rst
slice-4,dsa_slice,fourth synthesis,routed,-38.2,-152,10.6,none,0 router markers,3993,9066,slice_route.rst
slice-4b,dsa_slice,fourth synthesis,routed,-37.6,-150,10.8,none,0 router markers,4012,9066,slice_route.rst
slice-5,dsa_slice,fifth synthesis,global placement,84.7,0,,,not run,,9118,slice_route.rst
slice-5,dsa_slice,fifth synthesis,repair after the tree,5.1,0,10.0,,not run,,9118,slice_route.rst
slice-5,dsa_slice,fifth synthesis,global route,15.7,0,10.2,none,not run,,9118,slice_route.rst
slice-5,dsa_slice,fifth synthesis,routed,18.2,0,6.3,none,0 router markers,4027,9118,slice_route.rst
top-4,bateleur_dsa,first synthesis with slice-3 views,repair after the tree,-497.3,,5.1,,not run,,193492,top_route.rst
top-4,bateleur_dsa,first synthesis with slice-3 views,global route,-405.5,-12587,5.3,528 gcell edges by 594 tracks (free tracks),not run,,193492,top_route.rst
top-4,bateleur_dsa,first synthesis with slice-3 views,routed,-380.9,-11033,6.4,,0 router markers,12114,193492,top_route.rst
top-5,bateleur_dsa,second synthesis with slice-4 views,repair after the tree,-461.9,-11726,5.4,,not run,,198904,top_route.rst
top-5,bateleur_dsa,second synthesis with slice-4 views,global route,-228.3,-685,-11.4,1020 gcell edges by 1157 tracks (free tracks),not run,,198904,top_route.rst
top-5,bateleur_dsa,second synthesis with slice-4 views,routed,-177.3,-535,7.7,,0 router markers,12053,198904,top_route.rst
top-6,bateleur_dsa,third synthesis with slice-5 views,repair after the tree,-218.3,-1035,6.6,,not run,,198904,top_route.rst
top-6,bateleur_dsa,third synthesis with slice-5 views,global route,-142.3,-423,8.5,748 gcell edges by 841 tracks (free tracks),not run,,198904,top_route.rst
top-6,bateleur_dsa,third synthesis with slice-5 views,routed,-95.4,-283,8.5,,0 router markers,11446,198904,top_route.rst
top-7,bateleur_dsa,fourth synthesis with slice-5 views,repair after the tree,-238.5,-730,6.8,,not run,,198904,top_route.rst
top-7,bateleur_dsa,fourth synthesis with slice-5 views,global route,-176.9,-520,5.7,68 gcell edges by 73 tracks (free tracks),not run,,198904,top_route.rst
top-7,bateleur_dsa,fourth synthesis with slice-5 views,routed,-117.7,-343,5.8,,0 router markers,11495,198904,top_route.rst
slice-6,dsa_slice,current RTL (17 entries) synthesized for the layout,repair after the tree,4.2,0,10.0,,not run,,9328,slice_route.rst
slice-6,dsa_slice,current RTL (17 entries) synthesized for the layout,global route,14.8,0,10.1,none,not run,,9328,slice_route.rst
slice-6,dsa_slice,current RTL (17 entries) synthesized for the layout,routed,25.2,0,6.5,none,0 router markers,4132,9328,slice_route.rst
top-8,bateleur_dsa,current RTL (40 chain ends) synthesized for the layout with slice-6 views,repair after the tree,-292.3,-2775,6.6,,not run,,204391,top_route.rst
top-8,bateleur_dsa,current RTL (40 chain ends) synthesized for the layout with slice-6 views,global route,-233.8,-924,8.3,15 gcell edges by 15 tracks (free tracks),not run,,204391,top_route.rst
top-8,bateleur_dsa,current RTL (40 chain ends) synthesized for the layout with slice-6 views,routed,-181.4,-688,8.0,,0 router markers,11706,204391,top_route.rst
slice-signoff-1,dsa_slice,COALESCE_ENTRIES 17 and five chains (commit 78ac4d5),whole sign-off,39.0,0,-33.3,none,18 (M4.S.2),4132,9328,slice_signoff_1.rst
slice-7a,dsa_slice,current RTL (17 entries) synthesized for the layout,repair after the tree,-45.0,-173,10.0,,not run,,9328,slice_signoff_fixes.rst
slice-7a,dsa_slice,current RTL (17 entries) synthesized for the layout,global route,-88.9,-2730,12.2,none,not run,,9328,slice_signoff_fixes.rst
slice-7,dsa_slice,current RTL (17 entries) synthesized for the layout,repair after the tree,0.3,0,10.0,,not run,,9328,slice_signoff_fixes.rst
slice-7,dsa_slice,current RTL (17 entries) synthesized for the layout,global route,1.2,0,10.6,none,not run,,9328,slice_signoff_fixes.rst
top-9,bateleur_dsa,current RTL with the narrowed scan-input exception (commit 965160a) and slice-6 views,routed,20.2,0,8.4,,0 router markers,11611,204391,top_route.rst
slice-7,dsa_slice,current RTL (17 entries) synthesized for the layout,routed,16.7,0,9.4,none,0 router markers; sign-off 18 (M4.S.2 at the SRAM pins),4174,9328,slice_signoff_fixes.rst
top-signoff-1,bateleur_dsa,top-9 with slice-6 (commit 965160a),whole sign-off (partial when recorded),20.2,0,8.4,,not reported,11611,204391,top_signoff_1.rst
slice-8,dsa_slice,one age-order module (commit d4ca87c),routed,15.9,0,11.1,none,0 router markers,4174,9321,
slice-signoff-2,dsa_slice,slice-8 (commit 2d69ec8),whole sign-off,15.9,0,11.1,none,18 (M4.S.2 inside the SRAM abstract),4174,9321,slice_signoff_2.rst
top-10,bateleur_dsa,TAP start request cleared at trst_n (commit 9c3f5dd) with slice-8 views,routed,-3.1,-3,8.4,none,0 router markers,11481,204391,top_lockup_clock.rst
top-11,bateleur_dsa,commit 2d69ec8 with slice-8 views,routed,15.7,0,7.8,none,0 router markers,11353,204391,top_lockup_clock.rst
top-flat-1,bateleur_dsa,top-11 with slice-8,flat timing,-4251.5,-24541,-330.8,,not run,11353,204391,top_flat_timing_1.rst
slice-9,dsa_slice,repair slew and load margins (commit 5439dec),routed,21.5,0,11.6,none,0 router markers,4154,9321,slice_signoff_2.rst
slice-signoff-3,dsa_slice,slice-9 (commit 5439dec),whole sign-off (stopped): electrical fails; lvs routing equiv rtl slack bench passed,,,,,not reported,4154,9321,slice_signoff_2.rst
top-12,bateleur_dsa,chains end in the core domain and controller registers off the tree (commit bb5c13e) with slice-9 views,routed,16.1,0,6.3,none,0 router markers,11033,204391,top_flat_timing_1.rst
top-flat-2,bateleur_dsa,top-12 with slice-9,flat timing,18.0,0,-215.2,,not run,11033,204391,top_flat_timing_1.rst
slice-10,dsa_slice,scan enable tree repaired with scan_en free (commit 8dfee5d),routed,23.4,0,11.5,none,0 router markers,4166,9321,slice_signoff_2.rst
top-13,bateleur_dsa,commit 8dfee5d with slice-10 views,routed,3.3,0,4.7,none,0 router markers,11247,204391,top_flat_timing_1.rst
top-flat-3,bateleur_dsa,top-13 with slice-10,flat timing,7.5,0,-61.0,,not run,11247,204391,top_flat_timing_1.rst
top-14,bateleur_dsa,no lockup beside falling-edge flops (commit ff2cb92) with slice-10 views,routed,16.0,0,5.5,none,0 router markers,11010,204391,top_flat_timing_1.rst
top-flat-4,bateleur_dsa,top-14 with slice-10,flat timing,14.1,0,-188.3,,not run,11010,204391,top_flat_timing_1.rst
slice-signoff-4,dsa_slice,slice-10 (commit 34e02bb),whole sign-off: SIGNOFF PASS,31.0,0,11.6,none,0,4166,9321,slice_signoff_2.rst
top-signoff-2,bateleur_dsa,top-14 with slice-10 (commit ff2cb92),whole sign-off: 23 pass; slack electrical fail; audit timed out,14.1,0,-116.8,none,0 (drc passes),11010,204391,top_signoff_2.rst
top-15,bateleur_dsa,top-14 flow with port buffers and the shift hold repair (scratch; not landed; sign-off shift hold -116.9 ps),routed,-0.0,0,8.4,none,0 router markers,11248,204391,top_signoff_2.rst
top-16,bateleur_dsa,port buffers; no clock gate copies; shift clock balance on the placement's estimate (scratch),routed,11.1,0,7.5,none,0 router markers,11172,204391,top_shift_clock.rst
top-flat-5,bateleur_dsa,top-16 with slice-10,flat timing,-11.3,-14.2,-142.0,,not run,11172,204391,top_shift_clock.rst
top-17,bateleur_dsa,shift clock balance and shift repair on the global route (scratch; sign-off shift hold -9.3 ps at TT),routed,-0.0,0,7.0,none,0 router markers,11209,204391,top_shift_clock.rst
top-flat-6,bateleur_dsa,top-17 with slice-10,flat timing,-6.0,-6.0,-43.1,,not run,11209,204391,top_shift_clock.rst
top-18,bateleur_dsa,balance stops ahead of the core; shift repair to 15 ps at three corners,routed,-0.0,0,9.7,none,0 router markers,11242,204391,top_shift_clock.rst
slice-signoff-5,dsa_slice,slice-10 rebuilt by make signoff (commit b13e00a),whole sign-off: SIGNOFF PASS,31.0,0,11.6,none,0,4166,9321,make_signoff_1.rst
top-flat-7,bateleur_dsa,top-18 with slice-10,flat timing,0.0,0,-16.7,,not run,11242,204391,make_signoff_1.rst
top-signoff-3,bateleur_dsa,top-18 rebuilt by make signoff (commit b13e00a),whole sign-off: 23 checks passed when recorded; the constraint audit still running,3.4,0,4.8,none,0 (drc passes),11242,204391,make_signoff_1.rst
slice-signoff-6,dsa_slice,slice-10 rebuilt by make signoff (commit 13638b5),whole sign-off: SIGNOFF PASS,31.0,0,11.6,none,0,4166,9321,make_signoff_2.rst
top-signoff-4,bateleur_dsa,top-18 rebuilt by make signoff (commit 13638b5),whole sign-off: SIGNOFF FAIL; 28 pass; constrained fails on 39 unbounded scan-input crossings,3.4,0,4.8,none,0 (drc passes),11242,204391,make_signoff_2.rst
top-flat-8,bateleur_dsa,top-18 with slice-10 (commit 13638b5),flat timing,0.0,0,-16.7,,not run,11242,204391,top_input_hold.rst
top-19,bateleur_dsa,input hold repaired 25 ps below the budgets and scan inputs 50 ps below in shift (scratch; branch port-hold-margin a39f370),routed,-0.0,0,10.3,none,0 router markers,11358,204391,top_input_hold.rst
top-flat-9,bateleur_dsa,top-19 with slice-10,flat timing,-0.0,0,10.3,,not run,11358,204391,top_input_hold.rst
top-20,bateleur_dsa,scan-input crossings into ring and TAP chains bounded at 2000 ps instead of a false path (commit 1219828),routed,25.4,0,8.0,none,0 router markers,11179,204391,make_signoff_2.rst
top-flat-10,bateleur_dsa,top-20 with slice-10,flat timing,23.4,0,-27.5,,not run,11179,204391,make_signoff_2.rst
top-21,bateleur_dsa,input hold margins of top-19 on top of the scan-input bound (commit 0eafe19),routed,18.7,0,7.8,none,0 router markers,11252,204391,top_input_hold.rst
top-flat-11,bateleur_dsa,top-21 with slice-10 (commit 0eafe19),flat timing,23.4,0,7.8,,not run,11252,204391,top_input_hold.rst
slice-signoff-7,dsa_slice,slice-10 rebuilt by make signoff (commit 0eafe19),whole sign-off: SIGNOFF PASS,31.0,0,11.6,none,0,4166,9321,make_signoff_3.rst
top-signoff-5,bateleur_dsa,top-21 rebuilt by make signoff (commit 0eafe19),whole sign-off: SIGNOFF PASS,21.4,0,7.0,none,0 (drc passes),11252,204391,make_signoff_3.rst
slice-release-1,dsa_slice,slice-10 of make signoff at 0eafe19 (clone of commit 3acfe56),release run: SIGNOFF PASS,31.0,0,11.6,none,0,4166,9321,release_runs.rst
top-release-1,bateleur_dsa,top-21 with slice-10 rebuilt from a clean clone of commit b0950ea,release run: SIGNOFF FAIL (levels and record; no slice run in its build folder),21.4,0,7.0,none,0 (drc passes),11252,204391,release_runs.rst
slice-release-2,dsa_slice,slice-10 rebuilt from a clean clone of commit b0950ea,release run: SIGNOFF PASS,31.0,0,11.6,none,0,4166,9321,release_runs.rst
slice-release-3,dsa_slice,slice-10 rebuilt by make release from a clean clone of commit 0887158,release run: SIGNOFF PASS,31.0,0,11.6,none,0,4166,9321,release_runs.rst
top-release-2,bateleur_dsa,top-21 with slice-10 rebuilt by make release from a clean clone of commit 0887158,release run: SIGNOFF PASS,21.4,0,7.0,none,0 (drc passes),11252,204391,release_runs.rst
slice-11,dsa_slice,repaired RTL with the granted scan terms in the SRAM port's selects; outline derived (scratch),floorplan,,,,,,,,rtl_repairs.rst
top-22,bateleur_dsa,repaired RTL with slice-11 (scratch; stopped at global route),global route,-75.1,,,,,,204391,rtl_repairs.rst
slice-12,dsa_slice,slice-11 netlist in the outline of slice-10 (CORE_SIZE; scratch),routed,8.0,0,9.9,none,0 router markers,,9321,rtl_repairs.rst
top-23,bateleur_dsa,repaired RTL with slice-12 and the ECO stage (scratch),routed and ECO,0.5,0,4.2,none,0 router markers,,204391,rtl_repairs.rst
top-flat-12,bateleur_dsa,top-23 with slice-12,flat timing,-8.1,,,,not run,,204391,rtl_repairs.rst
slice-13,dsa_slice,repaired RTL (commit cf04358) in the outline of slice-10,routed,20.2,0,9.7,none,0 router markers,4178,9321,rtl_repairs.rst
top-24,bateleur_dsa,repaired RTL with slice-13; fabric outputs repaired 20 ps above their budget (commit af32475),routed and ECO,6.4,0,7.0,none,0 router markers,11348,204391,rtl_repairs.rst
top-flat-13,bateleur_dsa,top-24 with slice-13 (commit af32475),flat timing,10.8,0,7.0,,not run,11348,204391,rtl_repairs.rst
slice-signoff-8,dsa_slice,slice-13 (commit f3c14e0),whole sign-off: SIGNOFF PASS,36.9,0,9.7,none,0,4178,9321,rtl_repairs.rst
top-signoff-6,bateleur_dsa,top-24 with slice-13 (commit f3c14e0),whole sign-off: SIGNOFF PASS,24.0,0,7.4,none,0 (drc passes),11348,204391,rtl_repairs.rst
