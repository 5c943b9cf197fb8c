// Product selection: the base product, or Maribo-IQC 4K where IQC_4K is defined
`ifndef IQC_PRODUCT_SVH
`define IQC_PRODUCT_SVH

`ifdef IQC_4K
`define IQC_FFT_POINTS 4096
`define IQC_TOP maribo_iqc_4k
`define IQC_LANE iqc_lane_4k
`define IQC_LANE_SRAM RM_IHPSG13_2P_1024x32_c2_bm_bist
`else
`define IQC_FFT_POINTS 2048
`define IQC_TOP maribo_iqc
`define IQC_LANE iqc_lane
`define IQC_LANE_SRAM RM_IHPSG13_2P_512x32_c2_bm_bist
`endif

`endif
