corner,mode,setup_wns_ps,hold_wns_ps,boundary_setup_ps,boundary_hold_ps,unlinked,unannotated,partially_annotated,unannotated_unloaded,parasitics,spef_warnings,status,failures
slow,func,-91.3,15.0,136.1,36.9,0,0,0,1957,spef,0,fail,"negative setup slack"
slow,shift,5064.2,24.0,5095.6,256.6,0,0,0,1957,spef,0,pass,""
fast,func,159.6,7.9,317.8,9.0,0,0,0,1957,spef,0,pass,""
fast,shift,5392.8,9.1,5458.3,120.6,0,0,0,1957,spef,0,pass,""
typical,func,112.9,13.5,267.7,24.1,0,0,0,1957,spef,0,pass,""
typical,shift,5273.6,14.2,5330.9,169.2,0,0,0,1957,spef,0,pass,""
