include = "signoff/mbx_switch.limits.toml"
design = "designs/mbx_switch.json"

[files]
synth = "build/mbx_switch/1_synth.v"
odb = "build/mbx_switch/7_final.odb"
gds = "build/mbx_switch/7_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/mbx_switch.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/mbx_switch.sdc"]
vars = { MODE = "shift" }

# partition budgets from the plan's section on partition port budgets: each port delay is the period
# less the switch's own share
# lanes: 600 ps in the switch; grant (in_ready): 500 ps in the switch
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.576]
output_ns = [0.0, 0.676]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# decoded credits: 250 ps in the switch
[[timing.port]]
name = "credit_*"
modes = ["func"]
input_ns = [0.0, 0.916]
output_ns = [0.0, 0.926]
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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after global placement"

# the scan shift simulation of the project
[[fault]]
name = "cut_scan_link"
build = "env ODB=build/mbx_switch/4_place.odb openroad -no_init -exit tests/faults/cut_scan_link.tcl"
command = "make check-scan-mbx_switch"
says = "SCAN SHIFT FAIL"
needs = ["build/mbx_switch/4_place.odb"]
