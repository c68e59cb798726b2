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

# Revision 2 is an ECO on release 1.1's final database, which keeps its pins, outline, placement and tree.
[frozen]
start = "$start/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_core_control.lock_lost$_SDFF_PP0_", "status_held[10]$_SDFFE_PP0P_", "u_apb_registers.snapshot[10]$_SDFFE_PP0P_"]
reason = "the three flip-flops of LOCK_LOST, status_held[10] and snapshot[10] are new sinks on existing leaves of the tree"
# Goals of release 1.1, which revision 2 keeps.
[[goal]]
figure = "power_mw"
max = 70.0

[[goal]]
figure = "setup_slack_ns"
min = 0.020

# Figures of the ECO, restated for the three mends beside LOCK_LOST and the ID. The patch adds 93 cells (24 for
# LOCK_LOST and the reads, 6 for the head's takes, 6 for the toggles' APB reset, 57 for the first-start rule), and
# the repair rounds may add buffers on the new paths. It touches about 200 nets: 93 new ones, and the old nets whose
# pins change (register outputs and D nets, port buffer outputs, the old read data, clock leaves, scan enables and
# scan links). The router may rip up about as many neighbours of the new cells to fix spacing.
[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 400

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
