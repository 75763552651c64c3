# Oneida-SCL block specification, 180 MHz grade: kit, size, clocks, port budgets, layers and goals

kind = "block"
kit = "ihp-sg13g2"

# planned 105,000 cells; the bar is twice that, since synthesis settings alone move the count by half
cells = 210000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# vclk at 180 MHz, the faster grade; lines and latency keep their bounds in cycles
[[timing.clock]]
name = ["vclk"]
modes = ["func"]
period_ns = 5.5555
uncertainty_ns = [0.05, 0.185]

# scan shift at 50 MHz
[[timing.clock]]
name = ["vclk"]
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.185]

# video in from the adjacent frame-buffer read DMA, TREADY included
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 2.8]
output_ns = [0.0, 2.8]

# video out to the encoder, across the video spine
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
output_ns = [0.0, 3.1]

# line-start strobe from the video timing generator
[[timing.port]]
name = ["vtg_*"]
modes = ["func"]
input_ns = [0.0, 2.5]

# first output pixel at most 24 cycles after the line-start strobe, at every ratio, crop and region
[[goal]]
figure = "bench_max_latency_cycles"
max = 24

# a 1920-pixel output line ends within its 2,400-cycle line period, at every ratio
[[goal]]
figure = "bench_max_line_cycles"
max = 2400

# the outline of release 1.3, so that the grade takes its place in the SoC floorplan
[[goal]]
figure = "die_area_um2"
max = 4710000
