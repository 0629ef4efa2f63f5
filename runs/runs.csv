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
