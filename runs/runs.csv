run,level,stage,commit,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,record
slice first synthesis (16 entries),tlb_slice,synthesis,69c15f7,,,,,,8030,slice-trial-synthesis.rst
slice synthesis (19 entries),tlb_slice,synthesis,d2af999,,,,,,8249,slice-trial-synthesis.rst
slice placement,tlb_slice,placement (ideal clock),d2af999,0.0304,0.0,,,,9346,slice-placement.rst
slice clock tree and global route,tlb_slice,global route,7117aa9,-0.0009,-0.0009,0.0120,0,,,
top on a stand-in slice abstract,tlb_cluster,placement (ideal clock),69c15f7,-0.0081,,,,,,cluster-first-placement.rst
top on the placed slice's views,tlb_cluster,placement (ideal clock),ee590a5,-0.8376,,,,,5143,cluster-first-placement.rst
slice detailed route and final,tlb_slice,final (extracted),ef24ef2,0.0124,0.0,0.0082,0,0,9933,slice-route.rst
slice timing ECO (stopped in its detailed route),tlb_slice,ECO,ef24ef2,0.0124,0.0,0.0120,,,,slice-route.rst
top on the routed slice's views,tlb_cluster,placement (ideal clock),5b3cb7d,-0.0710,,,,,5122,
slice ECO with clock pin buffer and slew repair (stopped in its detailed route),tlb_slice,ECO,011449f,0.0103,0.0,0.0120,,,,slice-route.rst
top clock tree on the routed slice's views,tlb_cluster,clock tree (placement parasitics),4c5b752,-0.1049,-0.4006,0.0092,,,,cluster-route.rst
top global route with stock layer assignment (stopped in setup repair),tlb_cluster,global route,4c5b752,-0.2753,-51.6610,-0.0881,0,,,cluster-route.rst
top global route with resistance-aware layer assignment after hold repair,tlb_cluster,global route,b927595,-0.0584,-1.1262,-0.0087,0,,,cluster-route.rst
slice rebuilt with the clock port buffer in its tree stage,tlb_slice,final (extracted),c69e58a,0.0212,0.0,0.0079,0,0,9921,slice-route.rst
slice at the fixed outline with a threshold swap after routing,tlb_slice,final (extracted),d20a881,0.0107,0.0,0.0042,0,0,9962,slice-route.rst
top on the slice at its fixed outline,tlb_cluster,final (extracted),353ed09,-0.1220,-7.6157,-0.0110,0,100,7260,cluster-route.rst
slice with scan_en's shift budget in its global-route hold repair,tlb_slice,final (extracted),f651df9,0.0103,0.0,0.0038,0,0,9962,slice-route.rst
"top with split clock leaves, balance target, crossbar tightening and a threshold swap after routing",tlb_cluster,final (extracted),00c48a5,-0.0697,-1.8400,-0.0002,0,0,7014,cluster-route.rst
"top trial: clock spine, fitted wires, derated views, slices' latency counted twice",tlb_cluster,global route,9176154,-0.0343,-0.0343,0.0219,0,,,cluster-closure.rst
top trial: slices' ideal latency fixed,tlb_cluster,global route,9593082,-0.0278,-0.0278,0.0213,0,,,cluster-closure.rst
top with the clock spine and fitted wires,tlb_cluster,global route,1bd2b19,0.0107,0.0,0.0206,0,,,cluster-closure.rst
top with the clock spine and fitted wires,tlb_cluster,detailed route (extracted),1bd2b19,-0.0131,-0.0131,0.0149,0,0,,cluster-closure.rst
top with the clock spine and fitted wires,tlb_cluster,final after the ECO (extracted),1bd2b19,-0.0439,-0.1646,0.0160,0,0,,cluster-closure.rst
"ECO trial on the top of the flow of 1bd2b19",tlb_cluster,final after the ECO (extracted),b0e5f70,-0.0221,-0.0647,0.0157,0,0,,cluster-closure.rst
"top with legalized tap balance and refitted wires",tlb_cluster,global route,b0e5f70,0.0102,0.0,0.0228,0,,,cluster-closure.rst
"top with legalized tap balance and refitted wires",tlb_cluster,detailed route (extracted),b0e5f70,0.0128,0.0,0.0206,0,0,,cluster-closure.rst
"top ECO routed again from the guides, on the build of b0e5f70",tlb_cluster,ECO (extracted),103c9c5,0.0192,0.0,0.0203,0,0,,cluster-closure.rst
"top with the transition stage, on the build of b0e5f70",tlb_cluster,final (extracted),103c9c5,0.0101,0.0,0.0192,0,0,,cluster-closure.rst
"top rebuilt from an empty build folder, on the rebuilt slice",tlb_cluster,detailed route (extracted),a905790,0.0115,0.0,0.0198,0,0,,cluster-closure.rst
"top rebuilt from an empty build folder, on the rebuilt slice",tlb_cluster,ECO (extracted),a905790,0.0255,0.0,0.0194,0,0,,cluster-closure.rst
"top rebuilt from an empty build folder, with the threshold-swap stage",tlb_cluster,final (extracted),a905790,0.0228,0.0,0.0204,0,0,,cluster-closure.rst
"slice rebuilt from an empty build folder",tlb_slice,final (extracted),98b4bd5,0.0103,0.0,0.0098,0,0,6286,slice-route.rst
"slice B0 ECO routed from the guides",tlb_slice,B0 ECO (extracted),98b4bd5,0.0057,0.0,0.0049,0,0,6294,eco-b0.rst
"top sign-off run on the rebuilt top",tlb_cluster,sign-off,a905790,0.0250,0.0,0.0204,0,0,7033,cluster-closure.rst
"top B0 ECO on the routed A0 top, first pass routed",tlb_cluster,B0 ECO (extracted),b4c9034,0.0190,0.0,0.0147,0,0,,eco-b0.rst
"top B0 ECO, second pass routed",tlb_cluster,B0 transition pass (extracted),b4c9034,0.0145,0.0,0.0158,0,0,,eco-b0.rst
"top B0 ECO, threshold pass",tlb_cluster,B0 threshold pass (extracted),b4c9034,0.0145,0.0,0.0158,0,0,,eco-b0.rst
"top with a buffer at the core_clk port",tlb_cluster,global route,a14fd8c,0.0203,0.0,0.0219,0,,,cluster-closure.rst
"top with a buffer at the core_clk port",tlb_cluster,detailed route (extracted),a14fd8c,0.0132,0.0,0.0194,0,0,,cluster-closure.rst
"top with a buffer at the core_clk port",tlb_cluster,final (extracted),a14fd8c,0.0117,0.0,0.0187,0,0,,cluster-closure.rst
"slice B0 ECO with twice the width on the SRAM clock nets (stopped at pass 56)",tlb_slice,B0 ECO detailed route,a14fd8c,,,,,3,,eco-b0.rst
"top B0 ECO on the A0 top rebuilt with the port buffer, first pass routed",tlb_cluster,B0 ECO (extracted),a14fd8c,0.0145,0.0,0.0134,0,0,,eco-b0.rst
"top B0 ECO on the rebuilt top, second pass routed",tlb_cluster,B0 transition pass (extracted),a14fd8c,0.0181,0.0,0.0144,0,0,,eco-b0.rst
"top B0 ECO on the rebuilt top, threshold pass and final",tlb_cluster,B0 final (extracted),a14fd8c,0.0181,0.0,0.0144,0,0,,eco-b0.rst
"slice B0 leaf clock net routed again on M5 and M6 (stopped in pass 2)",tlb_slice,B0 clock reroute detailed route,6409e91,,,,,1973,,eco-b0.rst
"slice rebuilt from an empty build folder, inputs of 98b4bd5",tlb_slice,sign-off,fde3a6c,0.0103,0.0,0.0098,0,0,6286,cluster-closure.rst
"top from the RTL of the invalidation fixes",tlb_cluster,global route,8149e65,,0.0,0.0231,0,,,cluster-closure.rst
"top from the RTL of the invalidation fixes",tlb_cluster,detailed route (extracted),8149e65,0.0080,0.0,0.0226,0,0,,cluster-closure.rst
"top from the RTL of the invalidation fixes",tlb_cluster,ECO (extracted),8149e65,0.0160,0.0,0.0226,0,0,,cluster-closure.rst
"slice B0 ECO with the tag SRAM clock net's guides on M5 and M6",tlb_slice,B0 ECO (extracted),36d8775,,,0.0047,,0,,eco-b0.rst
"top from the RTL of the invalidation fixes",tlb_cluster,final (extracted),8149e65,0.0210,0.0,0.0227,0,0,7142.6,cluster-closure.rst
"top from the RTL of the invalidation fixes",tlb_cluster,sign-off,8149e65,0.0224,0.0,0.0229,0,0,7142.6,cluster-closure.rst
"B0 top on the A0 top of the invalidation fixes",tlb_cluster_b0,B0 ECO route,7f5ac2f,,,,0,21,,eco-b0.rst
"top functional ECO of the walk queue's stale mark, on the top of 8149e65's RTL",tlb_cluster,functional ECO (unrouted estimate),bb08651,0.0210,0.0,0.0227,0,,,cluster-closure.rst
"top functional ECO of the walk queue's stale mark, on the top of 8149e65's RTL",tlb_cluster,final (extracted),bb08651,0.0252,0.0,0.0226,0,0,,cluster-closure.rst
"top functional ECO of the walk queue's stale mark, on the top of 8149e65's RTL",tlb_cluster,sign-off,04d28ff,0.0267,0.0,0.0228,0,0,7144.7,cluster-closure.rst
"B0 top on the A0 top of the functional ECO",tlb_cluster_b0,B0 ECO route,7e5deaa,,,,0,15,,eco-b0.rst
