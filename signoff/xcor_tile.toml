# ------------------------------------------------------------------
# xcor_tile.toml    Correlator tile sign-off configuration
# ------------------------------------------------------------------

include = ["signoff/xcor_tile.limits.toml", "signoff/xcor_tile.bumps.toml", "signoff/xcor_tile.faults.toml", "signoff/xcor_tile.flat_faults.toml"]
design  = "designs/xcor_tile.json"

[files]
synth = "build/xcor_tile/results/asap7/xcor_tile/base/1_2_yosys.v"
odb   = "build/xcor_tile/results/asap7/xcor_tile/base/6_final.odb"
gds   = "build/xcor_tile/results/asap7/xcor_tile/base/6_final.gds"

# ==================================================================
# Modes
# ==================================================================

[[mode]]
name = "func"
sdc  = ["sdc/xcor_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/xcor_tile_shift.sdc"]

# ==================================================================
# Port budgets
# ==================================================================

# Ports that the specification leaves to the project: the fabric
# reset on hclk like the AHB-Lite inputs, the scan chains, which are
# static in functional mode, with 20% of the period outside, and the
# clocks' drivers.

[[timing.port]]
name     = "hresetn"
modes    = ["func"]
input_ns = [0.0, 1.0]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 0.182]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.182]
load_ff   = 4.0

[[timing.port]]
name     = ["adc*", "dump_strobe", "ahb_*", "hresetn", "scan_in*"]
modes    = ["shift"]
input_ns = [0.0, 6.0]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = ["ahb_*", "irq", "scan_out*"]
modes     = ["shift"]
output_ns = [0.0, 6.0]
load_ff   = 4.0

[[timing.port]]
name   = ["clk", "hclk", "rst_n"]
driver = "BUFx4_ASAP7_75t_R"

# ==================================================================
# Macros
# ==================================================================

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# The banks inside the partitions are drawn from the kit's own LEF,
# pins included, rather than from the partition's abstract.
[[macro]]
name  = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"

[[macro]]
name = "xcor_part"
lef  = "build/xcor_part/results/asap7/xcor_part/base/xcor_part.lef"
gds  = "build/xcor_part/results/asap7/xcor_part/base/6_final.gds"
lib  = { slow = "build/xcor_part/results/asap7/xcor_part/base/xcor_part_slow.lib", typical = "build/xcor_part/results/asap7/xcor_part/base/xcor_part_typical.lib", fast = "build/xcor_part/results/asap7/xcor_part/base/xcor_part_fast.lib" }

# ==================================================================
# Structure
# ==================================================================

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "the slave takes a transfer on HTRANS[1] alone: bit 0 only tells SEQ from NONSEQ and BUSY from IDLE, and the slave treats each pair alike (AMBA 3 AHB-Lite Protocol Specification, Transfer types)"

# ==================================================================
# Scan
# ==================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain ones after floorplan and the chains are stitched through the partitions after global placement"

# ==================================================================
# Crossings
# ==================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "core reset, asserted asynchronously and released through xcor_reset_sync"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizer, and rst_n is held static during shift"

[[crossing]]
scheme = "synchroniser"
from   = ["core_reset_hold", "u_int_timing.config_received", "u_int_timing.config_waiting"]
gated_by = ["u_sync_core_reset.sync_out"]
reason = "core reset state, configuration acknowledge and copy waiting in the core, two-flop synchronizers on hclk; the last two are cleared on hclk while the core reset is seen there"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_slave.fabric_active", "u_ahb_slave.config_request"]
gated_by = ["handshake_rst_n"]
reason = "fabric state and configuration request toggle, two-flop synchronizers on clk; the request synchronizer is cleared by the core end's handshake reset, a clk register"

[[crossing]]
scheme = "synchroniser"
from   = ["u_pulse_image_ready.src_toggle", "u_pulse_image_release.src_toggle"]
gated_by = ["u_sync_core_reset.sync_out", "handshake_rst_n"]
reason = "toggle pulse synchronizers between clk and hclk; each destination is cleared by its own domain's handshake reset (handshake_rst_n on clk, the synchronized core reset on hclk)"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_slave.held_max_frames", "u_ahb_slave.held_sk_window", "u_ahb_slave.held_threshold"]
reason = "configuration word held on hclk and taken on clk only after the request toggle has passed its synchronizer"

# The dump register files take both clocks, and the sign-off does not
# look inside a macro, so their crossing (image written on clk, read on
# hclk under the ownership handshake, never both at once) has no entry
# here; bench runs ahb and rst_n test the handshake.
