s/^\(  RM_IHPSG13_2P_512x32_c2_bm_bist \\u_table_a\.\)u_macro /\1u_sram.u_macro /
