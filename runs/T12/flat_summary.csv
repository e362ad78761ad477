# Copy of build/flat/summary.csv written by make flat-timing on T12 and E6 (run F2)
corner,mode,setup_wns_ps,hold_wns_ps,boundary_setup_ps,boundary_hold_ps,unlinked,unannotated,partially_annotated,unannotated_unloaded,parasitics,spef_warnings,status,failures
slow,func,-146.7,0.9,-94.6,88.1,0,0,0,1973,spef,0,fail,"negative setup slack"
slow,shift,5109.4,-49.4,5109.4,285.4,0,0,0,1973,spef,0,fail,"negative hold slack"
fast,func,111.7,-13.2,217.8,1.5,0,0,0,1973,spef,0,fail,"negative hold slack"
fast,shift,5402.9,-44.4,5419.2,141.8,0,0,0,1973,spef,0,fail,"negative hold slack"
typical,func,29.2,-7.1,106.9,41.5,0,0,0,1973,spef,0,fail,"negative hold slack"
typical,shift,5306.8,-45.6,5308.8,197.5,0,0,0,1973,spef,0,fail,"negative hold slack"
