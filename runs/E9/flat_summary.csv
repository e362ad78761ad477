corner,mode,setup_wns_ps,hold_wns_ps,boundary_setup_ps,boundary_hold_ps,unlinked,unannotated,partially_annotated,unannotated_unloaded,parasitics,spef_warnings,status,failures
slow,func,-447.2,-18.2,-136.7,70.5,0,0,1,1973,spef,0,fail,"negative hold slack; negative setup slack"
slow,shift,4941.1,36.2,5056.1,297.9,0,0,1,1973,spef,0,pass,""
fast,func,-15.8,-30.8,199.0,-16.7,0,0,1,1973,spef,0,fail,"negative hold slack; negative setup slack"
fast,shift,5354.9,-1.7,5403.0,142.1,0,0,1,1973,spef,0,fail,"negative hold slack"
typical,func,-119.4,-25.4,80.0,25.3,0,0,1,1973,spef,0,fail,"negative hold slack; negative setup slack"
typical,shift,5215.2,20.1,5289.2,197.7,0,0,1,1973,spef,0,pass,""
