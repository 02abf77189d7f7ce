# ------------------------------------------------------------------
# xcor_part_eco.toml    Partition sign-off at the flag window ECO
# ------------------------------------------------------------------

include = ["signoff/xcor_part.limits.toml"]
design  = "designs/xcor_part_eco.json"

# The patched RTL's own synthesis, and the routed partition that make
# eco-part patches from it
[files]
synth = "build/eco/xcor_part_synth/results/asap7/xcor_part/base/1_2_yosys.v"
odb   = "build/eco/xcor_part/results/asap7/xcor_part/base/6_final.odb"
gds   = "build/eco/xcor_part/results/asap7/xcor_part/base/6_final.gds"

# make eco-part leaves the old cone's gates in place (they drive
# nothing once the copied cone feeds the changed registers), so no
# cell of the signed-off database moves or goes. The spare flops that
# take the new registers stay in place under the registers' names.
[frozen]
start  = "build/xcor_part/results/asap7/xcor_part/base/6_final.odb"
keep   = ["pins", "pin_order", "outline", "placement"]
except = ["spare_sdfhx1_*"]
reason = "make eco-part gives the spare flops that hold flagged_last and flagged_before_last the registers' names, so that equivalence matches them by name; each stays where it was placed"

# ==================================================================
# Modes
# ==================================================================

[[mode]]
name = "func"
sdc  = ["sdc/xcor_part_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/xcor_part_shift.sdc"]

# ==================================================================
# Port budgets
# ==================================================================

# The project's own split of the 909 ps period: 60% outside the
# partition and 40% inside, on every registered port. The ADC lane
# has the tile's 410 ps plus the top's wire. Shift keeps the split.
# The least input delays are the hold budgets, the earliest launch
# of the tile side, which flat timing checks. For each port the
# first entry that names it binds.

[[timing.port]]
name     = "adc_data*"
modes    = ["func"]
input_ns = [0.0, 0.45]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.015, 0.545]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name     = "ct_in*"
modes    = ["func", "shift"]
input_ns = [0.015, 0.545]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name     = ["sk_flag_valid", "dump_req"]
modes    = ["func", "shift"]
input_ns = [0.04, 0.545]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name     = ["sk_flag*", "cfg_threshold*"]
modes    = ["func", "shift"]
input_ns = [0.025, 0.545]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name     = "ctl_*"
modes    = ["func", "shift"]
input_ns = [0.06, 0.545]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name     = "rst_n"
modes    = ["func", "shift"]
input_ns = [0.09, 0.545]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = ["ct_out*", "sk_sum*", "dump_data*", "dump_valid", "scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.545]
load_ff   = 4.0

[[timing.port]]
name     = "adc_data*"
modes    = ["shift"]
input_ns = [0.0, 6.0]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name     = "scan_in*"
modes    = ["shift"]
input_ns = [0.015, 6.0]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = ["ct_out*", "sk_sum*", "dump_data*", "dump_valid", "scan_out*"]
modes     = ["shift"]
output_ns = [0.0, 6.0]
load_ff   = 4.0

[[timing.port]]
name   = "clk"
driver = "BUFx4_ASAP7_75t_R"

# ==================================================================
# Macros
# ==================================================================

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

# The partition is tested where it stands in the tile, whose dump SRAMs
# need their model in the bench build.
[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# ==================================================================
# Structure
# ==================================================================

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "test_mode has no use inside the partition: its reset arrives synchronized from the tile and its clock gates take scan_en as test enable; the port stays in the partition's interface"

# ==================================================================
# Scan
# ==================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain ones after floorplan and are stitched after global placement; the RTL ties scan_out low"
