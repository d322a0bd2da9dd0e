run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit
part-place-1,lpc_part,placed,+0.896,0.000,-0.484,0,not run,305110,uncommitted outline 1064.16 x 994.14
part-grt-trial-1,lpc_part,global route (trial),+1.06,0.00,+0.30,0,not run,320423,uncommitted outline 1064.16 x 994.14
part-place-2,lpc_part,placed,+0.545,0.000,-0.544,0,not run,303950,b00afab
part-grt-trial-2,lpc_part,global route (trial),+0.34,0.00,+0.30,1,not run,319993,b00afab
top-place-1,lpc_top,placed,+1.148,0.000,-0.611,105,not run,320695,uncommitted table beside column
top-place-2,lpc_top,placed,+1.209,0.000,-0.590,225,not run,not kept,uncommitted table beside column
top-place-3,lpc_top,placed,+1.014,0.000,-0.609,94,not run,319245,b00afab
