# Sines-NFU hard macro, sign-off settings shared by releases 1.2, 1.3 and 1.4

# The bench run whose activity gives power, full load unless the power ratios ask for another
[vars]
power_run = "workload"

# Typical-only memories, with the project's own models
[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

# Project budgets for the ports that the specification leaves open
[[timing.port]]
name = ["rst_n", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# Port bits that the interface fixes or leaves unused
[[allow]]
what = "constant_output"
names = ["m_axis_tuser[2]"]
reason = "the only output beat kinds, 5 and 6, both have bit 2 of TUSER set"

[[allow]]
what = "unread_input"
names = ["rnd_data[125]", "rnd_data[126]", "rnd_data[127]"]
reason = "bits 127 to 125 of a random beat are unused by the interface"

# Register port crossing between cfg_clk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_bridge_cfg.request", "u_cfg_bridge_core.acknowledge", "u_regs.irq"]
reason = "four-phase request and acknowledge levels and the interrupt level, each through a two-register synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_cfg_bridge_core.in_reset"]
reason = "the compute domain's reset state, which ends an open access with cfg_err, through a two-register synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge_core.response_read_data", "u_cfg_bridge_core.response_error"]
to = ["u_cfg_bridge_cfg.cfg_rdata", "u_cfg_bridge_cfg.cfg_err"]
reason = "read data and error are held while the acknowledge is high, and captured only after the synchronized acknowledge rises"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge_cfg.request_address", "u_cfg_bridge_cfg.request_write", "u_cfg_bridge_cfg.request_write_data"]
reason = "address, write flag and write data are held while the request is high, and used only after the synchronized request rises"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan flops, chains and ports come after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# Full load over the workload run's window, and the bump feed points of the plan's
# model in signoff/nfu_bumps.toml
[power]
mode = "func"
workload = "test=$power_run"
from_ns = "${power_run}_from_ns"
to_ns = "${power_run}_to_ns"
