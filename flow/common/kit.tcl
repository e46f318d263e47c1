# sky130hd kit settings

set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set pdk_dir $::env(PDK_ROOT)/sky130A

# Views
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set layer_tech $platform_dir/sky130hd.lyt

# Cell layouts for streaming
# These are the PDK's, because Magic's full rules find licon.8a errors in the flow's copy of some cells.
set cell_gds $pdk_dir/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds

# Corners
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set slow_corner ss_100C_1v60
set fast_corner ff_n40C_1v95
foreach corner $corners {
  set cell_lib($corner) $pdk_dir/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
}

# Extraction rules per corner
set rc_rules(ss_100C_1v60) $pdk_dir/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set rc_rules(tt_025C_1v80) $pdk_dir/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
set rc_rules(ff_n40C_1v95) $pdk_dir/libs.tech/openlane/rules.openrcx.sky130A.min.calibre

# Cells
set site unithd
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_cell sky130_fd_sc_hd__conb_1
set port_buffer sky130_fd_sc_hd__buf_4

# Barred cells
# Probe and low-power cells are barred as in the platform. The enable flop is barred too, because its
# scan twin sedfxtp adds about twice the delay of sdfxtp to a path.
set dont_use_cells {
  sky130_fd_sc_hd__probe*
  sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__edfxtp_1
}

# Delay cells, for hold repair only
set delay_cells {
  sky130_fd_sc_hd__clkdlybuf4s*
  sky130_fd_sc_hd__dlygate*
  sky130_fd_sc_hd__dlymetal*
}

# SRAM macro and its run-time views
set sram_name sky130_sram_2kbyte_1rw1r_32x512_8
set sram_lib_source $pdk_dir/libs.ref/sky130_sram_macros/lib/${sram_name}_TT_1p8V_25C.lib
set sram_lef_source $pdk_dir/libs.ref/sky130_sram_macros/lef/$sram_name.lef
set sram_lib build/kit/${sram_name}_TT_1p8V_25C.lib
set sram_lef build/kit/$sram_name.lef
