corner,mode,setup_wns_ps,hold_wns_ps,boundary_setup_ps,boundary_hold_ps,unlinked,unannotated,partially_annotated,unannotated_unloaded,parasitics,spef_warnings,status,failures
slow,func,-25.6,19.0,90.8,37.9,0,0,0,1906,spef,0,fail,"negative setup slack"
slow,shift,5030.3,25.9,5030.3,256.6,0,0,0,1906,spef,0,pass,""
fast,func,213.8,-19.7,327.5,-10.4,0,0,0,1906,spef,0,fail,"negative hold slack"
fast,shift,5380.2,1.6,5412.1,120.6,0,0,0,1906,spef,0,pass,""
typical,func,144.9,-3.9,280.9,14.8,0,0,0,1906,spef,0,fail,"negative hold slack"
typical,shift,5261.8,10.8,5275.3,169.2,0,0,0,1906,spef,0,pass,""
