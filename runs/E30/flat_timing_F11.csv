corner,mode,setup_wns_ps,hold_wns_ps,boundary_setup_ps,boundary_hold_ps,unlinked,unannotated,partially_annotated,unannotated_unloaded,parasitics,spef_warnings,status,failures
slow,func,13.4,15.0,136.1,35.5,0,0,0,1957,spef,0,pass,""
slow,shift,5064.0,31.2,5095.6,256.6,0,0,0,1957,spef,0,pass,""
fast,func,173.4,9.9,317.7,10.1,0,0,0,1957,spef,0,pass,""
fast,shift,5392.5,10.4,5458.0,120.6,0,0,0,1957,spef,0,pass,""
typical,func,124.4,13.6,268.4,23.5,0,0,0,1957,spef,0,pass,""
typical,shift,5274.5,18.7,5331.7,169.2,0,0,0,1957,spef,0,pass,""
