run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
001,2026-12-20,afd_port,synthesis,+15,0,,,,4798,first netlist at QUEUES_PER_PORT=16; 14033 cells; estimate of the synthesis tool
001,2026-12-20,afd_fair,synthesis,+3,0,,,,2568,15851 cells; estimate of the synthesis tool
001,2026-12-20,afd_top,synthesis,+1,0,,,,,7885 cells with both partitions as black boxes; estimate of the synthesis tool
002,2026-12-20,afd_port,place,-27.1,-134.4,,,,,scan flops in; repair limited to LVT and RVT
002,2026-12-20,afd_fair,place,+38.7,0,,,,,scan flops in
002,2026-12-20,afd_top,place,+47.3,0,,,,,partitions as placement-level views without their clock latency
