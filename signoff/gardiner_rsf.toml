# Gardiner-RSF sign-off configuration, both revisions
include = ["signoff/gardiner_rsf.limits.toml", "signoff/gardiner_rsf.power.toml"]
name = "gardiner_rsf-$revision"
design = "design.json"

# aclk is clk divided by two outside the slice, with rising edges on every second clk edge
related_clocks = [["aclk", "clk"]]

[vars]
revision = "base"

[files]
synth = "build/$revision/synth/gardiner_rsf.v"
def = "build/$revision/final/gardiner_rsf.def"
gds = "build/$revision/final/gardiner_rsf.gds"

[[mode]]
name = "func"
sdc = ["constraints/gardiner_rsf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gardiner_rsf_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized by two flops into its own clock domain"

# Reserved register bits
[[allow]]
what = "unread_input"
names = ["axi_wdata[31:15]", "axi_wstrb[3:2]"]
reason = "no register has bits above 14 or in the upper two byte lanes, so those write bits are ignored"
