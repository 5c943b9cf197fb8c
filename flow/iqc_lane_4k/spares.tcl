# 4K lane spare groups: the base lane's script with the 4K's settings

source flow/iqc_lane/spares.tcl
