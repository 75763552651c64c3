include = "signoff/oneida_scl_180.limits.toml"
design = "grade/design.json"

[files]
synth = "build/oneida_scl_180/synth.v"
def = "build/oneida_scl_180/6_final.def"
gds = "build/oneida_scl_180/handoff/oneida_scl.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/grade/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/grade/shift.sdc"]

# the fast corner takes the SRAMs' m55C views, since the kit has no m40C view of them
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib = { slow = "$FLOW_HOME/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$FLOW_HOME/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$FLOW_HOME/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
lib = { slow = "$FLOW_HOME/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib", typical = "$FLOW_HOME/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib", fast = "$FLOW_HOME/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib" }

# error pulses go along the video spine with video out
[[timing.port]]
name = ["err_*"]
modes = ["func", "shift"]
output_ns = [0.0, 3.1]

# scan pins, to the test controller
[[timing.port]]
name = ["scan_en", "scan_mode", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# functional ports keep their budgets while the chains shift
[[timing.port]]
name = ["s_axis_*"]
modes = ["shift"]
input_ns = [0.0, 2.8]
output_ns = [0.0, 2.8]

[[timing.port]]
name = ["m_axis_*"]
modes = ["shift"]
output_ns = [0.0, 3.1]

[[timing.port]]
name = ["vtg_*"]
modes = ["shift"]
input_ns = [0.0, 2.5]

# drivers and loads at the ports, as the constraints set them
[[timing.port]]
name = ["vclk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["vrst_n", "s_axis_tdata*", "s_axis_tuser*", "s_axis_tlast", "s_axis_tvalid", "vtg_line_start", "scan_en", "scan_mode", "scan_in*"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["s_axis_tready"]
load_ff = 20

[[timing.port]]
name = ["m_axis_*", "err_*", "scan_out*"]
load_ff = 50

# The kit's SRAM views give A_DOUT a max_capacitance of 6.4e-14 pF, 64 fF written in farads. Each
# pin drives only the capture register placed beside it.
[[timing.macro_pin]]
name = ["*.u_macro/A_DOUT*"]
reason = "the SRAM view's A_DOUT limit of 6.4e-14 pF is 64 fF written in farads, and no load meets it"

# the only asynchronous input: the reset, sampled on both its edges by two stages
[[crossing]]
scheme = "reset"
from = ["vrst_n"]
to = ["u_reset_sync.stages"]
reason = "vrst_n is sampled on both its edges by the two-stage reset synchronizer, whose second stage holds the port registers' next values at their reset values an edge before a third stage asserts rst_n"

# scan multiplexers and chains are added in layout, compared with scan_en low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched into chains after global placement"

# drop analysis in the functional mode, fed where the SoC's TopMetal2 straps cross the block's
# TopMetal1 supply pins; the power grid stage writes these points for the current outline
[power]
mode = "func"
sources.VDD = [
  ["TopMetal1", 2571.66, 60.48],
  ["TopMetal1", 2571.66, 211.68],
  ["TopMetal1", 2571.66, 362.88],
  ["TopMetal1", 2571.66, 514.08],
  ["TopMetal1", 2571.66, 665.28],
  ["TopMetal1", 2571.66, 816.48],
  ["TopMetal1", 2571.66, 967.68],
  ["TopMetal1", 2571.66, 1118.88],
  ["TopMetal1", 2571.66, 1270.08],
  ["TopMetal1", 2571.66, 1421.28],
  ["TopMetal1", 2571.66, 1572.48],
  ["TopMetal1", 2571.66, 1723.68],
  ["TopMetal1", 2496.06, 60.48],
  ["TopMetal1", 2496.06, 211.68],
  ["TopMetal1", 2496.06, 362.88],
  ["TopMetal1", 2496.06, 514.08],
  ["TopMetal1", 2496.06, 665.28],
  ["TopMetal1", 2496.06, 816.48],
  ["TopMetal1", 2496.06, 967.68],
  ["TopMetal1", 2496.06, 1118.88],
  ["TopMetal1", 2496.06, 1270.08],
  ["TopMetal1", 2496.06, 1421.28],
  ["TopMetal1", 2496.06, 1572.48],
  ["TopMetal1", 2496.06, 1723.68],
  ["TopMetal1", 2420.46, 60.48],
  ["TopMetal1", 2420.46, 211.68],
  ["TopMetal1", 2420.46, 362.88],
  ["TopMetal1", 2420.46, 514.08],
  ["TopMetal1", 2420.46, 665.28],
  ["TopMetal1", 2420.46, 816.48],
  ["TopMetal1", 2420.46, 967.68],
  ["TopMetal1", 2420.46, 1118.88],
  ["TopMetal1", 2420.46, 1270.08],
  ["TopMetal1", 2420.46, 1421.28],
  ["TopMetal1", 2420.46, 1572.48],
  ["TopMetal1", 2420.46, 1723.68],
  ["TopMetal1", 2344.86, 60.48],
  ["TopMetal1", 2344.86, 211.68],
  ["TopMetal1", 2344.86, 362.88],
  ["TopMetal1", 2344.86, 514.08],
  ["TopMetal1", 2344.86, 665.28],
  ["TopMetal1", 2344.86, 816.48],
  ["TopMetal1", 2344.86, 967.68],
  ["TopMetal1", 2344.86, 1118.88],
  ["TopMetal1", 2344.86, 1270.08],
  ["TopMetal1", 2344.86, 1421.28],
  ["TopMetal1", 2344.86, 1572.48],
  ["TopMetal1", 2344.86, 1723.68],
  ["TopMetal1", 2269.26, 60.48],
  ["TopMetal1", 2269.26, 211.68],
  ["TopMetal1", 2269.26, 362.88],
  ["TopMetal1", 2269.26, 514.08],
  ["TopMetal1", 2269.26, 665.28],
  ["TopMetal1", 2269.26, 816.48],
  ["TopMetal1", 2269.26, 967.68],
  ["TopMetal1", 2269.26, 1118.88],
  ["TopMetal1", 2269.26, 1270.08],
  ["TopMetal1", 2269.26, 1421.28],
  ["TopMetal1", 2269.26, 1572.48],
  ["TopMetal1", 2269.26, 1723.68],
  ["TopMetal1", 2193.66, 60.48],
  ["TopMetal1", 2193.66, 211.68],
  ["TopMetal1", 2193.66, 362.88],
  ["TopMetal1", 2193.66, 514.08],
  ["TopMetal1", 2193.66, 665.28],
  ["TopMetal1", 2193.66, 816.48],
  ["TopMetal1", 2193.66, 967.68],
  ["TopMetal1", 2193.66, 1118.88],
  ["TopMetal1", 2193.66, 1270.08],
  ["TopMetal1", 2193.66, 1421.28],
  ["TopMetal1", 2193.66, 1572.48],
  ["TopMetal1", 2193.66, 1723.68],
  ["TopMetal1", 2118.06, 60.48],
  ["TopMetal1", 2118.06, 211.68],
  ["TopMetal1", 2118.06, 362.88],
  ["TopMetal1", 2118.06, 514.08],
  ["TopMetal1", 2118.06, 665.28],
  ["TopMetal1", 2118.06, 816.48],
  ["TopMetal1", 2118.06, 967.68],
  ["TopMetal1", 2118.06, 1118.88],
  ["TopMetal1", 2118.06, 1270.08],
  ["TopMetal1", 2118.06, 1421.28],
  ["TopMetal1", 2118.06, 1572.48],
  ["TopMetal1", 2118.06, 1723.68],
  ["TopMetal1", 2042.46, 60.48],
  ["TopMetal1", 2042.46, 211.68],
  ["TopMetal1", 2042.46, 362.88],
  ["TopMetal1", 2042.46, 514.08],
  ["TopMetal1", 2042.46, 665.28],
  ["TopMetal1", 2042.46, 816.48],
  ["TopMetal1", 2042.46, 967.68],
  ["TopMetal1", 2042.46, 1118.88],
  ["TopMetal1", 2042.46, 1270.08],
  ["TopMetal1", 2042.46, 1421.28],
  ["TopMetal1", 2042.46, 1572.48],
  ["TopMetal1", 2042.46, 1723.68],
  ["TopMetal1", 1966.86, 60.48],
  ["TopMetal1", 1966.86, 211.68],
  ["TopMetal1", 1966.86, 362.88],
  ["TopMetal1", 1966.86, 514.08],
  ["TopMetal1", 1966.86, 665.28],
  ["TopMetal1", 1966.86, 816.48],
  ["TopMetal1", 1966.86, 967.68],
  ["TopMetal1", 1966.86, 1118.88],
  ["TopMetal1", 1966.86, 1270.08],
  ["TopMetal1", 1966.86, 1421.28],
  ["TopMetal1", 1966.86, 1572.48],
  ["TopMetal1", 1966.86, 1723.68],
  ["TopMetal1", 1891.26, 60.48],
  ["TopMetal1", 1891.26, 211.68],
  ["TopMetal1", 1891.26, 362.88],
  ["TopMetal1", 1891.26, 514.08],
  ["TopMetal1", 1891.26, 665.28],
  ["TopMetal1", 1891.26, 816.48],
  ["TopMetal1", 1891.26, 967.68],
  ["TopMetal1", 1891.26, 1118.88],
  ["TopMetal1", 1891.26, 1270.08],
  ["TopMetal1", 1891.26, 1421.28],
  ["TopMetal1", 1891.26, 1572.48],
  ["TopMetal1", 1891.26, 1723.68],
  ["TopMetal1", 1815.66, 60.48],
  ["TopMetal1", 1815.66, 211.68],
  ["TopMetal1", 1815.66, 362.88],
  ["TopMetal1", 1815.66, 514.08],
  ["TopMetal1", 1815.66, 665.28],
  ["TopMetal1", 1815.66, 816.48],
  ["TopMetal1", 1815.66, 967.68],
  ["TopMetal1", 1815.66, 1118.88],
  ["TopMetal1", 1815.66, 1270.08],
  ["TopMetal1", 1815.66, 1421.28],
  ["TopMetal1", 1815.66, 1572.48],
  ["TopMetal1", 1815.66, 1723.68],
  ["TopMetal1", 1740.06, 60.48],
  ["TopMetal1", 1740.06, 211.68],
  ["TopMetal1", 1740.06, 362.88],
  ["TopMetal1", 1740.06, 514.08],
  ["TopMetal1", 1740.06, 665.28],
  ["TopMetal1", 1740.06, 816.48],
  ["TopMetal1", 1740.06, 967.68],
  ["TopMetal1", 1740.06, 1118.88],
  ["TopMetal1", 1740.06, 1270.08],
  ["TopMetal1", 1740.06, 1421.28],
  ["TopMetal1", 1740.06, 1572.48],
  ["TopMetal1", 1740.06, 1723.68],
  ["TopMetal1", 1664.46, 60.48],
  ["TopMetal1", 1664.46, 211.68],
  ["TopMetal1", 1664.46, 362.88],
  ["TopMetal1", 1664.46, 514.08],
  ["TopMetal1", 1664.46, 665.28],
  ["TopMetal1", 1664.46, 816.48],
  ["TopMetal1", 1664.46, 967.68],
  ["TopMetal1", 1664.46, 1118.88],
  ["TopMetal1", 1664.46, 1270.08],
  ["TopMetal1", 1664.46, 1421.28],
  ["TopMetal1", 1664.46, 1572.48],
  ["TopMetal1", 1664.46, 1723.68],
  ["TopMetal1", 1588.86, 60.48],
  ["TopMetal1", 1588.86, 211.68],
  ["TopMetal1", 1588.86, 362.88],
  ["TopMetal1", 1588.86, 514.08],
  ["TopMetal1", 1588.86, 665.28],
  ["TopMetal1", 1588.86, 816.48],
  ["TopMetal1", 1588.86, 967.68],
  ["TopMetal1", 1588.86, 1118.88],
  ["TopMetal1", 1588.86, 1270.08],
  ["TopMetal1", 1588.86, 1421.28],
  ["TopMetal1", 1588.86, 1572.48],
  ["TopMetal1", 1588.86, 1723.68],
  ["TopMetal1", 1513.26, 60.48],
  ["TopMetal1", 1513.26, 211.68],
  ["TopMetal1", 1513.26, 362.88],
  ["TopMetal1", 1513.26, 514.08],
  ["TopMetal1", 1513.26, 665.28],
  ["TopMetal1", 1513.26, 816.48],
  ["TopMetal1", 1513.26, 967.68],
  ["TopMetal1", 1513.26, 1118.88],
  ["TopMetal1", 1513.26, 1270.08],
  ["TopMetal1", 1513.26, 1421.28],
  ["TopMetal1", 1513.26, 1572.48],
  ["TopMetal1", 1513.26, 1723.68],
  ["TopMetal1", 1437.66, 60.48],
  ["TopMetal1", 1437.66, 211.68],
  ["TopMetal1", 1437.66, 362.88],
  ["TopMetal1", 1437.66, 514.08],
  ["TopMetal1", 1437.66, 665.28],
  ["TopMetal1", 1437.66, 816.48],
  ["TopMetal1", 1437.66, 967.68],
  ["TopMetal1", 1437.66, 1118.88],
  ["TopMetal1", 1437.66, 1270.08],
  ["TopMetal1", 1437.66, 1421.28],
  ["TopMetal1", 1437.66, 1572.48],
  ["TopMetal1", 1437.66, 1723.68],
  ["TopMetal1", 1362.06, 60.48],
  ["TopMetal1", 1362.06, 211.68],
  ["TopMetal1", 1362.06, 362.88],
  ["TopMetal1", 1362.06, 514.08],
  ["TopMetal1", 1362.06, 665.28],
  ["TopMetal1", 1362.06, 816.48],
  ["TopMetal1", 1362.06, 967.68],
  ["TopMetal1", 1362.06, 1118.88],
  ["TopMetal1", 1362.06, 1270.08],
  ["TopMetal1", 1362.06, 1421.28],
  ["TopMetal1", 1362.06, 1572.48],
  ["TopMetal1", 1362.06, 1723.68],
  ["TopMetal1", 1286.46, 60.48],
  ["TopMetal1", 1286.46, 211.68],
  ["TopMetal1", 1286.46, 362.88],
  ["TopMetal1", 1286.46, 514.08],
  ["TopMetal1", 1286.46, 665.28],
  ["TopMetal1", 1286.46, 816.48],
  ["TopMetal1", 1286.46, 967.68],
  ["TopMetal1", 1286.46, 1118.88],
  ["TopMetal1", 1286.46, 1270.08],
  ["TopMetal1", 1286.46, 1421.28],
  ["TopMetal1", 1286.46, 1572.48],
  ["TopMetal1", 1286.46, 1723.68],
  ["TopMetal1", 1210.86, 60.48],
  ["TopMetal1", 1210.86, 211.68],
  ["TopMetal1", 1210.86, 362.88],
  ["TopMetal1", 1210.86, 514.08],
  ["TopMetal1", 1210.86, 665.28],
  ["TopMetal1", 1210.86, 816.48],
  ["TopMetal1", 1210.86, 967.68],
  ["TopMetal1", 1210.86, 1118.88],
  ["TopMetal1", 1210.86, 1270.08],
  ["TopMetal1", 1210.86, 1421.28],
  ["TopMetal1", 1210.86, 1572.48],
  ["TopMetal1", 1210.86, 1723.68],
  ["TopMetal1", 1135.26, 60.48],
  ["TopMetal1", 1135.26, 211.68],
  ["TopMetal1", 1135.26, 362.88],
  ["TopMetal1", 1135.26, 514.08],
  ["TopMetal1", 1135.26, 665.28],
  ["TopMetal1", 1135.26, 816.48],
  ["TopMetal1", 1135.26, 967.68],
  ["TopMetal1", 1135.26, 1118.88],
  ["TopMetal1", 1135.26, 1270.08],
  ["TopMetal1", 1135.26, 1421.28],
  ["TopMetal1", 1135.26, 1572.48],
  ["TopMetal1", 1135.26, 1723.68],
  ["TopMetal1", 1059.66, 60.48],
  ["TopMetal1", 1059.66, 211.68],
  ["TopMetal1", 1059.66, 362.88],
  ["TopMetal1", 1059.66, 514.08],
  ["TopMetal1", 1059.66, 665.28],
  ["TopMetal1", 1059.66, 816.48],
  ["TopMetal1", 1059.66, 967.68],
  ["TopMetal1", 1059.66, 1118.88],
  ["TopMetal1", 1059.66, 1270.08],
  ["TopMetal1", 1059.66, 1421.28],
  ["TopMetal1", 1059.66, 1572.48],
  ["TopMetal1", 1059.66, 1723.68],
  ["TopMetal1", 984.06, 60.48],
  ["TopMetal1", 984.06, 211.68],
  ["TopMetal1", 984.06, 362.88],
  ["TopMetal1", 984.06, 514.08],
  ["TopMetal1", 984.06, 665.28],
  ["TopMetal1", 984.06, 816.48],
  ["TopMetal1", 984.06, 967.68],
  ["TopMetal1", 984.06, 1118.88],
  ["TopMetal1", 984.06, 1270.08],
  ["TopMetal1", 984.06, 1421.28],
  ["TopMetal1", 984.06, 1572.48],
  ["TopMetal1", 984.06, 1723.68],
  ["TopMetal1", 908.46, 60.48],
  ["TopMetal1", 908.46, 211.68],
  ["TopMetal1", 908.46, 362.88],
  ["TopMetal1", 908.46, 514.08],
  ["TopMetal1", 908.46, 665.28],
  ["TopMetal1", 908.46, 816.48],
  ["TopMetal1", 908.46, 967.68],
  ["TopMetal1", 908.46, 1118.88],
  ["TopMetal1", 908.46, 1270.08],
  ["TopMetal1", 908.46, 1421.28],
  ["TopMetal1", 908.46, 1572.48],
  ["TopMetal1", 908.46, 1723.68],
  ["TopMetal1", 832.86, 60.48],
  ["TopMetal1", 832.86, 211.68],
  ["TopMetal1", 832.86, 362.88],
  ["TopMetal1", 832.86, 514.08],
  ["TopMetal1", 832.86, 665.28],
  ["TopMetal1", 832.86, 816.48],
  ["TopMetal1", 832.86, 967.68],
  ["TopMetal1", 832.86, 1118.88],
  ["TopMetal1", 832.86, 1270.08],
  ["TopMetal1", 832.86, 1421.28],
  ["TopMetal1", 832.86, 1572.48],
  ["TopMetal1", 832.86, 1723.68],
  ["TopMetal1", 757.26, 60.48],
  ["TopMetal1", 757.26, 211.68],
  ["TopMetal1", 757.26, 362.88],
  ["TopMetal1", 757.26, 514.08],
  ["TopMetal1", 757.26, 665.28],
  ["TopMetal1", 757.26, 816.48],
  ["TopMetal1", 757.26, 967.68],
  ["TopMetal1", 757.26, 1118.88],
  ["TopMetal1", 757.26, 1270.08],
  ["TopMetal1", 757.26, 1421.28],
  ["TopMetal1", 757.26, 1572.48],
  ["TopMetal1", 757.26, 1723.68],
  ["TopMetal1", 681.66, 60.48],
  ["TopMetal1", 681.66, 211.68],
  ["TopMetal1", 681.66, 362.88],
  ["TopMetal1", 681.66, 514.08],
  ["TopMetal1", 681.66, 665.28],
  ["TopMetal1", 681.66, 816.48],
  ["TopMetal1", 681.66, 967.68],
  ["TopMetal1", 681.66, 1118.88],
  ["TopMetal1", 681.66, 1270.08],
  ["TopMetal1", 681.66, 1421.28],
  ["TopMetal1", 681.66, 1572.48],
  ["TopMetal1", 681.66, 1723.68],
  ["TopMetal1", 606.06, 60.48],
  ["TopMetal1", 606.06, 211.68],
  ["TopMetal1", 606.06, 362.88],
  ["TopMetal1", 606.06, 514.08],
  ["TopMetal1", 606.06, 665.28],
  ["TopMetal1", 606.06, 816.48],
  ["TopMetal1", 606.06, 967.68],
  ["TopMetal1", 606.06, 1118.88],
  ["TopMetal1", 606.06, 1270.08],
  ["TopMetal1", 606.06, 1421.28],
  ["TopMetal1", 606.06, 1572.48],
  ["TopMetal1", 606.06, 1723.68],
  ["TopMetal1", 530.46, 60.48],
  ["TopMetal1", 530.46, 211.68],
  ["TopMetal1", 530.46, 362.88],
  ["TopMetal1", 530.46, 514.08],
  ["TopMetal1", 530.46, 665.28],
  ["TopMetal1", 530.46, 816.48],
  ["TopMetal1", 530.46, 967.68],
  ["TopMetal1", 530.46, 1118.88],
  ["TopMetal1", 530.46, 1270.08],
  ["TopMetal1", 530.46, 1421.28],
  ["TopMetal1", 530.46, 1572.48],
  ["TopMetal1", 530.46, 1723.68],
  ["TopMetal1", 454.86, 60.48],
  ["TopMetal1", 454.86, 211.68],
  ["TopMetal1", 454.86, 362.88],
  ["TopMetal1", 454.86, 514.08],
  ["TopMetal1", 454.86, 665.28],
  ["TopMetal1", 454.86, 816.48],
  ["TopMetal1", 454.86, 967.68],
  ["TopMetal1", 454.86, 1118.88],
  ["TopMetal1", 454.86, 1270.08],
  ["TopMetal1", 454.86, 1421.28],
  ["TopMetal1", 454.86, 1572.48],
  ["TopMetal1", 454.86, 1723.68],
  ["TopMetal1", 379.26, 60.48],
  ["TopMetal1", 379.26, 211.68],
  ["TopMetal1", 379.26, 362.88],
  ["TopMetal1", 379.26, 514.08],
  ["TopMetal1", 379.26, 665.28],
  ["TopMetal1", 379.26, 816.48],
  ["TopMetal1", 379.26, 967.68],
  ["TopMetal1", 379.26, 1118.88],
  ["TopMetal1", 379.26, 1270.08],
  ["TopMetal1", 379.26, 1421.28],
  ["TopMetal1", 379.26, 1572.48],
  ["TopMetal1", 379.26, 1723.68],
  ["TopMetal1", 303.66, 60.48],
  ["TopMetal1", 303.66, 211.68],
  ["TopMetal1", 303.66, 362.88],
  ["TopMetal1", 303.66, 514.08],
  ["TopMetal1", 303.66, 665.28],
  ["TopMetal1", 303.66, 816.48],
  ["TopMetal1", 303.66, 967.68],
  ["TopMetal1", 303.66, 1118.88],
  ["TopMetal1", 303.66, 1270.08],
  ["TopMetal1", 303.66, 1421.28],
  ["TopMetal1", 303.66, 1572.48],
  ["TopMetal1", 303.66, 1723.68],
  ["TopMetal1", 228.06, 60.48],
  ["TopMetal1", 228.06, 211.68],
  ["TopMetal1", 228.06, 362.88],
  ["TopMetal1", 228.06, 514.08],
  ["TopMetal1", 228.06, 665.28],
  ["TopMetal1", 228.06, 816.48],
  ["TopMetal1", 228.06, 967.68],
  ["TopMetal1", 228.06, 1118.88],
  ["TopMetal1", 228.06, 1270.08],
  ["TopMetal1", 228.06, 1421.28],
  ["TopMetal1", 228.06, 1572.48],
  ["TopMetal1", 228.06, 1723.68],
  ["TopMetal1", 152.46, 60.48],
  ["TopMetal1", 152.46, 211.68],
  ["TopMetal1", 152.46, 362.88],
  ["TopMetal1", 152.46, 514.08],
  ["TopMetal1", 152.46, 665.28],
  ["TopMetal1", 152.46, 816.48],
  ["TopMetal1", 152.46, 967.68],
  ["TopMetal1", 152.46, 1118.88],
  ["TopMetal1", 152.46, 1270.08],
  ["TopMetal1", 152.46, 1421.28],
  ["TopMetal1", 152.46, 1572.48],
  ["TopMetal1", 152.46, 1723.68],
  ["TopMetal1", 76.86, 60.48],
  ["TopMetal1", 76.86, 211.68],
  ["TopMetal1", 76.86, 362.88],
  ["TopMetal1", 76.86, 514.08],
  ["TopMetal1", 76.86, 665.28],
  ["TopMetal1", 76.86, 816.48],
  ["TopMetal1", 76.86, 967.68],
  ["TopMetal1", 76.86, 1118.88],
  ["TopMetal1", 76.86, 1270.08],
  ["TopMetal1", 76.86, 1421.28],
  ["TopMetal1", 76.86, 1572.48],
  ["TopMetal1", 76.86, 1723.68]
]
sources.VSS = [
  ["TopMetal1", 2609.46, 136.08],
  ["TopMetal1", 2609.46, 287.28],
  ["TopMetal1", 2609.46, 438.48],
  ["TopMetal1", 2609.46, 589.68],
  ["TopMetal1", 2609.46, 740.88],
  ["TopMetal1", 2609.46, 892.08],
  ["TopMetal1", 2609.46, 1043.28],
  ["TopMetal1", 2609.46, 1194.48],
  ["TopMetal1", 2609.46, 1345.68],
  ["TopMetal1", 2609.46, 1496.88],
  ["TopMetal1", 2609.46, 1648.08],
  ["TopMetal1", 2533.86, 136.08],
  ["TopMetal1", 2533.86, 287.28],
  ["TopMetal1", 2533.86, 438.48],
  ["TopMetal1", 2533.86, 589.68],
  ["TopMetal1", 2533.86, 740.88],
  ["TopMetal1", 2533.86, 892.08],
  ["TopMetal1", 2533.86, 1043.28],
  ["TopMetal1", 2533.86, 1194.48],
  ["TopMetal1", 2533.86, 1345.68],
  ["TopMetal1", 2533.86, 1496.88],
  ["TopMetal1", 2533.86, 1648.08],
  ["TopMetal1", 2458.26, 136.08],
  ["TopMetal1", 2458.26, 287.28],
  ["TopMetal1", 2458.26, 438.48],
  ["TopMetal1", 2458.26, 589.68],
  ["TopMetal1", 2458.26, 740.88],
  ["TopMetal1", 2458.26, 892.08],
  ["TopMetal1", 2458.26, 1043.28],
  ["TopMetal1", 2458.26, 1194.48],
  ["TopMetal1", 2458.26, 1345.68],
  ["TopMetal1", 2458.26, 1496.88],
  ["TopMetal1", 2458.26, 1648.08],
  ["TopMetal1", 2382.66, 136.08],
  ["TopMetal1", 2382.66, 287.28],
  ["TopMetal1", 2382.66, 438.48],
  ["TopMetal1", 2382.66, 589.68],
  ["TopMetal1", 2382.66, 740.88],
  ["TopMetal1", 2382.66, 892.08],
  ["TopMetal1", 2382.66, 1043.28],
  ["TopMetal1", 2382.66, 1194.48],
  ["TopMetal1", 2382.66, 1345.68],
  ["TopMetal1", 2382.66, 1496.88],
  ["TopMetal1", 2382.66, 1648.08],
  ["TopMetal1", 2307.06, 136.08],
  ["TopMetal1", 2307.06, 287.28],
  ["TopMetal1", 2307.06, 438.48],
  ["TopMetal1", 2307.06, 589.68],
  ["TopMetal1", 2307.06, 740.88],
  ["TopMetal1", 2307.06, 892.08],
  ["TopMetal1", 2307.06, 1043.28],
  ["TopMetal1", 2307.06, 1194.48],
  ["TopMetal1", 2307.06, 1345.68],
  ["TopMetal1", 2307.06, 1496.88],
  ["TopMetal1", 2307.06, 1648.08],
  ["TopMetal1", 2231.46, 136.08],
  ["TopMetal1", 2231.46, 287.28],
  ["TopMetal1", 2231.46, 438.48],
  ["TopMetal1", 2231.46, 589.68],
  ["TopMetal1", 2231.46, 740.88],
  ["TopMetal1", 2231.46, 892.08],
  ["TopMetal1", 2231.46, 1043.28],
  ["TopMetal1", 2231.46, 1194.48],
  ["TopMetal1", 2231.46, 1345.68],
  ["TopMetal1", 2231.46, 1496.88],
  ["TopMetal1", 2231.46, 1648.08],
  ["TopMetal1", 2155.86, 136.08],
  ["TopMetal1", 2155.86, 287.28],
  ["TopMetal1", 2155.86, 438.48],
  ["TopMetal1", 2155.86, 589.68],
  ["TopMetal1", 2155.86, 740.88],
  ["TopMetal1", 2155.86, 892.08],
  ["TopMetal1", 2155.86, 1043.28],
  ["TopMetal1", 2155.86, 1194.48],
  ["TopMetal1", 2155.86, 1345.68],
  ["TopMetal1", 2155.86, 1496.88],
  ["TopMetal1", 2155.86, 1648.08],
  ["TopMetal1", 2080.26, 136.08],
  ["TopMetal1", 2080.26, 287.28],
  ["TopMetal1", 2080.26, 438.48],
  ["TopMetal1", 2080.26, 589.68],
  ["TopMetal1", 2080.26, 740.88],
  ["TopMetal1", 2080.26, 892.08],
  ["TopMetal1", 2080.26, 1043.28],
  ["TopMetal1", 2080.26, 1194.48],
  ["TopMetal1", 2080.26, 1345.68],
  ["TopMetal1", 2080.26, 1496.88],
  ["TopMetal1", 2080.26, 1648.08],
  ["TopMetal1", 2004.66, 136.08],
  ["TopMetal1", 2004.66, 287.28],
  ["TopMetal1", 2004.66, 438.48],
  ["TopMetal1", 2004.66, 589.68],
  ["TopMetal1", 2004.66, 740.88],
  ["TopMetal1", 2004.66, 892.08],
  ["TopMetal1", 2004.66, 1043.28],
  ["TopMetal1", 2004.66, 1194.48],
  ["TopMetal1", 2004.66, 1345.68],
  ["TopMetal1", 2004.66, 1496.88],
  ["TopMetal1", 2004.66, 1648.08],
  ["TopMetal1", 1929.06, 136.08],
  ["TopMetal1", 1929.06, 287.28],
  ["TopMetal1", 1929.06, 438.48],
  ["TopMetal1", 1929.06, 589.68],
  ["TopMetal1", 1929.06, 740.88],
  ["TopMetal1", 1929.06, 892.08],
  ["TopMetal1", 1929.06, 1043.28],
  ["TopMetal1", 1929.06, 1194.48],
  ["TopMetal1", 1929.06, 1345.68],
  ["TopMetal1", 1929.06, 1496.88],
  ["TopMetal1", 1929.06, 1648.08],
  ["TopMetal1", 1853.46, 136.08],
  ["TopMetal1", 1853.46, 287.28],
  ["TopMetal1", 1853.46, 438.48],
  ["TopMetal1", 1853.46, 589.68],
  ["TopMetal1", 1853.46, 740.88],
  ["TopMetal1", 1853.46, 892.08],
  ["TopMetal1", 1853.46, 1043.28],
  ["TopMetal1", 1853.46, 1194.48],
  ["TopMetal1", 1853.46, 1345.68],
  ["TopMetal1", 1853.46, 1496.88],
  ["TopMetal1", 1853.46, 1648.08],
  ["TopMetal1", 1777.86, 136.08],
  ["TopMetal1", 1777.86, 287.28],
  ["TopMetal1", 1777.86, 438.48],
  ["TopMetal1", 1777.86, 589.68],
  ["TopMetal1", 1777.86, 740.88],
  ["TopMetal1", 1777.86, 892.08],
  ["TopMetal1", 1777.86, 1043.28],
  ["TopMetal1", 1777.86, 1194.48],
  ["TopMetal1", 1777.86, 1345.68],
  ["TopMetal1", 1777.86, 1496.88],
  ["TopMetal1", 1777.86, 1648.08],
  ["TopMetal1", 1702.26, 136.08],
  ["TopMetal1", 1702.26, 287.28],
  ["TopMetal1", 1702.26, 438.48],
  ["TopMetal1", 1702.26, 589.68],
  ["TopMetal1", 1702.26, 740.88],
  ["TopMetal1", 1702.26, 892.08],
  ["TopMetal1", 1702.26, 1043.28],
  ["TopMetal1", 1702.26, 1194.48],
  ["TopMetal1", 1702.26, 1345.68],
  ["TopMetal1", 1702.26, 1496.88],
  ["TopMetal1", 1702.26, 1648.08],
  ["TopMetal1", 1626.66, 136.08],
  ["TopMetal1", 1626.66, 287.28],
  ["TopMetal1", 1626.66, 438.48],
  ["TopMetal1", 1626.66, 589.68],
  ["TopMetal1", 1626.66, 740.88],
  ["TopMetal1", 1626.66, 892.08],
  ["TopMetal1", 1626.66, 1043.28],
  ["TopMetal1", 1626.66, 1194.48],
  ["TopMetal1", 1626.66, 1345.68],
  ["TopMetal1", 1626.66, 1496.88],
  ["TopMetal1", 1626.66, 1648.08],
  ["TopMetal1", 1551.06, 136.08],
  ["TopMetal1", 1551.06, 287.28],
  ["TopMetal1", 1551.06, 438.48],
  ["TopMetal1", 1551.06, 589.68],
  ["TopMetal1", 1551.06, 740.88],
  ["TopMetal1", 1551.06, 892.08],
  ["TopMetal1", 1551.06, 1043.28],
  ["TopMetal1", 1551.06, 1194.48],
  ["TopMetal1", 1551.06, 1345.68],
  ["TopMetal1", 1551.06, 1496.88],
  ["TopMetal1", 1551.06, 1648.08],
  ["TopMetal1", 1475.46, 136.08],
  ["TopMetal1", 1475.46, 287.28],
  ["TopMetal1", 1475.46, 438.48],
  ["TopMetal1", 1475.46, 589.68],
  ["TopMetal1", 1475.46, 740.88],
  ["TopMetal1", 1475.46, 892.08],
  ["TopMetal1", 1475.46, 1043.28],
  ["TopMetal1", 1475.46, 1194.48],
  ["TopMetal1", 1475.46, 1345.68],
  ["TopMetal1", 1475.46, 1496.88],
  ["TopMetal1", 1475.46, 1648.08],
  ["TopMetal1", 1399.86, 136.08],
  ["TopMetal1", 1399.86, 287.28],
  ["TopMetal1", 1399.86, 438.48],
  ["TopMetal1", 1399.86, 589.68],
  ["TopMetal1", 1399.86, 740.88],
  ["TopMetal1", 1399.86, 892.08],
  ["TopMetal1", 1399.86, 1043.28],
  ["TopMetal1", 1399.86, 1194.48],
  ["TopMetal1", 1399.86, 1345.68],
  ["TopMetal1", 1399.86, 1496.88],
  ["TopMetal1", 1399.86, 1648.08],
  ["TopMetal1", 1324.26, 136.08],
  ["TopMetal1", 1324.26, 287.28],
  ["TopMetal1", 1324.26, 438.48],
  ["TopMetal1", 1324.26, 589.68],
  ["TopMetal1", 1324.26, 740.88],
  ["TopMetal1", 1324.26, 892.08],
  ["TopMetal1", 1324.26, 1043.28],
  ["TopMetal1", 1324.26, 1194.48],
  ["TopMetal1", 1324.26, 1345.68],
  ["TopMetal1", 1324.26, 1496.88],
  ["TopMetal1", 1324.26, 1648.08],
  ["TopMetal1", 1248.66, 136.08],
  ["TopMetal1", 1248.66, 287.28],
  ["TopMetal1", 1248.66, 438.48],
  ["TopMetal1", 1248.66, 589.68],
  ["TopMetal1", 1248.66, 740.88],
  ["TopMetal1", 1248.66, 892.08],
  ["TopMetal1", 1248.66, 1043.28],
  ["TopMetal1", 1248.66, 1194.48],
  ["TopMetal1", 1248.66, 1345.68],
  ["TopMetal1", 1248.66, 1496.88],
  ["TopMetal1", 1248.66, 1648.08],
  ["TopMetal1", 1173.06, 136.08],
  ["TopMetal1", 1173.06, 287.28],
  ["TopMetal1", 1173.06, 438.48],
  ["TopMetal1", 1173.06, 589.68],
  ["TopMetal1", 1173.06, 740.88],
  ["TopMetal1", 1173.06, 892.08],
  ["TopMetal1", 1173.06, 1043.28],
  ["TopMetal1", 1173.06, 1194.48],
  ["TopMetal1", 1173.06, 1345.68],
  ["TopMetal1", 1173.06, 1496.88],
  ["TopMetal1", 1173.06, 1648.08],
  ["TopMetal1", 1097.46, 136.08],
  ["TopMetal1", 1097.46, 287.28],
  ["TopMetal1", 1097.46, 438.48],
  ["TopMetal1", 1097.46, 589.68],
  ["TopMetal1", 1097.46, 740.88],
  ["TopMetal1", 1097.46, 892.08],
  ["TopMetal1", 1097.46, 1043.28],
  ["TopMetal1", 1097.46, 1194.48],
  ["TopMetal1", 1097.46, 1345.68],
  ["TopMetal1", 1097.46, 1496.88],
  ["TopMetal1", 1097.46, 1648.08],
  ["TopMetal1", 1021.86, 136.08],
  ["TopMetal1", 1021.86, 287.28],
  ["TopMetal1", 1021.86, 438.48],
  ["TopMetal1", 1021.86, 589.68],
  ["TopMetal1", 1021.86, 740.88],
  ["TopMetal1", 1021.86, 892.08],
  ["TopMetal1", 1021.86, 1043.28],
  ["TopMetal1", 1021.86, 1194.48],
  ["TopMetal1", 1021.86, 1345.68],
  ["TopMetal1", 1021.86, 1496.88],
  ["TopMetal1", 1021.86, 1648.08],
  ["TopMetal1", 946.26, 136.08],
  ["TopMetal1", 946.26, 287.28],
  ["TopMetal1", 946.26, 438.48],
  ["TopMetal1", 946.26, 589.68],
  ["TopMetal1", 946.26, 740.88],
  ["TopMetal1", 946.26, 892.08],
  ["TopMetal1", 946.26, 1043.28],
  ["TopMetal1", 946.26, 1194.48],
  ["TopMetal1", 946.26, 1345.68],
  ["TopMetal1", 946.26, 1496.88],
  ["TopMetal1", 946.26, 1648.08],
  ["TopMetal1", 870.66, 136.08],
  ["TopMetal1", 870.66, 287.28],
  ["TopMetal1", 870.66, 438.48],
  ["TopMetal1", 870.66, 589.68],
  ["TopMetal1", 870.66, 740.88],
  ["TopMetal1", 870.66, 892.08],
  ["TopMetal1", 870.66, 1043.28],
  ["TopMetal1", 870.66, 1194.48],
  ["TopMetal1", 870.66, 1345.68],
  ["TopMetal1", 870.66, 1496.88],
  ["TopMetal1", 870.66, 1648.08],
  ["TopMetal1", 795.06, 136.08],
  ["TopMetal1", 795.06, 287.28],
  ["TopMetal1", 795.06, 438.48],
  ["TopMetal1", 795.06, 589.68],
  ["TopMetal1", 795.06, 740.88],
  ["TopMetal1", 795.06, 892.08],
  ["TopMetal1", 795.06, 1043.28],
  ["TopMetal1", 795.06, 1194.48],
  ["TopMetal1", 795.06, 1345.68],
  ["TopMetal1", 795.06, 1496.88],
  ["TopMetal1", 795.06, 1648.08],
  ["TopMetal1", 719.46, 136.08],
  ["TopMetal1", 719.46, 287.28],
  ["TopMetal1", 719.46, 438.48],
  ["TopMetal1", 719.46, 589.68],
  ["TopMetal1", 719.46, 740.88],
  ["TopMetal1", 719.46, 892.08],
  ["TopMetal1", 719.46, 1043.28],
  ["TopMetal1", 719.46, 1194.48],
  ["TopMetal1", 719.46, 1345.68],
  ["TopMetal1", 719.46, 1496.88],
  ["TopMetal1", 719.46, 1648.08],
  ["TopMetal1", 643.86, 136.08],
  ["TopMetal1", 643.86, 287.28],
  ["TopMetal1", 643.86, 438.48],
  ["TopMetal1", 643.86, 589.68],
  ["TopMetal1", 643.86, 740.88],
  ["TopMetal1", 643.86, 892.08],
  ["TopMetal1", 643.86, 1043.28],
  ["TopMetal1", 643.86, 1194.48],
  ["TopMetal1", 643.86, 1345.68],
  ["TopMetal1", 643.86, 1496.88],
  ["TopMetal1", 643.86, 1648.08],
  ["TopMetal1", 568.26, 136.08],
  ["TopMetal1", 568.26, 287.28],
  ["TopMetal1", 568.26, 438.48],
  ["TopMetal1", 568.26, 589.68],
  ["TopMetal1", 568.26, 740.88],
  ["TopMetal1", 568.26, 892.08],
  ["TopMetal1", 568.26, 1043.28],
  ["TopMetal1", 568.26, 1194.48],
  ["TopMetal1", 568.26, 1345.68],
  ["TopMetal1", 568.26, 1496.88],
  ["TopMetal1", 568.26, 1648.08],
  ["TopMetal1", 492.66, 136.08],
  ["TopMetal1", 492.66, 287.28],
  ["TopMetal1", 492.66, 438.48],
  ["TopMetal1", 492.66, 589.68],
  ["TopMetal1", 492.66, 740.88],
  ["TopMetal1", 492.66, 892.08],
  ["TopMetal1", 492.66, 1043.28],
  ["TopMetal1", 492.66, 1194.48],
  ["TopMetal1", 492.66, 1345.68],
  ["TopMetal1", 492.66, 1496.88],
  ["TopMetal1", 492.66, 1648.08],
  ["TopMetal1", 417.06, 136.08],
  ["TopMetal1", 417.06, 287.28],
  ["TopMetal1", 417.06, 438.48],
  ["TopMetal1", 417.06, 589.68],
  ["TopMetal1", 417.06, 740.88],
  ["TopMetal1", 417.06, 892.08],
  ["TopMetal1", 417.06, 1043.28],
  ["TopMetal1", 417.06, 1194.48],
  ["TopMetal1", 417.06, 1345.68],
  ["TopMetal1", 417.06, 1496.88],
  ["TopMetal1", 417.06, 1648.08],
  ["TopMetal1", 341.46, 136.08],
  ["TopMetal1", 341.46, 287.28],
  ["TopMetal1", 341.46, 438.48],
  ["TopMetal1", 341.46, 589.68],
  ["TopMetal1", 341.46, 740.88],
  ["TopMetal1", 341.46, 892.08],
  ["TopMetal1", 341.46, 1043.28],
  ["TopMetal1", 341.46, 1194.48],
  ["TopMetal1", 341.46, 1345.68],
  ["TopMetal1", 341.46, 1496.88],
  ["TopMetal1", 341.46, 1648.08],
  ["TopMetal1", 265.86, 136.08],
  ["TopMetal1", 265.86, 287.28],
  ["TopMetal1", 265.86, 438.48],
  ["TopMetal1", 265.86, 589.68],
  ["TopMetal1", 265.86, 740.88],
  ["TopMetal1", 265.86, 892.08],
  ["TopMetal1", 265.86, 1043.28],
  ["TopMetal1", 265.86, 1194.48],
  ["TopMetal1", 265.86, 1345.68],
  ["TopMetal1", 265.86, 1496.88],
  ["TopMetal1", 265.86, 1648.08],
  ["TopMetal1", 190.26, 136.08],
  ["TopMetal1", 190.26, 287.28],
  ["TopMetal1", 190.26, 438.48],
  ["TopMetal1", 190.26, 589.68],
  ["TopMetal1", 190.26, 740.88],
  ["TopMetal1", 190.26, 892.08],
  ["TopMetal1", 190.26, 1043.28],
  ["TopMetal1", 190.26, 1194.48],
  ["TopMetal1", 190.26, 1345.68],
  ["TopMetal1", 190.26, 1496.88],
  ["TopMetal1", 190.26, 1648.08],
  ["TopMetal1", 114.66, 136.08],
  ["TopMetal1", 114.66, 287.28],
  ["TopMetal1", 114.66, 438.48],
  ["TopMetal1", 114.66, 589.68],
  ["TopMetal1", 114.66, 740.88],
  ["TopMetal1", 114.66, 892.08],
  ["TopMetal1", 114.66, 1043.28],
  ["TopMetal1", 114.66, 1194.48],
  ["TopMetal1", 114.66, 1345.68],
  ["TopMetal1", 114.66, 1496.88],
  ["TopMetal1", 114.66, 1648.08],
  ["TopMetal1", 39.06, 136.08],
  ["TopMetal1", 39.06, 287.28],
  ["TopMetal1", 39.06, 438.48],
  ["TopMetal1", 39.06, 589.68],
  ["TopMetal1", 39.06, 740.88],
  ["TopMetal1", 39.06, 892.08],
  ["TopMetal1", 39.06, 1043.28],
  ["TopMetal1", 39.06, 1194.48],
  ["TopMetal1", 39.06, 1345.68],
  ["TopMetal1", 39.06, 1496.88],
  ["TopMetal1", 39.06, 1648.08]
]

# The 180 MHz grade is laid out anew on 1.3's outline and pins, so that it takes 1.3's place in the
# SoC floorplan: only the ports, the pins, their order and the outline are kept.
[frozen]
start = "build/oneida_scl_1_3/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# Bounds from the grade's trial, whose sign-off timing (slack, clocks, electrical) on the routed
# layout with 1.3's RTL gave a clock skew of 0.381 ns and a clock slew of 64 ps; set before the
# grade's first full run.
[[goal]]
figure = "clock_skew_ns"
max = 0.40

[[goal]]
figure = "clock_slew_ps"
max = 70

# the grade's hand-off views, made from the corner extractions by make grade-views and copied by
# make grade-release-views
[[rebuilt]]
committed = "views/2.0/oneida_scl.lef"
built = "build/oneida_scl_180/handoff/oneida_scl.lef"

[[rebuilt]]
committed = "views/2.0/oneida_scl_*.lib"
built = "build/oneida_scl_180/handoff/oneida_scl_*.lib"

[[rebuilt]]
committed = "views/2.0/oneida_scl_*.sdc"
built = "build/oneida_scl_180/handoff/oneida_scl_*.sdc"

# the floorplan check of the grade, against a port register placed away from its pin
[[fault]]
name = "port_register_moved"
build = "tclsh tests/faults/move_port_register.tcl build/oneida_scl_180/6_final.def"
needs = ["build/oneida_scl_180/6_final.def", "build/oneida_scl_180/reports/floorplan.txt", "build/oneida_scl_180/reports/scan_chains.txt"]
command = "make grade-check-def"
says = "FAIL  60 port registers within 200 um of their pins"

# the bench on the grade, against patch 01's claim predicate registered from the present claim age
# rather than a cycle ahead, so that the input ready's look-ahead takes a just-claimed slot as idle
[[fault]]
name = "grade_claim_not_ahead"
patch = "tests/faults/grade_claim_not_ahead.patch"
fails = "bench"
