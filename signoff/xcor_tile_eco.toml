# ------------------------------------------------------------------
# xcor_tile_eco.toml    Tile sign-off at the flag window ECO
# ------------------------------------------------------------------

include = ["signoff/xcor_tile.limits.toml", "signoff/xcor_tile.faults.toml"]
design  = "designs/xcor_tile_eco.json"

# The released tile's synthesis and database, copied by make
# eco-tile, with the GDS streamed again around the ECO partition
[files]
synth = "build/xcor_tile/results/asap7/xcor_tile/base/1_2_yosys.v"
odb   = "build/eco/xcor_tile/results/asap7/xcor_tile/base/6_final.odb"
gds   = "build/eco/xcor_tile/results/asap7/xcor_tile/base/6_final.gds"

# The ECO changes nothing of the tile but the partition inside it.
# The start is the released tile's DEF, written from its final
# database: the ECO's database is a byte-for-byte copy of that
# database, and sign-off refuses a start that is the final layout's
# own file ("frozen.start is the final layout itself", run eco-5).
[frozen]
start = "build/xcor_tile/results/asap7/xcor_tile/base/6_final.def"
keep  = ["netlist", "placement", "clock_tree", "pins", "pin_order", "outline"]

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
lef  = "build/eco/xcor_part/results/asap7/xcor_part/base/xcor_part.lef"
gds  = "build/eco/xcor_part/results/asap7/xcor_part/base/6_final.gds"
lib  = { slow = "build/eco/xcor_part/results/asap7/xcor_part/base/xcor_part_slow.lib", typical = "build/eco/xcor_part/results/asap7/xcor_part/base/xcor_part_typical.lib", fast = "build/eco/xcor_part/results/asap7/xcor_part/base/xcor_part_fast.lib" }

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
from   = ["core_reset_hold", "u_int_timing.config_received"]
gated_by = ["u_sync_core_reset.sync_out"]
reason = "core reset state and configuration acknowledge, two-flop synchronizers on hclk; the acknowledge synchronizer is cleared on hclk while the core reset is seen there"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_slave.fabric_active", "u_ahb_slave.config_request"]
gated_by = ["handshake_rst_n"]
reason = "fabric state and configuration request toggle, two-flop synchronizers on clk; the request synchronizer is cleared by the core end's handshake reset, a clk register"

[[crossing]]
scheme = "synchroniser"
from   = ["u_pulse_config_applied.src_toggle", "u_pulse_image_ready.src_toggle", "u_pulse_image_release.src_toggle"]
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

# ==================================================================
# Power
# ==================================================================

