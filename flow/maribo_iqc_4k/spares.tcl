# 4K top spare groups, as the base product's

source flow/maribo_iqc/spares.tcl
