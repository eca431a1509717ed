include = "signoff/smiltene_tlb.limits.toml"
design = "design.json"

# A side run's build folder can be judged with -D results=FOLDER.
[vars]
results = "build/smiltene_tlb"

[files]
synth = "$results/synth.v"
odb = "$results/final.odb"
gds = "$results/final.gds"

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

# Ports that the interface sizes for every WALK_DEPTH
[[allow]]
what = "constant_output"
names = ["ptw_req_id[3]", "ptw_req_id[4]", "gpt_req_id[3]", "gpt_req_id[4]"]
reason = "request ids are 5 bits wide for WALK_DEPTH up to 24, and name an outstanding-table entry below WALK_DEPTH; at the frozen WALK_DEPTH of 8 their two top bits are always 0"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "reg_addr is a byte address of 32-bit registers, and the interface specification says that bits 1 and 0 are ignored"

# Register bridge
[[crossing]]
scheme = "synchroniser"
from = ["bridge.to_core_reg"]
to = ["bridge.request_sync.first_stage_reg"]
reason = "the request level of the four-phase handshake enters the core through the two flops of request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["bridge.acked_reg"]
to = ["bridge.ack_sync.first_stage_reg"]
reason = "the acknowledge level goes back to clk_reg through the two flops of ack_sync"

[[crossing]]
scheme = "qualified"
from = ["bridge.write_reg", "bridge.word_address[*]_reg", "bridge.write_data[*]_reg"]
reason = "direction, address and write data are loaded only while the link is idle and held until the acknowledge returns, and the core takes them only on access, which follows from request_sync"

[[crossing]]
scheme = "qualified"
from = ["bridge.core_read_data[*]_reg"]
to = ["bridge.reg_rdata[*]_reg"]
reason = "the core holds its read data from the access until the next request, and reg_rdata loads it only when ack_sync shows the acknowledge"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["core_reset.first_stage_reg", "core_reset.second_stage_reg",
      "bridge.core_reset_sync.first_stage_reg", "bridge.core_reset_sync.second_stage_reg"]
modes = ["func"]
reason = "the core reset asserts at once and is released through a two-flop reset_sync on clk, and through a second one on clk_reg for the register side"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["reg_reset.first_stage_reg", "reg_reset.second_stage_reg",
      "bridge.reg_reset_sync.first_stage_reg", "bridge.reg_reset_sync.second_stage_reg"]
modes = ["func"]
reason = "the register reset asserts at once and is released through a two-flop reset_sync on clk_reg, and through a second one on clk for the core side"

