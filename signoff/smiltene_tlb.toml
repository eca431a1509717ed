include = "signoff/smiltene_tlb.limits.toml"
design = "design.json"

[files]
synth = "build/smiltene_tlb/synth.v"
odb = "build/smiltene_tlb/final.odb"
gds = "build/smiltene_tlb/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/smiltene_tlb.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/smiltene_tlb.sdc"]
vars = { MODE = "shift" }

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# The technology without M8, M9 and their vias, from the stack script (make kit)
[platform]
lef = [
  "build/kit/asap7_tech_1x_201209.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef",
  "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef",
]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin after the floorplan and stitches the chains after global placement, which rewires scan_out from its tie cells"
