# acl_classifier_eco5: the top after its fifth ECO, held to the top's limits
kind = "block"
kit = "asap7"
cells = 24000                  # twice the top's own estimate of 12,000 cells

[limits]
ir_drop_pct = 2.0              # the top's share of 3% on VDD and VSS; the sensor rail's own 2%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeram7_256x32 = 2.5
macro_mw.droop_temp_sensor = 0.28   # 0.4 mA at 0.7 V

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.84
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "s_axi_aclk"
modes = ["func"]
period_ns = 1.68
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "sensor_clk"
modes = ["func"]
period_ns = 13.44
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = "hdr_*"
modes = ["func"]
input_ns = [0.0, 0.34]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 0.42]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "mres_*"
modes = ["func"]
output_ns = [0.0, 0.42]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.76]
output_ns = [0.0, 0.76]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "alarm*"
modes = ["func"]
output_ns = [0.0, 0.46]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[goal]]
figure = "bench_lookup_mlps"
min = 595.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 18

# The outline, fixed at RTL freeze: 412.128 x 235.44 um, derived from the
# partitions at their starting utilization
[[goal]]
figure = "die_area_um2"
max = 97040
