# 4K lane power grid: the base lane's script with the 4K's settings

source flow/iqc_lane/grid.tcl
