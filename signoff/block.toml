# the block's implementation, shared by the configurations of both speed grades

# the layout's build folder; make passes its own
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/tulle_npe.v"
def = "$flow/final.def"
gds = "$flow/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.v"]

[power]
mode = "func"
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched into chains after global placement, so the chains and scan_out exist only in the layout; scan_en is held low to compare functional operation"

# ports
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the subordinate takes a transfer whenever bit 1 of HTRANS is set (NONSEQ or SEQ) and ignores IDLE and BUSY, so bit 0 is never needed"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset asserts asynchronously and is released through a two-flop reset synchronizer in the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_clock_reset.u_core_stretch.released", "u_control.u_clock_reset.u_fabric_stretch.released"]
reason = "each domain learns that the other has left reset through a two-flop synchronizer, and clears its side of the configuration handshake until then"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_subordinate.request", "u_control.u_config_regs.acknowledge"]
gated_by = ["u_control.u_clock_reset.u_core_stretch.released", "u_control.u_clock_reset.u_fabric_stretch.released", "u_control.u_clock_reset.u_fabric_up_sync.stage2", "u_control.u_clock_reset.u_core_up_sync.stage2"]
reason = "the configuration request and its acknowledge are toggles, each through a two-flop synchronizer whose second stage is cleared while either domain is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_subordinate.request_addr", "u_control.u_subordinate.request_write", "u_control.u_subordinate.request_wdata", "u_control.u_config_regs.response_rdata"]
reason = "held data of the configuration handshake: the request fields stay stable from the request toggle until the acknowledge returns and the read data from the acknowledge toggle until the next request, and each side captures them only on a synchronized toggle"

# rule faults, each planted in the routed database, which the rules check then reads as it stands
[[fault]]
name = "trunk_wire_below_m5"
build = "make rules-fault FAULT=trunk_below_m5"
command = "make check-rules-as-built"
says = "FAIL clock_trunk_layers"
needs = ["build/flow/final.odb"]

[[fault]]
name = "padded_cells_share_a_site"
build = "make rules-fault FAULT=padding_one_site"
command = "make check-rules-as-built"
says = "FAIL padding"
needs = ["build/flow/final.odb"]

[[fault]]
name = "wire_on_reserved_m7_track"
build = "make rules-fault FAULT=wire_on_reserved_track"
command = "make check-rules-as-built"
says = "FAIL reserved_m7_tracks"
needs = ["build/flow/final.odb"]

# the stock abstract, which blocks the reserved M7 tracks, in place of the built one
[[fault]]
name = "stock_abstract"
build = "make abstract-fault"
command = "make check-abstract-as-built"
says = "FAIL reserved_m7_tracks"
needs = ["build/flow/final.odb"]

# bench faults, each putting back one hazard of the design review
[[fault]]
patch = "tests/faults/result_page_release.patch"
fails = "bench:run/test=rows"

[[fault]]
patch = "tests/faults/chunk_end_flush.patch"
fails = "bench:run/test=short"

[[fault]]
patch = "tests/faults/request_sync_gated.patch"
fails = "bench:run/test=config"

[[fault]]
patch = "tests/faults/first_transfer_after_reset.patch"
fails = "bench:run/test=fabric_reset"

# committed hand-off views, one set for both speed grades
[[rebuilt]]
committed = "views/tulle_npe.lef"
built = "$flow/views/tulle_npe.lef"

[[rebuilt]]
committed = "views/tulle_npe_slow.lib"
built = "$flow/views/tulle_npe_slow.lib"

[[rebuilt]]
committed = "views/tulle_npe_typical.lib"
built = "$flow/views/tulle_npe_typical.lib"

[[rebuilt]]
committed = "views/tulle_npe_fast.lib"
built = "$flow/views/tulle_npe_fast.lib"

# fabric reset release, timed on hclk with the AHB-Lite input budget, since AHB releases HRESETn synchronously to
# HCLK and the first stage of its synchronizer drives the address-phase capture
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
