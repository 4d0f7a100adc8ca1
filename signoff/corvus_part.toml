# ============================================================================
# corvus_part.toml : sign-off configuration of the partition
# ============================================================================

include = "signoff/corvus_part.limits.toml"
design  = "designs/corvus_part.json"

[files]
synth = "build/corvus_part/synth.v"
odb   = "build/corvus_part/final.odb"
gds   = "build/corvus_part/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["flow/corvus_part/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/corvus_part/shift.sdc"]

# Macros
[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

# The bench holds the top, whose command queue stands on these
[[macro]]
name  = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched by the flow after synthesis"

# Unread inputs
[[allow]]
what   = "unread_input"
names  = ["req_data[0]", "req_data[1]", "req_data[2]", "req_data[3]", "req_data[4]", "req_data[5]"]
reason = "byte offset within the 64-byte line; lookups and hazards work on whole lines"

[[allow]]
what   = "unread_input"
names  = ["req_data[80]", "req_data[81]", "req_data[82]", "req_data[83]", "req_data[84]", "req_data[85]", "req_data[86]", "req_data[87]",
          "req_data[88]", "req_data[89]", "req_data[90]", "req_data[91]", "req_data[92]", "req_data[93]", "req_data[94]", "req_data[95]"]
reason = "reserved bits of the request word, ignored by the interface"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the partition's clock gates and resets need only scan_en in test"

# Port budgets, derived in the partition constraints document
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.020, 0.525]
output_ns = [0.0, 0.525]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "verdict_*"
modes     = ["func"]
input_ns  = [0.0, 0.585]
output_ns = [0.0, 0.585]

[[timing.port]]
name      = "maint_*"
modes     = ["func"]
input_ns  = [0.0, 0.700]
output_ns = [0.0, 0.700]

[[timing.port]]
name      = "tracker_*"
modes     = ["func"]
input_ns  = [0.020, 1.021]
output_ns = [0.0, 0.941]

[[timing.port]]
name      = "miss_*"
modes     = ["func"]
input_ns  = [0.0, 1.021]
output_ns = [0.0, 0.941]

[[timing.port]]
name      = "fill_*"
modes     = ["func"]
input_ns  = [0.020, 1.021]
output_ns = [0.0, 1.021]

[[timing.port]]
name      = "config_*"
modes     = ["func"]
input_ns  = [0.020, 1.021]
output_ns = [0.0, 1.021]

[[timing.port]]
name      = "rst_n"
modes     = ["func"]
input_ns  = [0.020, 1.021]
output_ns = [0.0, 1.021]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.941]
output_ns = [0.0, 0.941]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.020, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5
