include = "signoff/mbx_bank.limits.toml"
design = "designs/mbx_bank.json"

[files]
synth = "build/mbx_bank/1_synth.v"
odb = "build/mbx_bank/7_final.odb"
gds = "build/mbx_bank/7_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/mbx_bank.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/mbx_bank.sdc"]
vars = { MODE = "shift" }

# partition budgets from the plan's section on partition port budgets
# cons_ready leaves 150 ps of top wire after the block input's 530 ps
[[timing.port]]
name = "cons_ready"
modes = ["func"]
input_ns = [0.0, 0.715]
output_ns = [0.0, 0.976]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# registered ports: 200 ps in the source, 650 ps of top wire, 260 ps in the destination
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.916]
output_ns = [0.0, 0.976]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# structure
# The slot field is seven bits wide for any SLOTS up to 128. At SLOTS = 64 the top bit of each
# core's consume slot is 0. The switch routes a store by the receiver's upper two bits, which
# name the bank, so the bank reads only the lower two.
[[allow]]
what = "constant_output"
names = ["cons_slot[6]", "cons_slot[13]", "cons_slot[20]", "cons_slot[27]"]
reason = "top bit of each core's 7-bit consume slot, 0 at SLOTS = 64"

[[allow]]
what = "unread_input"
names = ["store_flit[23]", "store_flit[24]"]
reason = "receiver bits 2 and 3 of the store flit name the bank, which the switch has already used to route the store"

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after global placement"

# the floorplan and scan check of the project
[[fault]]
name = "turned_macro"
build = "openroad -no_init -exit tests/faults/turn_macro.tcl"
command = "env LEVEL=mbx_bank ODB=build/mbx_bank/4_place.odb openroad -no_init -exit flow/check_floorplan.tcl"
says = "FLOORPLAN CHECK FAIL"
needs = ["build/mbx_bank/4_place.odb"]
