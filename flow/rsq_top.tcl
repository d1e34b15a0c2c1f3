# ============================================================================
# rsq_top.tcl : Tazawa-RSQ top level settings by stage
# ============================================================================

# ---- synthesis -------------------------------------------------------------
# The partitions are hardened apart and stay instances of their own modules.
set top_module      rsq_top
set macro_cells     {}
set blackboxes      {rsq_bank rsq_probe}
set synth_vts       {RVT LVT}
set layout_vts      {RVT LVT SLVT}
set sdc_modes       {func shift}

# ---- pins ------------------------------------------------------------------
set pin_sides {
    left   {lnk_*}
    top    {l2_*}
    right  {mem_*}
    bottom {axi_* clk scan_clk clk_axi_phase rst_core_n rst_axi_n scan_mode scan_en scan_in* scan_out*}
}

# ---- scan ------------------------------------------------------------------
# The top's own chains use scan_in[15:12] and scan_out[15:12].
set scan_enable_port scan_en
set scan_in_port    scan_in
set scan_out_port   scan_out
set scan_chains     4
set clock_ports     {clk scan_clk}
set scan_max_length 1700

# ---- placement -------------------------------------------------------------
set signal_layers   M2-M7
