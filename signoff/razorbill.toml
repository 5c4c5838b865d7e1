# Razorbill-SCE top level
# The bump feed points come from a generated file of their own
include = ["signoff/razorbill.limits.toml", "signoff/razorbill.bumps.toml"]
design = "designs/razorbill.json"

[vars]
build = "build"
# The run whose activity gives power and drop, and the FIGURE lines that it
# prints around its window: the densest workload, or with -D another, such
# as the memory test. The window takes FIGURE names only, because a number
# set here reaches from_ns and to_ns as text, which the power check refuses.
power_run = "test=workload"
power_from = "dense_start_ns"
power_to = "dense_end_ns"
# The partition's sign-off report, whose power each copy counts, or with
# -D partition_report=... that of a run on another activity
partition_report = "build/signoff/conv_partition/report.json"

[files]
synth = "$build/razorbill/1_synth.v"
def = "$build/razorbill/final.def"
gds = "$build/razorbill/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/razorbill/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/razorbill/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/razorbill/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/razorbill/mbist.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# The partition, hardened once and placed four times
[[macro]]
name = "conv_partition"
lef = "$build/conv_partition/views/conv_partition.lef"
gds = "$build/conv_partition/final.gds"
lib = { slow = "$build/conv_partition/views/conv_partition_ss.lib", typical = "$build/conv_partition/views/conv_partition_tt.lib", fast = "$build/conv_partition/views/conv_partition_ff.lib" }
report = "$partition_report"

# Power on the densest workload, every lane busy while ingest runs at full
# rate. The window runs from the end of the close, when ev_ready rises, to
# the frame's last output beat, so it holds the passes under full-rate
# ingest and leaves out the set-up, the first frame's ingest and the close.
# Each memory counts the specification's power of an active one (2.0 mW for
# a 256x128, 0.7 mW for a 256x32). All count as active, as in a memory
# test, so that the drop bounds both the workload and the memory test
# activity. Each partition counts its own run's power. The memory test drop
# is a run of its own, with -D power_run=test=mbist
# -D power_from=mbist_start_ns -D power_to=mbist_end_ns and the report of
# the partition's memory test run as partition_report. The supply is fed at
# the bumps (signoff/razorbill.bumps.toml).
[power]
workload = "$power_run"
from_ns = "$power_from"
to_ns = "$power_to"
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram7_256x32 = 0.7

# The scan inputs keep the shift mode's budget in the other modes too, as
# the constraints give it. Those feeding the partitions' chains meet no
# timing check there, since the partition's views carry no scan arcs, so
# the budget has to be stated rather than read off a path.
[[timing.port]]
name = ["scan_in*"]
modes = ["func", "capture", "mbist"]
input_pct = [0.0, 40.0]

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.write_gray_q"]
reason = "Gray write pointer of the ingress FIFO into the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.read_gray_q"]
reason = "Gray read pointer of the ingress FIFO into the link domain"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.entry_q"]
reason = "FIFO words, held until their write pointer has crossed"

[[crossing]]
scheme = "synchroniser"
from = ["u_sequencer.core_ready_q"]
reason = "core ready into the link domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.request_q"]
reason = "memory test request from the TAP"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done_q"]
reason = "memory test done into the TAP"

[[crossing]]
scheme = "static"
from = ["u_hash.g_bank*.u_bank.fail_q", "u_voxel.g_bank*.u_bank.fail_q", "u_rulebook.g_bank*.u_ram.fail_q", "u_partition*.bist_fail*"]
reason = "fail flags, held from done on and read only after done has crossed"

[[crossing]]
scheme = "reset"
from = ["rst_n", "link_rst_n"]
modes = ["func", "mbist"]
reason = "each released through reset synchronizers in clk and link_clk"

[[crossing]]
scheme = "other"
from = ["rst_n", "link_rst_n"]
modes = ["shift", "capture"]
reason = "scan loads the plain stages behind the reset synchronizers"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 asynchronous TAP reset; the TAP is off the chains"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a top chain passes from link_clk to clk"

[[allow]]
what = "unread_input"
names = ["ev_data[56]", "ev_data[57]", "ev_data[58]", "ev_data[59]", "ev_data[60]", "ev_data[61]"]
reason = "reserved bits of every beat kind, which the interface says are ignored"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's eight chains are stitched by placement"
