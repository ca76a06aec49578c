rtl/dsplane_pkg.sv
rtl/dsp_reset_sync.sv
rtl/dsp_sync.sv
rtl/dsp_clock_gate.sv
rtl/dsp_fifo.sv
rtl/dsp_out_fifo.sv
rtl/dsp_stage_ram.sv
rtl/dsp_depth_table.sv
rtl/dsp_stencil_table.sv
rtl/dsp_reg_port.sv
rtl/dsp_split_xbar.sv
rtl/dsp_compactor.sv
rtl/dsp_split_path.sv
rtl/dsp_expander.sv
rtl/dsp_merge_xbar.sv
rtl/dsp_merge_path.sv
rtl/dsp_meta_ctrl.sv
rtl/dsp_split_ctrl.sv
rtl/dsp_merge_ctrl.sv
rtl/dsp_plane_arb.sv
rtl/dsplane.sv
