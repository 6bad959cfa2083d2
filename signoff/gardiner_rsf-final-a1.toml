# Gardiner-RSF sign-off configuration, layout A1 of the final revision
# A1 is layout A0 of the final, release 1.2's routed final, with CTRL.RESTORE_DIS made in the metal and via
# layers alone from spare cells. Its frozen start is A0's routed DEF, which the same checkout builds.
include = ["signoff/gardiner_rsf.limits.toml", "signoff/gardiner_rsf.power.toml"]
name = "gardiner_rsf-final-a1"

# Tool time-outs scaled for about 130,000 cells and 40 SRAMs
patience = 3
design = "design-final-a1.json"

# aclk is clk divided by two outside the slice, with rising edges on every second clk edge
related_clocks = [["aclk", "clk"]]

[files]
synth = "build/final-a1/synth/gardiner_rsf.v"
def = "build/final-a1/final/gardiner_rsf.def"
gds = "build/final-a1/final/gardiner_rsf.gds"

# Metal-only change: every cell of A0 stays where it is, fillers and taps included. The change's new wires
# keep to M1 to M6, and V6 and M7 change only where three rerouted nets lose their old vias to M7, so the
# grid's layers from V7 up keep A0's shapes.
[frozen]
start = "build/final/final/gardiner_rsf.def"
keep = ["base_layers", "pins", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the change connects spare cells of A0 and routes their nets on M1 to M6, and the nets that it reroutes drop their old wiring, M7 vias of three of them included"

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
names = ["axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]",
  "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "no register has bits above 14 or in the upper two byte lanes, so those write bits are ignored"

# Route field of the request flits
[[allow]]
what = "unread_input"
names = ["req0_flit[65]", "req0_flit[66]", "req0_flit[67]", "req0_flit[68]", "req0_flit[69]", "req0_flit[70]", "req0_flit[71]", "req0_flit[72]",
  "req1_flit[65]", "req1_flit[66]", "req1_flit[67]", "req1_flit[68]", "req1_flit[69]", "req1_flit[70]", "req1_flit[71]", "req1_flit[72]",
  "req2_flit[65]", "req2_flit[66]", "req2_flit[67]", "req2_flit[68]", "req2_flit[69]", "req2_flit[70]", "req2_flit[71]", "req2_flit[72]",
  "req3_flit[65]", "req3_flit[66]", "req3_flit[67]", "req3_flit[68]", "req3_flit[69]", "req3_flit[70]", "req3_flit[71]", "req3_flit[72]"]
reason = "the slice writes the route field of every flit that it sends, so the field that arrives is never read"
