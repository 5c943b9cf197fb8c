# 4K top power grid, as the base product's

source flow/maribo_iqc/grid.tcl
