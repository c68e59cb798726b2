include = ["signoff/tadley_pfs.limits.toml", "signoff/tadley_pfs.power.toml"]
name = "tadley_pfs_rev2"
design = "build/rev2/src/design.json"
patience = 4

[vars]
build = "build/rev2/flow"
start = "build/flow"
stage = "6_final"

[files]
synth = "build/rev2/synth/1_synth.v"
odb = "$build/$stage.odb"
gds = "$build/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tadley_pfs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tadley_pfs_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word aligned, so the byte address bits are ignored"

[[crossing]]
scheme = "synchroniser"
from = ["config_toggle", "restart_toggle", "clear_toggle", "status_toggle", "status_ack", "apb_pready"]
reason = "handshake toggles of the configuration and status crossings, and the APB side's out-of-reset flag, each through two flip-flops"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
reason = "core reset, asserted asynchronously and released through its own reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["presetn"]
reason = "APB reset, released through its own reset synchronizer, and seen by the core through a plain synchronizer while it is asserted"

[[crossing]]
scheme = "qualified"
from = ["held_chain", "held_dwell", "held_depth", "held_threshold", "held_loop", "held_slip_latency"]
reason = "held configuration words, captured by the core only after the synchronized configuration toggle changes; writes are at least two pclk cycles apart"

[[crossing]]
scheme = "qualified"
from = ["status_held"]
reason = "held status word, captured on the APB side only after the synchronized status toggle changes"
