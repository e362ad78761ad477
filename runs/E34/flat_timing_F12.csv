# make flat-timing on V17 and P16 (F12), within make signoff at b2b2785; written by flow/scripts/flat_timing.tcl
corner,mode,setup_wns_ps,hold_wns_ps,boundary_setup_ps,boundary_hold_ps,unlinked,unannotated,partially_annotated,unannotated_unloaded,parasitics,spef_warnings,status,failures
slow,func,31.1,14.6,136.6,36.4,0,0,0,1957,spef,0,pass,""
slow,shift,5005.5,31.2,5080.2,256.6,0,0,0,1957,spef,0,pass,""
fast,func,166.3,10.0,317.4,10.2,0,0,0,1957,spef,0,pass,""
fast,shift,5321.6,10.7,5445.2,120.6,0,0,0,1957,spef,0,pass,""
typical,func,119.8,13.6,268.3,23.0,0,0,0,1957,spef,0,pass,""
typical,shift,5208.2,18.7,5318.0,169.2,0,0,0,1957,spef,0,pass,""
