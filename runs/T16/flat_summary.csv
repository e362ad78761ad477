corner,mode,setup_wns_ps,hold_wns_ps,boundary_setup_ps,boundary_hold_ps,unlinked,unannotated,partially_annotated,unannotated_unloaded,parasitics,spef_warnings,status,failures
slow,func,-440.7,-293.0,-114.1,-191.4,0,0,0,1982,spef,0,fail,"negative hold slack; negative setup slack"
slow,shift,4847.9,-228.3,5103.8,280.7,0,0,0,1982,spef,0,fail,"negative hold slack"
fast,func,-109.8,-327.4,201.1,-264.6,0,0,0,1982,spef,0,fail,"negative hold slack; negative setup slack"
fast,shift,5245.9,-276.6,5421.1,142.1,0,0,0,1982,spef,0,fail,"negative hold slack"
typical,func,-228.1,-313.8,88.8,-234.6,0,0,0,1982,spef,0,fail,"negative hold slack; negative setup slack"
typical,shift,5109.5,-258.5,5313.0,197.8,0,0,0,1982,spef,0,fail,"negative hold slack"
