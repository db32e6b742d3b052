# every cell of the tile draws four times its workload power
set power_scale [expr {$power_scale * 4}]
