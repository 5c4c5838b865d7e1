# Convolution partition
include = "signoff/conv_partition.limits.toml"
design = "designs/conv_partition.json"

[files]
synth = "build/conv_partition/synth.v"
def = "build/conv_partition/final.def"
gds = "build/conv_partition/final.gds"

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