# Modelled bumps on M9, each rail's bumps 43.2 um apart in both
# directions with VDD and VSS interleaved. Each bump feeds its rail's
# M9 strap under the 16 um pad at three points 5.4 um apart.
[power]
sources.VDD = [
    ["M9", 16.308, 16.200], ["M9", 16.308, 21.600], ["M9", 16.308, 27.000],
    ["M9", 16.308, 59.400], ["M9", 16.308, 64.800], ["M9", 16.308, 70.200],
    ["M9", 16.308, 102.600], ["M9", 16.308, 108.000], ["M9", 16.308, 113.400],
    ["M9", 16.308, 145.800], ["M9", 16.308, 151.200], ["M9", 16.308, 156.600],
    ["M9", 16.308, 189.000], ["M9", 16.308, 194.400], ["M9", 16.308, 199.800],
    ["M9", 16.308, 232.200], ["M9", 16.308, 237.600], ["M9", 16.308, 243.000],
    ["M9", 59.508, 16.200], ["M9", 59.508, 21.600], ["M9", 59.508, 27.000],
    ["M9", 59.508, 59.400], ["M9", 59.508, 64.800], ["M9", 59.508, 70.200],
    ["M9", 59.508, 102.600], ["M9", 59.508, 108.000], ["M9", 59.508, 113.400],
    ["M9", 59.508, 145.800], ["M9", 59.508, 151.200], ["M9", 59.508, 156.600],
    ["M9", 59.508, 189.000], ["M9", 59.508, 194.400], ["M9", 59.508, 199.800],
    ["M9", 59.508, 232.200], ["M9", 59.508, 237.600], ["M9", 59.508, 243.000],
    ["M9", 102.708, 16.200], ["M9", 102.708, 21.600], ["M9", 102.708, 27.000],
    ["M9", 102.708, 59.400], ["M9", 102.708, 64.800], ["M9", 102.708, 70.200],
    ["M9", 102.708, 102.600], ["M9", 102.708, 108.000], ["M9", 102.708, 113.400],
    ["M9", 102.708, 145.800], ["M9", 102.708, 151.200], ["M9", 102.708, 156.600],
    ["M9", 102.708, 189.000], ["M9", 102.708, 194.400], ["M9", 102.708, 199.800],
    ["M9", 102.708, 232.200], ["M9", 102.708, 237.600], ["M9", 102.708, 243.000],
    ["M9", 145.908, 16.200], ["M9", 145.908, 21.600], ["M9", 145.908, 27.000],
    ["M9", 145.908, 59.400], ["M9", 145.908, 64.800], ["M9", 145.908, 70.200],
    ["M9", 145.908, 102.600], ["M9", 145.908, 108.000], ["M9", 145.908, 113.400],
    ["M9", 145.908, 145.800], ["M9", 145.908, 151.200], ["M9", 145.908, 156.600],
    ["M9", 145.908, 189.000], ["M9", 145.908, 194.400], ["M9", 145.908, 199.800],
    ["M9", 145.908, 232.200], ["M9", 145.908, 237.600], ["M9", 145.908, 243.000],
    ["M9", 189.108, 16.200], ["M9", 189.108, 21.600], ["M9", 189.108, 27.000],
    ["M9", 189.108, 59.400], ["M9", 189.108, 64.800], ["M9", 189.108, 70.200],
    ["M9", 189.108, 102.600], ["M9", 189.108, 108.000], ["M9", 189.108, 113.400],
    ["M9", 189.108, 145.800], ["M9", 189.108, 151.200], ["M9", 189.108, 156.600],
    ["M9", 189.108, 189.000], ["M9", 189.108, 194.400], ["M9", 189.108, 199.800],
    ["M9", 189.108, 232.200], ["M9", 189.108, 237.600], ["M9", 189.108, 243.000],
    ["M9", 232.308, 16.200], ["M9", 232.308, 21.600], ["M9", 232.308, 27.000],
    ["M9", 232.308, 59.400], ["M9", 232.308, 64.800], ["M9", 232.308, 70.200],
    ["M9", 232.308, 102.600], ["M9", 232.308, 108.000], ["M9", 232.308, 113.400],
    ["M9", 232.308, 145.800], ["M9", 232.308, 151.200], ["M9", 232.308, 156.600],
    ["M9", 232.308, 189.000], ["M9", 232.308, 194.400], ["M9", 232.308, 199.800],
    ["M9", 232.308, 232.200], ["M9", 232.308, 237.600], ["M9", 232.308, 243.000],
    ["M9", 275.508, 16.200], ["M9", 275.508, 21.600], ["M9", 275.508, 27.000],
    ["M9", 275.508, 59.400], ["M9", 275.508, 64.800], ["M9", 275.508, 70.200],
    ["M9", 275.508, 102.600], ["M9", 275.508, 108.000], ["M9", 275.508, 113.400],
    ["M9", 275.508, 145.800], ["M9", 275.508, 151.200], ["M9", 275.508, 156.600],
    ["M9", 275.508, 189.000], ["M9", 275.508, 194.400], ["M9", 275.508, 199.800],
    ["M9", 275.508, 232.200], ["M9", 275.508, 237.600], ["M9", 275.508, 243.000],
    ["M9", 318.708, 16.200], ["M9", 318.708, 21.600], ["M9", 318.708, 27.000],
    ["M9", 318.708, 59.400], ["M9", 318.708, 64.800], ["M9", 318.708, 70.200],
    ["M9", 318.708, 102.600], ["M9", 318.708, 108.000], ["M9", 318.708, 113.400],
    ["M9", 318.708, 145.800], ["M9", 318.708, 151.200], ["M9", 318.708, 156.600],
    ["M9", 318.708, 189.000], ["M9", 318.708, 194.400], ["M9", 318.708, 199.800],
    ["M9", 318.708, 232.200], ["M9", 318.708, 237.600], ["M9", 318.708, 243.000],
    ["M9", 361.908, 16.200], ["M9", 361.908, 21.600], ["M9", 361.908, 27.000],
    ["M9", 361.908, 59.400], ["M9", 361.908, 64.800], ["M9", 361.908, 70.200],
    ["M9", 361.908, 102.600], ["M9", 361.908, 108.000], ["M9", 361.908, 113.400],
    ["M9", 361.908, 145.800], ["M9", 361.908, 151.200], ["M9", 361.908, 156.600],
    ["M9", 361.908, 189.000], ["M9", 361.908, 194.400], ["M9", 361.908, 199.800],
    ["M9", 361.908, 232.200], ["M9", 361.908, 237.600], ["M9", 361.908, 243.000],
]
sources.VSS = [
    ["M9", 27.108, 37.800], ["M9", 27.108, 43.200], ["M9", 27.108, 48.600],
    ["M9", 27.108, 81.000], ["M9", 27.108, 86.400], ["M9", 27.108, 91.800],
    ["M9", 27.108, 124.200], ["M9", 27.108, 129.600], ["M9", 27.108, 135.000],
    ["M9", 27.108, 167.400], ["M9", 27.108, 172.800], ["M9", 27.108, 178.200],
    ["M9", 27.108, 210.600], ["M9", 27.108, 216.000], ["M9", 27.108, 221.400],
    ["M9", 27.108, 253.800], ["M9", 27.108, 259.200], ["M9", 27.108, 264.600],
    ["M9", 70.308, 37.800], ["M9", 70.308, 43.200], ["M9", 70.308, 48.600],
    ["M9", 70.308, 81.000], ["M9", 70.308, 86.400], ["M9", 70.308, 91.800],
    ["M9", 70.308, 124.200], ["M9", 70.308, 129.600], ["M9", 70.308, 135.000],
    ["M9", 70.308, 167.400], ["M9", 70.308, 172.800], ["M9", 70.308, 178.200],
    ["M9", 70.308, 210.600], ["M9", 70.308, 216.000], ["M9", 70.308, 221.400],
    ["M9", 70.308, 253.800], ["M9", 70.308, 259.200], ["M9", 70.308, 264.600],
    ["M9", 113.508, 37.800], ["M9", 113.508, 43.200], ["M9", 113.508, 48.600],
    ["M9", 113.508, 81.000], ["M9", 113.508, 86.400], ["M9", 113.508, 91.800],
    ["M9", 113.508, 124.200], ["M9", 113.508, 129.600], ["M9", 113.508, 135.000],
    ["M9", 113.508, 167.400], ["M9", 113.508, 172.800], ["M9", 113.508, 178.200],
    ["M9", 113.508, 210.600], ["M9", 113.508, 216.000], ["M9", 113.508, 221.400],
    ["M9", 113.508, 253.800], ["M9", 113.508, 259.200], ["M9", 113.508, 264.600],
    ["M9", 156.708, 37.800], ["M9", 156.708, 43.200], ["M9", 156.708, 48.600],
    ["M9", 156.708, 81.000], ["M9", 156.708, 86.400], ["M9", 156.708, 91.800],
    ["M9", 156.708, 124.200], ["M9", 156.708, 129.600], ["M9", 156.708, 135.000],
    ["M9", 156.708, 167.400], ["M9", 156.708, 172.800], ["M9", 156.708, 178.200],
    ["M9", 156.708, 210.600], ["M9", 156.708, 216.000], ["M9", 156.708, 221.400],
    ["M9", 156.708, 253.800], ["M9", 156.708, 259.200], ["M9", 156.708, 264.600],
    ["M9", 199.908, 37.800], ["M9", 199.908, 43.200], ["M9", 199.908, 48.600],
    ["M9", 199.908, 81.000], ["M9", 199.908, 86.400], ["M9", 199.908, 91.800],
    ["M9", 199.908, 124.200], ["M9", 199.908, 129.600], ["M9", 199.908, 135.000],
    ["M9", 199.908, 167.400], ["M9", 199.908, 172.800], ["M9", 199.908, 178.200],
    ["M9", 199.908, 210.600], ["M9", 199.908, 216.000], ["M9", 199.908, 221.400],
    ["M9", 199.908, 253.800], ["M9", 199.908, 259.200], ["M9", 199.908, 264.600],
    ["M9", 243.108, 37.800], ["M9", 243.108, 43.200], ["M9", 243.108, 48.600],
    ["M9", 243.108, 81.000], ["M9", 243.108, 86.400], ["M9", 243.108, 91.800],
    ["M9", 243.108, 124.200], ["M9", 243.108, 129.600], ["M9", 243.108, 135.000],
    ["M9", 243.108, 167.400], ["M9", 243.108, 172.800], ["M9", 243.108, 178.200],
    ["M9", 243.108, 210.600], ["M9", 243.108, 216.000], ["M9", 243.108, 221.400],
    ["M9", 243.108, 253.800], ["M9", 243.108, 259.200], ["M9", 243.108, 264.600],
    ["M9", 286.308, 37.800], ["M9", 286.308, 43.200], ["M9", 286.308, 48.600],
    ["M9", 286.308, 81.000], ["M9", 286.308, 86.400], ["M9", 286.308, 91.800],
    ["M9", 286.308, 124.200], ["M9", 286.308, 129.600], ["M9", 286.308, 135.000],
    ["M9", 286.308, 167.400], ["M9", 286.308, 172.800], ["M9", 286.308, 178.200],
    ["M9", 286.308, 210.600], ["M9", 286.308, 216.000], ["M9", 286.308, 221.400],
    ["M9", 286.308, 253.800], ["M9", 286.308, 259.200], ["M9", 286.308, 264.600],
    ["M9", 329.508, 37.800], ["M9", 329.508, 43.200], ["M9", 329.508, 48.600],
    ["M9", 329.508, 81.000], ["M9", 329.508, 86.400], ["M9", 329.508, 91.800],
    ["M9", 329.508, 124.200], ["M9", 329.508, 129.600], ["M9", 329.508, 135.000],
    ["M9", 329.508, 167.400], ["M9", 329.508, 172.800], ["M9", 329.508, 178.200],
    ["M9", 329.508, 210.600], ["M9", 329.508, 216.000], ["M9", 329.508, 221.400],
    ["M9", 329.508, 253.800], ["M9", 329.508, 259.200], ["M9", 329.508, 264.600],
    ["M9", 372.708, 37.800], ["M9", 372.708, 43.200], ["M9", 372.708, 48.600],
    ["M9", 372.708, 81.000], ["M9", 372.708, 86.400], ["M9", 372.708, 91.800],
    ["M9", 372.708, 124.200], ["M9", 372.708, 129.600], ["M9", 372.708, 135.000],
    ["M9", 372.708, 167.400], ["M9", 372.708, 172.800], ["M9", 372.708, 178.200],
    ["M9", 372.708, 210.600], ["M9", 372.708, 216.000], ["M9", 372.708, 221.400],
    ["M9", 372.708, 253.800], ["M9", 372.708, 259.200], ["M9", 372.708, 264.600],
]
