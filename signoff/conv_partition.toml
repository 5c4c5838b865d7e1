# Convolution partition
include = "signoff/conv_partition.limits.toml"
design = "designs/conv_partition.json"

[vars]
build = "build"
# The run whose activity gives power and drop, and the FIGURE lines that it
# prints around its window: the densest convolution run, or with -D another,
# such as the memory test. The window takes FIGURE names only, because a
# number set here reaches from_ns and to_ns as text, which the power check
# refuses.
power_run = "test=conv,seed=1"
power_from = "dense_start_ns"
power_to = "dense_end_ns"

[files]
synth = "$build/conv_partition/1_synth.v"
def = "$build/conv_partition/final.def"
gds = "$build/conv_partition/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/conv_partition/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/conv_partition/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/conv_partition/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/conv_partition/mbist.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# The partition's register sits next to each functional pin, so 60% of the
# period is left to the top's leg of every port path
[[timing.port]]
name = ["gather_*", "row_*", "cfg_*", "bist_*", "feat_*"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]

# The reset fans out over a buffer tree inside the partition
[[timing.port]]
name = ["rst_n"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8.0

# Power on the phase of the densest convolution run in which every lane is
# busy, leaving out the weight load and the bank set-up. Each macro counts
# the specification's 2.0 mW of an active 256x128 memory. All twelve count
# as active, as in a memory test, so that the drop bounds both the workload
# and the memory test activity. The memory test drop is a run of its own,
# with -D power_run=test=bist,seed=5 -D power_from=mbist_start_ns
# -D power_to=mbist_end_ns, which measures the March C- run alone.
[power]
workload = "$power_run"
from_ns = "$power_from"
to_ns = "$power_to"
macro_mw.fakeram_256x128 = 2.0

# Outside shift, scan_in has no at-speed path (its false path makes it an
# asynchronous input) and the tester holds it. The lockup latch at each
# chain's entry takes it, and feeds only the scan data pin of the chain's
# first flip-flop, which scan_en = 0 deselects in these modes.
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["scan_lockup_in_*"]
modes = ["func", "capture", "mbist"]
reason = "scan input, held by the tester outside shift, into the entry lockup latch of its chain"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at the entry and exit of every chain"

[[allow]]
what = "constant_output"
names = ["feat_data[7]", "feat_data[15]", "feat_data[23]", "feat_data[31]", "feat_data[39]", "feat_data[47]", "feat_data[55]", "feat_data[63]", "feat_data[71]", "feat_data[79]", "feat_data[87]", "feat_data[95]", "feat_data[103]", "feat_data[111]", "feat_data[119]", "feat_data[127]"]
reason = "requantized channels lie in 0 to 127, so bit 7 of every byte is 0"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the twelve chains are stitched by placement"
