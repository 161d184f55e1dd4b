run,record,rtl,stage,tracker_entries,synth_cells,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,core_um2
synth-416-a,tracker_size,0f4db04,synth,416,126824,,,,,,33945,
synth-166,tracker_size,0f4db04,synth,166,77893,,,,,,27134,
synth-416-b,tracker_size,bd90bac,synth,416,108410,,,,,,31514,
synth-245,tracker_size,bd90bac,synth,245,78224,,,,,,27292,
synth-416-c,tracker_size,2776487,synth,416,115239,,,,,,32465,
synth-208,tracker_size,2776487,synth,208,78145,,,,,,27350,
synth-416-d,tracker_size,cace184,synth,416,115100,,,,,,32470,
synth-210,tracker_size,cace184,synth,210,77988,,,,,,27338,
place-416-first,ring_constraints,working copy,place,416,137809,-9423.5,-2712281,,0.099,,,62561
place-416-mux,ring_constraints,working copy,place,416,137809,-9205.9,-298545,5.0,0.099,,39664,62561
place-416-strap,ring_constraints,working copy,place,416,137809,-119.1,-733.3,5.0,0.099,,39726,62561
place-166,place_166,0f4db04,place,166,77893,-39.4,-134.6,5.0,0.099,,30068,48148
tree-trial-166,trial_tree,0f4db04,clock tree (trial),166,77893,-322.1,-6767.0,-192.3,,,,48148
place-245-scan-out,place_245,bd90bac,place,245,78224,-107.4,-145.7,4.3,0.100,,30278,48290
place-245-narrow,place_245,bd90bac,place,245,78224,-15.1,-47.3,4.5,0.100,,30278,48290
place-245,place_245,bd90bac,place,245,78224,-45.0,-46.5,4.8,0.099,,30279,49558
place-245-strips,place_245,bd90bac,place,245,78224,-72.5,-498.0,6.3,0.099,,30330,49558
place-416,tracker_size,bd90bac,place,416,108410,-42.6,-165.8,4.4,0.099,,35279,58071
place-208,place_208,2776487,place,208,78145,-110.8,-234.9,5.2,0.099,,30344,49679
place-210,place_210,cace184,place,210,77988,-15.3,-208.9,4.6,0.099,,30463,49602
cts-1,cts_1,0f4db04,clock tree,170,78258,0.0,0.0,-19.2,,,,48181
cts-2,cts_1,0f4db04,clock tree,170,78258,-25.2,-68.6,7.3,,,30804,48181
route-1,route_1,0f4db04,global route (detail stopped DRT-0073),170,78258,-3.6,-3.6,9.4,101,stopped,,48181
route-2,route_1,0f4db04,route,166,77893,24.8,0.0,24.1,57,267,31113,48148
route-3,route_1,0f4db04,final,166,77893,25.9,0.0,4.4,90,0,31267,48148
hold-4,hold_1,0f4db04,final,166,77893,30.4,0.0,2.3,33,0,30963,48148
hold-5,hold_1,0f4db04,final,166,77893,51.7,0.0,5.9,64,0,30994,48148
flow-245,final_1,bd90bac,global route (detail stopped DRT-0073),245,78224,22.7,0.0,6.5,97,stopped,30949,49558
final-1,final_1,bd90bac,gds,245,78224,24.7,0.0,5.3,188,0,31096,49558
final-2,final_1,bd90bac,gds,245,78224,10.7,0.0,4.8,155,0,31115,49558
place-416-cg-1,clock_gating_416,bd90bac,place,416,85863,-50.9,-1254.4,4.9,,,,55255
final-416-cg-1,clock_gating_416,cace184,gds,416,93205,-122.6,-122.6,4.0,88,0,37188,57219
final-416-cg-2,clock_gating_416,cace184,gds,416,93205,11.9,0.0,5.6,154,0,36761,57219
final-416-cg-3,clock_gating_416,cace184,gds,416,93205,31.3,0.0,5.1,152,0,36780,57219
final-416-freeze-1,cts_2,aae05e6,gds,416,93326,25.0,0.0,6.1,173,0,36589,59397
final-416-freeze-2,cts_2,aae05e6,gds,416,93326,5.3,0.0,4.2,250,0,36648,59397
final-416-freeze-3,cts_2,aae05e6,gds,416,93326,59.8,0.0,5.6,162,0,35876,59397
final-416-freeze-4,cts_2,aae05e6,gds,416,93326,28.6,0.0,6.2,123,0,35995,59397
final-416-freeze-5,cts_2,aae05e6,gds,416,93326,37.4,0.0,3.9,158,0,35995,59397
final-416-freeze-6,cts_2,aae05e6,gds,416,93326,53.0,0.0,6.4,111,0,35995,59397
final-416-freeze-7,cts_2,aae05e6,gds,416,93326,47.2,0.0,5.4,130,0,35969,59397
final-416-freeze-8,cts_2,aae05e6,gds,416,93326,64.1,0.0,5.4,115,0,35951,59397
final-416-freeze-9,ir_1,aae05e6,gds,416,93326,64.1,0.0,5.2,115,0,35951,59397
final-416-freeze-10,gatesim_1,e305a07,gds,416,93085,4.2,0.0,3.4,222,0,35809,59397
final-416-freeze-11,ir_1,e305a07,gds,416,93085,45.0,0.0,5.1,299,0,36018,59397
final-416-freeze-12,signoff_full_2,e305a07,gds,416,93085,14.3,0.0,5.7,299,0,36044,59397
final-416-freeze-13,signoff_full_3,e305a07,gds,416,93085,14.3,0.0,5.7,299,0,36044,59397
R3,congestion_1,ce0ccec,gds,416,93282,6.2,0.0,20.6,279,0,36036,58118
F1,congestion_1,working copy,route,416,93282,-56.4,-202.7,20.6,2,0,35956,58118
D1,congestion_1,working copy,route,416,93282,26.9,0.0,23.5,219,0,35870,58118
F2,congestion_1,3d2a2fb,gds,416,93282,37.7,0.0,23.7,45,0,35898,58118
O1,outline_1,ce0ccec,final,416,93282,8.3,0.0,19.5,160,0,35927,59397
release-1,release_1,f1c5f7e,gds,416,93257,37.7,0.0,23.7,45,0,35899,58118
base-1,nextfit_layout_1,aee8595,gds,416,93282,37.7,0.0,23.7,68,0,35898,58118
nf-1,nextfit_layout_1,d37d197,gds,416,96178,39.2,0.0,20.3,73,0,36087,58118
nf-2,nextfit_layout_1,7ca3f62,gds,416,95520,8.0,0.0,21.2,88,0,36030,58118
release-3-record,release_3,ad6b85a,gds,416,95520,8.0,0.0,21.2,88,0,36031,58118
release-3,release_3,f48fef9,gds,416,95520,8.0,0.0,21.2,88,0,36031,58118
r1,signoff_6,b3fe5b6,gds,416,,2.4,0.0,22.0,,0,,58118
r2,signoff_6,fdc2383,gds,416,,47.9,0.0,18.7,,0,,58118
r3,signoff_6,c75c169,gds,416,,23.7,0.0,21.3,,0,36514,58118
r4,signoff_6,41acff9,gds,416,97839,2.0,0.0,24.0,112,0,36321,58118
r5,signoff_6,b920c86,gds,416,97889,42.6,0.0,20.5,31,0,36457,58118
r6,signoff_6,b920c86,gds,416,97889,28.0,0.0,20.5,31,0,36457,58118
signoff-6,signoff_6,939c574,gds,416,97839,2.0,0.0,24.0,112,0,36321,58118
r7,scan_order_1,3ece362,final,416,98279,3.0,0.0,23.2,,0,36373,58118
r8,scan_order_1,240f33c,final,416,98279,6.4,0.0,21.4,,0,36084,58118
r9,scan_order_1,17df36f,final,416,98176,17.1,0.0,21.6,243,0,36126,58118
r10,scan_order_1,17df36f,final,416,98176,9.4,0.0,20.4,251,0,36125,58118
signoff-7,signoff_7,22b4701,gds,416,98176,17.1,0.0,21.6,243,0,36126,58118
