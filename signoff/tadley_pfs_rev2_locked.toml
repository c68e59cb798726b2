include = ["signoff/tadley_pfs.limits.toml", "signoff/tadley_pfs.power.toml"]
name = "tadley_pfs_rev2_locked"
design = "build/rev2/src/design.json"
patience = 4

[vars]
build = "build/rev2/flow"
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

# The static IR drop at the SRAM power that the drop limit assumes (4 mW a bank): the workload's locked traffic,
# from after the first lock to the last line of the vectors, in which every bank draws over 4 mW. The goal of
# power on the whole workload stands in the main configuration.
[power]
from_ns = 4500
to_ns = 9200
