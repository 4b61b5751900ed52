include = "signoff/ceq_port.limits.toml"
design = "designs/ceq_port.json"

[files]
synth = "build/ceq_port/synth/ceq_port.v"
odb = "build/ceq_port/final/ceq_port.odb"
gds = "build/ceq_port/final/ceq_port.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/ceq_port.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/ceq_port.sdc"]
vars = { MODE = "shift" }

# memories of the rest of the design, which the bench simulates around the partition
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeregfile_128x64"
model = ["views/fakeregfile_128x64.sv"]
