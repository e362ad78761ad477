corner,mode,setup_wns_ps,hold_wns_ps,boundary_setup_ps,boundary_hold_ps,unlinked,unannotated,partially_annotated,unannotated_unloaded,parasitics,spef_warnings,status,failures
slow,func,-112.0,-3.8,-95.5,117.0,0,0,0,1982,spef,0,fail,"negative hold slack; negative setup slack"
slow,shift,5092.2,-36.7,5092.2,278.3,0,0,0,1982,spef,0,fail,"negative hold slack"
fast,func,133.9,-12.2,222.7,25.9,0,0,0,1982,spef,0,fail,"negative hold slack"
fast,shift,5425.4,-32.3,5425.4,141.8,0,0,0,1982,spef,0,fail,"negative hold slack"
typical,func,56.3,-4.0,112.9,67.4,0,0,0,1982,spef,0,fail,"negative hold slack"
typical,shift,5315.3,-35.2,5315.3,197.5,0,0,0,1982,spef,0,fail,"negative hold slack"
