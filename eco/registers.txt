# registers and clock gates whose inputs the ECO changes or which it adds, as named by synthesis

# limited-range clip after the luma and chroma rounding
u_blend.m_axis_tdata[[]0[]]$_DFF_PN0_
u_blend.m_axis_tdata[[]1[]]$_DFF_PN0_
u_blend.m_axis_tdata[[]2[]]$_DFF_PN0_
u_blend.m_axis_tdata[[]3[]]$_DFF_PN0_
u_blend.m_axis_tdata[[]4[]]$_DFF_PN0_
u_blend.m_axis_tdata[[]5[]]$_DFF_PN0_
u_blend.m_axis_tdata[[]6[]]$_DFF_PN0_
u_blend.m_axis_tdata[[]7[]]$_DFF_PN0_
u_blend.chroma[[]*[]]$_DFF_P_

# 0x0F leaves the unlisted addresses that count into the error backlog, which also holds the
# input ready low at two errors
u_input.backlog[[]*[]]$_DFF_PN0_
u_input.s_axis_tready$_DFF_PN0_

# OUTPUT_RANGE in the shadow, pending and output banks, the shadow bit behind its own clock gate
u_config.u_range_gate.u_cell
u_config.shadow_output_range$_DFF_PN0_
u_config.pending_output_range$_DFF_PN0_
u_config.out_output_range$_DFF_PN0_
