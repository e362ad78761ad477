# make flat-timing on T20 (base, 6_final.v and 6_final.spef) with E19 in each partition, at 04c5b1b (run F6); flat/summary.csv as written
corner,mode,setup_wns_ps,hold_wns_ps,boundary_setup_ps,boundary_hold_ps,unlinked,unannotated,partially_annotated,unannotated_unloaded,parasitics,spef_warnings,status,failures
slow,func,19.1,-1.9,28.2,33.6,0,0,0,1906,spef,0,fail,"negative hold slack"
slow,shift,5129.7,-70.2,5129.7,241.4,0,0,0,1906,spef,0,fail,"negative hold slack"
fast,func,184.3,-15.4,321.1,-15.4,0,0,0,1906,spef,0,fail,"negative hold slack"
fast,shift,5447.1,-50.2,5447.1,142.5,0,0,0,1906,spef,0,fail,"negative hold slack"
typical,func,129.1,-1.2,265.1,6.0,0,0,0,1906,spef,0,fail,"negative hold slack"
typical,shift,5345.1,-56.5,5345.1,186.3,0,0,0,1906,spef,0,fail,"negative hold slack"
