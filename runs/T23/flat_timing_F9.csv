# make flat-timing FLAT_JOBS=2 on T23/E29/V13 (variant vt) with E25 in each partition, 12:30 to 12:44; build/flat/summary.csv as written
corner,mode,setup_wns_ps,hold_wns_ps,boundary_setup_ps,boundary_hold_ps,unlinked,unannotated,partially_annotated,unannotated_unloaded,parasitics,spef_warnings,status,failures
slow,func,6.5,19.6,134.2,31.3,0,0,0,1953,spef,0,pass,""
slow,shift,5027.7,33.0,5214.7,241.2,0,0,0,1953,spef,0,pass,""
fast,func,151.6,0.0,316.7,10.1,0,0,0,1953,spef,0,pass,""
fast,shift,5385.9,3.5,5485.2,113.6,0,0,0,1953,spef,0,pass,""
typical,func,103.5,14.7,267.9,19.8,0,0,0,1953,spef,0,pass,""
typical,shift,5257.4,18.4,5404.6,159.6,0,0,0,1953,spef,0,pass,""
