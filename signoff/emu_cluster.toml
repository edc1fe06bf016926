# ==============================================================================
# emu_cluster.toml : sign-off configuration of the cluster
# ==============================================================================

include = "signoff/emu_cluster.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/emu_cluster/synth.v"
odb   = "build/emu_cluster/final.odb"
gds   = "build/emu_cluster/final.gds"

# ==============================================================================
# Modes
# ==============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/emu_cluster_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/emu_cluster_shift.sdc"]

# ==============================================================================
# Scan ports in functional mode
# ==============================================================================

# The chains carry no functional traffic; the tester drives and samples them
# only in shift, so in func they get a short outside budget.
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.1]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.1]

# ==============================================================================
# Hardened tile and memories
# ==============================================================================

[[macro]]
name = "emu_tile"
lef  = "build/emu_tile/views/emu_tile.lef"
gds  = "build/emu_tile/final.gds"
lib  = { slow = "build/emu_tile/views/emu_tile_ss.lib", typical = "build/emu_tile/views/emu_tile_tt.lib", fast = "build/emu_tile/views/emu_tile_ff.lib" }

[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# ==============================================================================
# Netlist structure and scan
# ==============================================================================

[[allow]]
what   = "latch"
names  = ["g_chain*.u_lockup_latch*"]
reason = "lockup latches between the column and the tile scan chains"

[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "transfers are 32-bit words, so the byte address bits go undecoded, and ahb_htrans[1] alone tells NONSEQ or SEQ from IDLE or BUSY"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after placement"
