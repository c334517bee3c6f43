# ----------------------------------------------------------------------------
# netlist.sed  BIST write enable of u_hist3 tied low
# ----------------------------------------------------------------------------
/^ RM_IHPSG13_1P_512x64_c2_bm_bist \\u_core\/u_history\/u_hist3\/g_macro\.u_macro /,/;$/ s/\.A_BIST_WEN([^)]*)/.A_BIST_WEN(1'b0)/
