corner,mode,setup_wns_ps,hold_wns_ps,boundary_setup_ps,boundary_hold_ps,unlinked,unannotated,partially_annotated,unannotated_unloaded,parasitics,spef_warnings,status,failures
slow,func,-35.3,6.1,142.9,25.2,0,0,0,1892,spef,0,fail,"negative setup slack"
slow,shift,5083.1,-54.9,5083.1,244.3,0,0,0,1892,spef,0,fail,"negative hold slack"
fast,func,199.1,-32.3,339.3,-32.3,0,0,0,1892,spef,0,fail,"negative hold slack"
fast,shift,5420.9,-40.2,5420.9,115.7,0,0,0,1892,spef,0,fail,"negative hold slack"
typical,func,145.5,-7.8,292.9,-7.8,0,0,0,1892,spef,0,fail,"negative hold slack"
typical,shift,5315.6,-45.4,5315.6,162.0,0,0,0,1892,spef,0,fail,"negative hold slack"
