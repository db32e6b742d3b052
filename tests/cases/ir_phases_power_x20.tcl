# every cell draws 20 times its workload power
set power_scale [expr {$power_scale * 20}]
