# 4K lane floorplan: the base lane's script with the 4K's settings

source flow/iqc_lane/floorplan.tcl
