include = "signoff/tulle_npe.limits.toml"
design = "$flow/eco1/source/design.json"

# the base layout's build folder, which holds the patched copy and the ECO layout in eco1/; make passes its own
[vars]
flow = "build/flow"

# the resynthesized patched RTL is the reference, and is never laid out
[files]
synth = "$flow/eco1/synth/tulle_npe.v"
def = "$flow/eco1/final.def"
gds = "$flow/eco1/final.gds"

# release 1.1 as routed and filled is the start, and the change is made in M1 to M6 and V1 to V5 alone
[frozen]
start = "$flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "the count-limit flag is made with the spare cells of release 1.1 and new wiring below M7, so that the base layers, the supply and the reserved M7 tracks, and the masks from V6 up stay as released"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["$flow/eco1/source/tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_32x46"
model = ["$flow/eco1/source/tb/models/fakeram_32x46.v"]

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
build = "make rules-fault FAULT=trunk_below_m5 FAULT_DB=build/flow/eco1/final.odb"
command = "make check-rules-as-built FAULT_DB=build/flow/eco1/final.odb"
says = "FAIL clock_trunk_layers"
needs = ["build/flow/eco1/final.odb"]

[[fault]]
name = "padded_cells_share_a_site"
build = "make rules-fault FAULT=padding_one_site FAULT_DB=build/flow/eco1/final.odb"
command = "make check-rules-as-built FAULT_DB=build/flow/eco1/final.odb"
says = "FAIL padding"
needs = ["build/flow/eco1/final.odb"]

[[fault]]
name = "wire_on_reserved_m7_track"
build = "make rules-fault FAULT=wire_on_reserved_track FAULT_DB=build/flow/eco1/final.odb"
command = "make check-rules-as-built FAULT_DB=build/flow/eco1/final.odb"
says = "FAIL reserved_m7_tracks"
needs = ["build/flow/eco1/final.odb"]

# the stock abstract, which blocks the reserved M7 tracks, in place of the built one; the paths are given in full,
# since make signoff exports its own defaults of them to the sign-off command, and through it to these commands
[[fault]]
name = "stock_abstract"
build = "make abstract-fault BUILD=build/flow/eco1 ABSTRACT_LEF=build/flow/eco1/views/tulle_npe.lef CHECKS_DIR=build/flow/eco1/checks"
command = "make check-abstract-as-built BUILD=build/flow/eco1 ABSTRACT_LEF=build/flow/eco1/views/tulle_npe.lef CHECKS_DIR=build/flow/eco1/checks"
says = "FAIL reserved_m7_tracks"
needs = ["build/flow/eco1/final.odb"]

# bench faults, each putting back one hazard of the design review in rtl/, from which the patched copy is made again
[[fault]]
patch = "tests/faults/result_page_release.patch"
build = "make eco-source"
fails = "bench:run/test=rows"

[[fault]]
patch = "tests/faults/chunk_end_flush.patch"
build = "make eco-source"
fails = "bench:run/test=short"

[[fault]]
patch = "tests/faults/request_sync_gated.patch"
build = "make eco-source"
fails = "bench:run/test=config"

[[fault]]
patch = "tests/faults/first_transfer_after_reset.patch"
build = "make eco-source"
fails = "bench:run/test=fabric_reset"

# committed hand-off views: the abstract of release 1.1, and the timing views of the ECO layout
[[rebuilt]]
committed = "views/tulle_npe.lef"
built = "$flow/eco1/views/tulle_npe.lef"

[[rebuilt]]
committed = "views/eco1/tulle_npe_slow.lib"
built = "$flow/eco1/views/tulle_npe_slow.lib"

[[rebuilt]]
committed = "views/eco1/tulle_npe_typical.lib"
built = "$flow/eco1/views/tulle_npe_typical.lib"

[[rebuilt]]
committed = "views/eco1/tulle_npe_fast.lib"
built = "$flow/eco1/views/tulle_npe_fast.lib"

# fabric reset release, timed on hclk with the AHB-Lite input budget, since AHB releases HRESETn synchronously to
# HCLK and the first stage of its synchronizer drives the address-phase capture
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# the ECO's own targets: no cell added, removed, moved or resized, and no net rerouted beyond those the change names
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 46