# Package feed points (make sources): bumps on a 40 um grid in two rows,
# VDD and VSS in a checkerboard, each 16 um pad fed on the M7 straps under it
[power]
sources.VDD = [
  ["M7", 31.720, 15.310],
  ["M7", 31.720, 21.310],
  ["M7", 31.720, 27.310],
  ["M7", 29.000, 15.310],
  ["M7", 29.000, 21.310],
  ["M7", 29.000, 27.310],
  ["M7", 26.280, 15.310],
  ["M7", 26.280, 21.310],
  ["M7", 26.280, 27.310],
  ["M7", 23.560, 15.310],
  ["M7", 23.560, 21.310],
  ["M7", 23.560, 27.310],
  ["M7", 20.840, 15.310],
  ["M7", 20.840, 21.310],
  ["M7", 20.840, 27.310],
  ["M7", 18.120, 15.310],
  ["M7", 18.120, 21.310],
  ["M7", 18.120, 27.310],
  ["M7", 113.320, 15.310],
  ["M7", 113.320, 21.310],
  ["M7", 113.320, 27.310],
  ["M7", 110.600, 15.310],
  ["M7", 110.600, 21.310],
  ["M7", 110.600, 27.310],
  ["M7", 107.880, 15.310],
  ["M7", 107.880, 21.310],
  ["M7", 107.880, 27.310],
  ["M7", 105.160, 15.310],
  ["M7", 105.160, 21.310],
  ["M7", 105.160, 27.310],
  ["M7", 102.440, 15.310],
  ["M7", 102.440, 21.310],
  ["M7", 102.440, 27.310],
  ["M7", 99.720, 15.310],
  ["M7", 99.720, 21.310],
  ["M7", 99.720, 27.310],
  ["M7", 192.200, 15.310],
  ["M7", 192.200, 21.310],
  ["M7", 192.200, 27.310],
  ["M7", 189.480, 15.310],
  ["M7", 189.480, 21.310],
  ["M7", 189.480, 27.310],
  ["M7", 186.760, 15.310],
  ["M7", 186.760, 21.310],
  ["M7", 186.760, 27.310],
  ["M7", 184.040, 15.310],
  ["M7", 184.040, 21.310],
  ["M7", 184.040, 27.310],
  ["M7", 181.320, 15.310],
  ["M7", 181.320, 21.310],
  ["M7", 181.320, 27.310],
  ["M7", 178.600, 15.310],
  ["M7", 178.600, 21.310],
  ["M7", 178.600, 27.310],
  ["M7", 273.800, 15.310],
  ["M7", 273.800, 21.310],
  ["M7", 273.800, 27.310],
  ["M7", 271.080, 15.310],
  ["M7", 271.080, 21.310],
  ["M7", 271.080, 27.310],
  ["M7", 268.360, 15.310],
  ["M7", 268.360, 21.310],
  ["M7", 268.360, 27.310],
  ["M7", 265.640, 15.310],
  ["M7", 265.640, 21.310],
  ["M7", 265.640, 27.310],
  ["M7", 262.920, 15.310],
  ["M7", 262.920, 21.310],
  ["M7", 262.920, 27.310],
  ["M7", 260.200, 15.310],
  ["M7", 260.200, 21.310],
  ["M7", 260.200, 27.310],
  ["M7", 352.680, 15.310],
  ["M7", 352.680, 21.310],
  ["M7", 352.680, 27.310],
  ["M7", 349.960, 15.310],
  ["M7", 349.960, 21.310],
  ["M7", 349.960, 27.310],
  ["M7", 347.240, 15.310],
  ["M7", 347.240, 21.310],
  ["M7", 347.240, 27.310],
  ["M7", 344.520, 15.310],
  ["M7", 344.520, 21.310],
  ["M7", 344.520, 27.310],
  ["M7", 341.800, 15.310],
  ["M7", 341.800, 21.310],
  ["M7", 341.800, 27.310],
  ["M7", 339.080, 15.310],
  ["M7", 339.080, 21.310],
  ["M7", 339.080, 27.310],
  ["M7", 72.520, 55.310],
  ["M7", 72.520, 61.310],
  ["M7", 72.520, 67.310],
  ["M7", 69.800, 55.310],
  ["M7", 69.800, 61.310],
  ["M7", 69.800, 67.310],
  ["M7", 67.080, 55.310],
  ["M7", 67.080, 61.310],
  ["M7", 67.080, 67.310],
  ["M7", 64.360, 55.310],
  ["M7", 64.360, 61.310],
  ["M7", 64.360, 67.310],
  ["M7", 61.640, 55.310],
  ["M7", 61.640, 61.310],
  ["M7", 61.640, 67.310],
  ["M7", 58.920, 55.310],
  ["M7", 58.920, 61.310],
  ["M7", 58.920, 67.310],
  ["M7", 151.400, 55.310],
  ["M7", 151.400, 61.310],
  ["M7", 151.400, 67.310],
  ["M7", 148.680, 55.310],
  ["M7", 148.680, 61.310],
  ["M7", 148.680, 67.310],
  ["M7", 145.960, 55.310],
  ["M7", 145.960, 61.310],
  ["M7", 145.960, 67.310],
  ["M7", 143.240, 55.310],
  ["M7", 143.240, 61.310],
  ["M7", 143.240, 67.310],
  ["M7", 140.520, 55.310],
  ["M7", 140.520, 61.310],
  ["M7", 140.520, 67.310],
  ["M7", 233.000, 55.310],
  ["M7", 233.000, 61.310],
  ["M7", 233.000, 67.310],
  ["M7", 230.280, 55.310],
  ["M7", 230.280, 61.310],
  ["M7", 230.280, 67.310],
  ["M7", 227.560, 55.310],
  ["M7", 227.560, 61.310],
  ["M7", 227.560, 67.310],
  ["M7", 224.840, 55.310],
  ["M7", 224.840, 61.310],
  ["M7", 224.840, 67.310],
  ["M7", 222.120, 55.310],
  ["M7", 222.120, 61.310],
  ["M7", 222.120, 67.310],
  ["M7", 219.400, 55.310],
  ["M7", 219.400, 61.310],
  ["M7", 219.400, 67.310],
  ["M7", 311.880, 55.310],
  ["M7", 311.880, 61.310],
  ["M7", 311.880, 67.310],
  ["M7", 309.160, 55.310],
  ["M7", 309.160, 61.310],
  ["M7", 309.160, 67.310],
  ["M7", 306.440, 55.310],
  ["M7", 306.440, 61.310],
  ["M7", 306.440, 67.310],
  ["M7", 303.720, 55.310],
  ["M7", 303.720, 61.310],
  ["M7", 303.720, 67.310],
  ["M7", 301.000, 55.310],
  ["M7", 301.000, 61.310],
  ["M7", 301.000, 67.310],
  ["M7", 298.280, 55.310],
  ["M7", 298.280, 61.310],
  ["M7", 298.280, 67.310],
  ["M7", 393.480, 55.310],
  ["M7", 393.480, 61.310],
  ["M7", 393.480, 67.310],
  ["M7", 390.760, 55.310],
  ["M7", 390.760, 61.310],
  ["M7", 390.760, 67.310],
  ["M7", 388.040, 55.310],
  ["M7", 388.040, 61.310],
  ["M7", 388.040, 67.310],
  ["M7", 385.320, 55.310],
  ["M7", 385.320, 61.310],
  ["M7", 385.320, 67.310],
  ["M7", 382.600, 55.310],
  ["M7", 382.600, 61.310],
  ["M7", 382.600, 67.310],
  ["M7", 379.880, 55.310],
  ["M7", 379.880, 61.310],
  ["M7", 379.880, 67.310]
]
sources.VSS = [
  ["M7", 73.880, 15.310],
  ["M7", 73.880, 21.310],
  ["M7", 73.880, 27.310],
  ["M7", 71.160, 15.310],
  ["M7", 71.160, 21.310],
  ["M7", 71.160, 27.310],
  ["M7", 68.440, 15.310],
  ["M7", 68.440, 21.310],
  ["M7", 68.440, 27.310],
  ["M7", 65.720, 15.310],
  ["M7", 65.720, 21.310],
  ["M7", 65.720, 27.310],
  ["M7", 63.000, 15.310],
  ["M7", 63.000, 21.310],
  ["M7", 63.000, 27.310],
  ["M7", 60.280, 15.310],
  ["M7", 60.280, 21.310],
  ["M7", 60.280, 27.310],
  ["M7", 152.760, 15.310],
  ["M7", 152.760, 21.310],
  ["M7", 152.760, 27.310],
  ["M7", 150.040, 15.310],
  ["M7", 150.040, 21.310],
  ["M7", 150.040, 27.310],
  ["M7", 147.320, 15.310],
  ["M7", 147.320, 21.310],
  ["M7", 147.320, 27.310],
  ["M7", 144.600, 15.310],
  ["M7", 144.600, 21.310],
  ["M7", 144.600, 27.310],
  ["M7", 141.880, 15.310],
  ["M7", 141.880, 21.310],
  ["M7", 141.880, 27.310],
  ["M7", 139.160, 15.310],
  ["M7", 139.160, 21.310],
  ["M7", 139.160, 27.310],
  ["M7", 231.640, 15.310],
  ["M7", 231.640, 21.310],
  ["M7", 231.640, 27.310],
  ["M7", 228.920, 15.310],
  ["M7", 228.920, 21.310],
  ["M7", 228.920, 27.310],
  ["M7", 226.200, 15.310],
  ["M7", 226.200, 21.310],
  ["M7", 226.200, 27.310],
  ["M7", 223.480, 15.310],
  ["M7", 223.480, 21.310],
  ["M7", 223.480, 27.310],
  ["M7", 220.760, 15.310],
  ["M7", 220.760, 21.310],
  ["M7", 220.760, 27.310],
  ["M7", 218.040, 15.310],
  ["M7", 218.040, 21.310],
  ["M7", 218.040, 27.310],
  ["M7", 313.240, 15.310],
  ["M7", 313.240, 21.310],
  ["M7", 313.240, 27.310],
  ["M7", 310.520, 15.310],
  ["M7", 310.520, 21.310],
  ["M7", 310.520, 27.310],
  ["M7", 307.800, 15.310],
  ["M7", 307.800, 21.310],
  ["M7", 307.800, 27.310],
  ["M7", 305.080, 15.310],
  ["M7", 305.080, 21.310],
  ["M7", 305.080, 27.310],
  ["M7", 302.360, 15.310],
  ["M7", 302.360, 21.310],
  ["M7", 302.360, 27.310],
  ["M7", 299.640, 15.310],
  ["M7", 299.640, 21.310],
  ["M7", 299.640, 27.310],
  ["M7", 392.120, 15.310],
  ["M7", 392.120, 21.310],
  ["M7", 392.120, 27.310],
  ["M7", 389.400, 15.310],
  ["M7", 389.400, 21.310],
  ["M7", 389.400, 27.310],
  ["M7", 386.680, 15.310],
  ["M7", 386.680, 21.310],
  ["M7", 386.680, 27.310],
  ["M7", 383.960, 15.310],
  ["M7", 383.960, 21.310],
  ["M7", 383.960, 27.310],
  ["M7", 381.240, 15.310],
  ["M7", 381.240, 21.310],
  ["M7", 381.240, 27.310],
  ["M7", 378.520, 15.310],
  ["M7", 378.520, 21.310],
  ["M7", 378.520, 27.310],
  ["M7", 33.080, 55.310],
  ["M7", 33.080, 61.310],
  ["M7", 33.080, 67.310],
  ["M7", 30.360, 55.310],
  ["M7", 30.360, 61.310],
  ["M7", 30.360, 67.310],
  ["M7", 27.640, 55.310],
  ["M7", 27.640, 61.310],
  ["M7", 27.640, 67.310],
  ["M7", 24.920, 55.310],
  ["M7", 24.920, 61.310],
  ["M7", 24.920, 67.310],
  ["M7", 22.200, 55.310],
  ["M7", 22.200, 61.310],
  ["M7", 22.200, 67.310],
  ["M7", 19.480, 55.310],
  ["M7", 19.480, 61.310],
  ["M7", 19.480, 67.310],
  ["M7", 111.960, 55.310],
  ["M7", 111.960, 61.310],
  ["M7", 111.960, 67.310],
  ["M7", 109.240, 55.310],
  ["M7", 109.240, 61.310],
  ["M7", 109.240, 67.310],
  ["M7", 106.520, 55.310],
  ["M7", 106.520, 61.310],
  ["M7", 106.520, 67.310],
  ["M7", 103.800, 55.310],
  ["M7", 103.800, 61.310],
  ["M7", 103.800, 67.310],
  ["M7", 101.080, 55.310],
  ["M7", 101.080, 61.310],
  ["M7", 101.080, 67.310],
  ["M7", 98.360, 55.310],
  ["M7", 98.360, 61.310],
  ["M7", 98.360, 67.310],
  ["M7", 193.560, 55.310],
  ["M7", 193.560, 61.310],
  ["M7", 193.560, 67.310],
  ["M7", 190.840, 55.310],
  ["M7", 190.840, 61.310],
  ["M7", 190.840, 67.310],
  ["M7", 188.120, 55.310],
  ["M7", 188.120, 61.310],
  ["M7", 188.120, 67.310],
  ["M7", 185.400, 55.310],
  ["M7", 185.400, 61.310],
  ["M7", 185.400, 67.310],
  ["M7", 182.680, 55.310],
  ["M7", 182.680, 61.310],
  ["M7", 182.680, 67.310],
  ["M7", 179.960, 55.310],
  ["M7", 179.960, 61.310],
  ["M7", 179.960, 67.310],
  ["M7", 272.440, 55.310],
  ["M7", 272.440, 61.310],
  ["M7", 272.440, 67.310],
  ["M7", 269.720, 55.310],
  ["M7", 269.720, 61.310],
  ["M7", 269.720, 67.310],
  ["M7", 267.000, 55.310],
  ["M7", 267.000, 61.310],
  ["M7", 267.000, 67.310],
  ["M7", 264.280, 55.310],
  ["M7", 264.280, 61.310],
  ["M7", 264.280, 67.310],
  ["M7", 261.560, 55.310],
  ["M7", 261.560, 61.310],
  ["M7", 261.560, 67.310],
  ["M7", 258.840, 55.310],
  ["M7", 258.840, 61.310],
  ["M7", 258.840, 67.310],
  ["M7", 351.320, 55.310],
  ["M7", 351.320, 61.310],
  ["M7", 351.320, 67.310],
  ["M7", 348.600, 55.310],
  ["M7", 348.600, 61.310],
  ["M7", 348.600, 67.310],
  ["M7", 345.880, 55.310],
  ["M7", 345.880, 61.310],
  ["M7", 345.880, 67.310],
  ["M7", 343.160, 55.310],
  ["M7", 343.160, 61.310],
  ["M7", 343.160, 67.310],
  ["M7", 340.440, 55.310],
  ["M7", 340.440, 61.310],
  ["M7", 340.440, 67.310]
]
