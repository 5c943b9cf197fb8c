# 4K top scan chains, as the base product's

source flow/maribo_iqc/scan_stitch.tcl
